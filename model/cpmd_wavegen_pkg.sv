// ====================================================================
// cpmd_wavegen_pkg.sv  Fixed-point ARTM CPM matched-filter generator
// ====================================================================

package cpmd_wavegen_pkg;

  // ------------------------------------------------------------------
  // Signal frame
  // ------------------------------------------------------------------

  localparam int TICKS        = 16;          // per sample, a half symbol
  localparam int SYMBOL_TICKS = 2 * TICKS;
  localparam int PULSE_TICKS  = 3 * SYMBOL_TICKS;
  localparam int SYMBOLS      = 1024;
  localparam int SAMPLES      = 2048;
  localparam int BITS         = 2048;

  // ------------------------------------------------------------------
  // Fixed-point scales
  // ------------------------------------------------------------------

  localparam int COS_BITS     = 12;          // table index
  localparam int COS_ONE      = 16384;
  localparam int TAP_ONE      = 4096;
  localparam int AMP_FRACTION = 8;           // amplitude in 1/256 LSB
  localparam int OUT_SHIFT    = 4 + 14 + 12 + AMP_FRACTION;

  // ------------------------------------------------------------------
  // Deterministic real sine, Taylor series after reduction
  // ------------------------------------------------------------------

  localparam real PI = 3.14159265358979323846;

  function automatic real taylor_sine(input real x);
    real term;
    real total;
    term  = x;
    total = x;
    for (int n = 1; n <= 11; n++) begin
      term  = -term * x * x / ((2 * n) * (2 * n + 1));
      total = total + term;
    end
    return total;
  endfunction

  // sine of 2 pi turns
  function automatic real turn_sine(input real turns);
    real t;
    real sign;
    t    = turns - $floor(turns);
    sign = 1.0;
    if (t >= 0.5) begin
      t    = t - 0.5;
      sign = -1.0;
    end
    if (t > 0.25) t = 0.5 - t;
    return sign * taylor_sine(2.0 * PI * t);
  endfunction

  // ------------------------------------------------------------------
  // Generator
  // ------------------------------------------------------------------

  class cpmd_wavegen;

    longint unsigned state;

    // signal frame, rebuilt by build_tables()
    int delay_ticks    = 26;                 // pulse start to the symbol's first tick
    int slope_weight   = 10;                 // b1 against the least-squares slope, sixteenths

    // amplitude of a tick before the filters, LSB
    int amplitude_low  = 84;
    int amplitude_span = 24;

    // acquisition errors, peak, and the spread of the timing offset
    int phase_error    = 8;                  // of 1,024
    int timing_error   = 8;                  // of 256
    int amp_error      = 8;                  // percent
    int timing_span    = TICKS / 8;          // ticks

    // tables, taps by index (4/16, 5/16), half symbol and tick
    int  cos_table [1 << COS_BITS];
    int  pulse [PULSE_TICKS];                // 2 q(t), one state step is 2^28
    int  tap0_i [2][2][TICKS];
    int  tap0_q [2][2][TICKS];
    int  tap1_i [2][2][TICKS];
    int  tap1_q [2][2][TICKS];
    real tap0_norm;

    // last frame
    int          start_state;
    int          index_bit;
    int          timing_ticks;
    int unsigned carrier;
    int          amplitude;                  // 1/256 LSB
    real         true_level;
    int          u [-2:SYMBOLS + 2];
    int          states [SYMBOLS + 1];
    bit          channel_bits [BITS];
    int          clipped;

    function new(input int unsigned seed);
      state = {32'h9e3779b9, seed};
      void'(next_word());
      build_tables();
    endfunction

    // ----------------------------------------------------------------
    // Random numbers
    // ----------------------------------------------------------------

    function int unsigned next_word();
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return state[63:32];
    endfunction

    function int uniform(input int count);
      return int'(next_word() % count);
    endfunction

    // Irwin-Hall sum of four 16-bit uniforms, standard deviation 37,837
    function int gauss();
      int unsigned first;
      int unsigned second;
      first  = next_word();
      second = next_word();
      return int'(first[31:16]) + int'(first[15:0]) + int'(second[31:16])
           + int'(second[15:0]) - 131070;
    endfunction

    // ----------------------------------------------------------------
    // Tables
    // ----------------------------------------------------------------

    function int cosine(input int unsigned phase);
      return cos_table[(phase + (1 << (31 - COS_BITS))) >> (32 - COS_BITS)];
    endfunction

    function int sine(input int unsigned phase);
      return cosine(phase - 32'h4000_0000);
    endfunction

    function int index_of(input int n);
      return ((index_bit ^ (n & 1)) != 0) ? 5 : 4;
    endfunction

    // Phase of one tick in the tilted frame, relative to the state ahead
    // of symbol n, for given symbols u[n-2..n+2].
    function int unsigned local_phase(input int tick, input int k_now, input int window [5]);
      int unsigned phase;
      phase = 0;
      for (int d = -2; d <= 2; d++) begin
        int offset;
        int k;
        int p;
        offset = tick - d * SYMBOL_TICKS;
        k      = ((d & 1) != 0) ? 9 - k_now : k_now;
        if (offset < 0) p = 0;
        else if (offset >= PULSE_TICKS) p = 1 << 28;
        else p = pulse[offset];
        if (d < 0) p = p - (1 << 28);
        phase += unsigned'(k * window[d + 2]) * unsigned'(p);
      end
      return phase;
    endfunction

    function void build_tables();
      real power;

      for (int i = 0; i < (1 << COS_BITS); i++)
        cos_table[i] = int'(COS_ONE * turn_sine(real'(i) / (1 << COS_BITS) + 0.25));

      // 3RC phase response, 2 q(t) = t/3 - sin(2 pi t/3) / (2 pi)
      for (int d = 0; d < PULSE_TICKS; d++) begin
        real t;
        t = (real'(d) + 0.5) / SYMBOL_TICKS;
        pulse[d] = int'((t / 3.0 - turn_sine(t / 3.0) / (2.0 * PI)) * (2.0 ** 28));
      end

      // least-squares fit of e^(j psi) to b0 + a b1 for each index and
      // half, over every neighbour
      power = 0.0;
      for (int index = 0; index < 2; index++)
        for (int half = 0; half < 2; half++)
          for (int j = 0; j < TICKS; j++) begin
            longint sum0_i;
            longint sum0_q;
            longint sum1_i;
            longint sum1_q;
            real    scale0;
            real    scale1;
            sum0_i = 0;
            sum0_q = 0;
            sum1_i = 0;
            sum1_q = 0;
            for (int combo = 0; combo < 1024; combo++) begin
              int          window [5];
              int          a;
              int unsigned phase;
              for (int d = 0; d < 5; d++) window[d] = (combo >> (2 * d)) & 3;
              a      = 2 * window[2] - 3;
              phase  = local_phase(delay_ticks + TICKS * half + j, 4 + index, window);
              sum0_i += longint'(cosine(phase));
              sum0_q += longint'(sine(phase));
              sum1_i += longint'(a * cosine(phase));
              sum1_q += longint'(a * sine(phase));
            end
            scale0 = real'(TAP_ONE) / (real'(COS_ONE) * 1024.0);
            scale1 = scale0 * slope_weight / (16.0 * 5.0);
            tap0_i[index][half][j] = int'(sum0_i * scale0);
            tap0_q[index][half][j] = int'(sum0_q * scale0);
            tap1_i[index][half][j] = int'(sum1_i * scale1);
            tap1_q[index][half][j] = int'(sum1_q * scale1);
            power += (real'(tap0_i[index][half][j]) * tap0_i[index][half][j]
                    + real'(tap0_q[index][half][j]) * tap0_q[index][half][j])
                   / (real'(TAP_ONE) * TAP_ONE);
          end
      tap0_norm = $sqrt(power / 4.0);
    endfunction

    // ----------------------------------------------------------------
    // Frame
    // ----------------------------------------------------------------

    // Phase of a tick of the frame in the tilted frame, without the
    // carrier. Symbols before the frame are already in the start state.
    function int unsigned tick_phase(input int tick);
      int          n;
      int          first;
      int unsigned phase;
      n     = tick / SYMBOL_TICKS;
      first = (n >= 2) ? n - 2 : 0;
      phase = int'(states[first]) << 28;
      for (int i = n - 2; i <= n; i++) begin
        int p;
        p = pulse[tick - i * SYMBOL_TICKS];
        if (i < 0) p = p - (1 << 28);
        phase += unsigned'(index_of(i) * u[i]) * unsigned'(p);
      end
      return phase;
    endfunction

    function void make_frame(input bit codeword [2048], input real noise_sigma,
                             output logic [31:0] samples [2048], output logic [31:0] desc);
      bit     pn [BITS];
      int     noise_scale;
      real    level;
      int     phase_estimate;
      int     timing_estimate;
      int     amp_estimate;

      // draws
      start_state  = uniform(16);
      index_bit    = uniform(2);
      carrier      = next_word();
      timing_ticks = uniform(timing_span + 1);
      amplitude    = (amplitude_low << AMP_FRACTION) + uniform(amplitude_span << AMP_FRACTION);
      u[-2]        = uniform(4);
      u[-1]        = uniform(4);
      for (int n = SYMBOLS; n <= SYMBOLS + 2; n++) u[n] = uniform(4);

      // randomized code symbols and states
      for (int i = 0; i < BITS; i++)
        pn[i] = (i < 8) ? 1'b1 : pn[i - 1] ^ pn[i - 3] ^ pn[i - 5] ^ pn[i - 8];
      for (int i = 0; i < BITS; i++) channel_bits[i] = codeword[i] ^ pn[i];
      for (int n = 0; n < SYMBOLS; n++) u[n] = 2 * channel_bits[2 * n] + channel_bits[2 * n + 1];
      states[0] = start_state;
      for (int n = 0; n < SYMBOLS; n++) states[n + 1] = (states[n] + index_of(n) * u[n]) & 15;

      // noise per tick, from the standard deviation at the mf0 output
      noise_scale = int'(noise_sigma * TICKS / tap0_norm * (2.0 ** (AMP_FRACTION + 14 + 8)) / 37837.2);

      // matched filters
      clipped = 0;
      for (int k = 0; k < SAMPLES; k++) begin
        longint acc [4];
        int     index;
        int     half;
        index = index_of(k / 2) - 4;
        half  = k % 2;
        for (int c = 0; c < 4; c++) acc[c] = 0;
        for (int j = 0; j < TICKS; j++) begin
          int unsigned phase;
          longint      x;
          longint      y;
          phase = tick_phase(delay_ticks + TICKS * k + j - timing_ticks) + carrier;
          x = longint'(amplitude) * cosine(phase);
          y = longint'(amplitude) * sine(phase);
          if (noise_scale != 0) begin
            x += (longint'(gauss()) * noise_scale) >>> 8;
            y += (longint'(gauss()) * noise_scale) >>> 8;
          end
          acc[0] += x * tap0_i[index][half][j] + y * tap0_q[index][half][j];
          acc[1] += y * tap0_i[index][half][j] - x * tap0_q[index][half][j];
          acc[2] += x * tap1_i[index][half][j] + y * tap1_q[index][half][j];
          acc[3] += y * tap1_i[index][half][j] - x * tap1_q[index][half][j];
        end
        for (int c = 0; c < 4; c++) begin
          longint v;
          v = (acc[c] + (longint'(1) << (OUT_SHIFT - 1))) >>> OUT_SHIFT;
          if (v > 127 || v < -128) clipped++;
          samples[k][8 * c +: 8] = 8'(v > 127 ? 127 : (v < -128 ? -128 : v));
        end
      end

      // level in the units of the re-estimator's amplitude
      level = 0.0;
      for (int n = 0; n < SYMBOLS; n++) level += symbol_level(n);
      true_level = level / SYMBOLS * 127.0 / 128.0;

      // acquisition estimates
      phase_estimate  = int'((carrier + 32'h0020_0000) >> 22) + uniform(2 * phase_error + 1) - phase_error;
      timing_estimate = 256 * timing_ticks / TICKS + uniform(2 * timing_error + 1) - timing_error;
      amp_estimate    = int'(true_level * (100 + uniform(2 * amp_error + 1) - amp_error) / 100.0);
      timing_estimate = (timing_estimate < 0) ? 0 : (timing_estimate > 255 ? 255 : timing_estimate);
      amp_estimate    = (amp_estimate < 1) ? 1 : (amp_estimate > 255 ? 255 : amp_estimate);

      desc = {1'b0, 8'(amp_estimate), 8'(timing_estimate), 10'(phase_estimate & 1023),
              1'(index_bit), 4'(start_state)};
    endfunction

    // Noiseless Re{e^(-j theta_n) (Z0 + a Z1)} of symbol n in LSBs,
    // with the samples taken on time and derotated exactly.
    function real symbol_level(input int n);
      longint acc0;
      longint acc1;
      int     index;
      index = index_of(n) - 4;
      acc0  = 0;
      acc1  = 0;
      for (int half = 0; half < 2; half++)
        for (int j = 0; j < TICKS; j++) begin
          int unsigned phase;
          longint      x;
          longint      y;
          phase = tick_phase(delay_ticks + TICKS * (2 * n + half) + j) - (int'(states[n]) << 28);
          x = longint'(amplitude) * cosine(phase);
          y = longint'(amplitude) * sine(phase);
          acc0 += x * tap0_i[index][half][j] + y * tap0_q[index][half][j];
          acc1 += x * tap1_i[index][half][j] + y * tap1_q[index][half][j];
        end
      return real'(acc0 + (2 * u[n] - 3) * acc1) / (2.0 ** OUT_SHIFT);
    endfunction

  endclass

endpackage
