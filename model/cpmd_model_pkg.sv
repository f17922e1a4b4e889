// ====================================================================
// cpmd_model_pkg.sv  Bit-exact reference model of the detector
// ====================================================================

package cpmd_model_pkg;

  typedef logic signed [7:0] llr_t;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int SAMPLES   = 2048;
  localparam int SYMBOLS   = 1024;
  localparam int BITS      = 2048;
  localparam int WINDOWS   = 32;
  localparam int WINDOW    = 32;
  localparam int STREAMS   = 4;
  localparam int STREAM    = 256;
  localparam int PERIODS   = 8;
  localparam int LOW       = 769;

  // ------------------------------------------------------------------
  // Narrowing and modulo arithmetic
  // ------------------------------------------------------------------

  function automatic int rnd(input int x, input int k);
    return (x + (1 << (k - 1))) >>> k;
  endfunction

  function automatic int clamp(input int x, input int low, input int high);
    if (x < low)  return low;
    if (x > high) return high;
    return x;
  endfunction

  function automatic int sat8(input int x);
    return clamp(x, -128, 127);
  endfunction

  function automatic int mod16(input int x);
    return x & 15;
  endfunction

  function automatic int mod64(input int x);
    return x & 63;
  endfunction

  function automatic int mod1024(input int x);
    return x & 1023;
  endfunction

  function automatic int signed10(input int x);
    return ((x & 1023) ^ 512) - 512;
  endfunction

  function automatic bit metric_geq(input int a, input int b);
    return mod1024(a - b) < 512;
  endfunction

  function automatic int metric_max(input int a, input int b);
    return metric_geq(a, b) ? a : b;
  endfunction

  // The order is not transitive once values spread over 511, so the
  // four-way and sixteen-way maxima use a fixed pairwise tree that the
  // RTL must share.
  function automatic int metric_max4(input int c0, input int c1, input int c2, input int c3);
    return metric_max(metric_max(c0, c1), metric_max(c2, c3));
  endfunction

  function automatic int metric_max16(input int m [16]);
    int level [16];
    for (int s = 0; s < 16; s++) level[s] = m[s];
    for (int width = 8; width >= 1; width /= 2)
      for (int s = 0; s < width; s++)
        level[s] = metric_max(level[2 * s], level[2 * s + 1]);
    return level[0];
  endfunction

  // ------------------------------------------------------------------
  // Constant tables
  // ------------------------------------------------------------------

  function automatic int cos64(input int p);
    int quarter [17] = '{127, 126, 125, 122, 117, 112, 106, 98, 90,
                         81, 71, 60, 49, 37, 25, 12, 0};
    int q;
    q = mod64(p);
    if (q <= 16) return  quarter[q];
    if (q <= 32) return -quarter[32 - q];
    if (q <= 48) return -quarter[q - 32];
    return quarter[64 - q];
  endfunction

  function automatic int sin64(input int p);
    return cos64(p - 16);
  endfunction

  function automatic int cs16(input int s);
    int quarter [5] = '{64, 59, 45, 24, 0};
    int q;
    q = mod16(s);
    if (q <= 4)  return  quarter[q];
    if (q <= 8)  return -quarter[8 - q];
    if (q <= 12) return -quarter[q - 8];
    return quarter[16 - q];
  endfunction

  function automatic int sn16(input int s);
    return cs16(s - 4);
  endfunction

  // CCSDS randomizer, h(x) = x^8 + x^7 + x^5 + x^3 + 1 from all ones
  function automatic void pn_sequence(output bit r [BITS]);
    for (int i = 0; i < BITS; i++)
      r[i] = (i < 8) ? 1'b1 : r[i - 1] ^ r[i - 3] ^ r[i - 5] ^ r[i - 8];
  endfunction

  // ------------------------------------------------------------------
  // Start vectors
  // ------------------------------------------------------------------

  function automatic void start_desc(input int state, output int v [16]);
    for (int s = 0; s < 16; s++) v[s] = (s == mod16(state)) ? 0 : LOW;
  endfunction

  function automatic void start_equal(output int v [16]);
    for (int s = 0; s < 16; s++) v[s] = 0;
  endfunction

  function automatic void normalize(input int m [16], output int v [16]);
    int top;
    top = metric_max16(m);
    for (int s = 0; s < 16; s++) begin
      int d;
      d = signed10(m[s] - top);
      v[s] = mod1024(d < -255 ? -255 : d);
    end
  endfunction

  // ------------------------------------------------------------------
  // Formulas of one value
  // ------------------------------------------------------------------

  function automatic int interpolate(input int here, input int next, input int mu);
    return here + rnd(mu * (next - here), 8);
  endfunction

  function automatic int derotate_x(input int x, input int y, input int p);
    return sat8(rnd(x * cos64(p) + y * sin64(p), 7));
  endfunction

  function automatic int derotate_y(input int x, input int y, input int p);
    return sat8(rnd(y * cos64(p) - x * sin64(p), 7));
  endfunction

  function automatic int scale_z(input int g, input int z);
    return sat8(rnd(g * z, 8));
  endfunction

  function automatic int branch_gamma(input int yi, input int yq, input int s, input int t);
    return clamp(128 + rnd(yi * cs16(s) + yq * sn16(s), 6) + t, 0, 255);
  endfunction

  function automatic int rerandomize(input int reply, input bit r);
    return r ? sat8(-reply) : reply;
  endfunction

  function automatic int exchange(input int app, input int la, input bit r);
    int scaled;
    scaled = sat8(rnd(3 * (app - la), 2));
    return r ? sat8(-scaled) : scaled;
  endfunction

  function automatic int raw_phase_of(input int sum_q);
    return clamp(rnd(sum_q, 5), -32, 31);
  endfunction

  function automatic int raw_timing_of(input int sum_t);
    return clamp(rnd(sum_t, 6), -32, 31);
  endfunction

  function automatic int raw_amp_of(input int sum_i);
    return clamp(rnd(sum_i, 5), 0, 255);
  endfunction

  function automatic int smooth(input int left, input int middle, input int right);
    return rnd(left + 2 * middle + right, 2);
  endfunction

  function automatic int next_phase(input int phi, input int dphi);
    return mod1024(phi + dphi);
  endfunction

  function automatic int next_timing(input int mu, input int dmu);
    return clamp(mu + dmu, 0, 255);
  endfunction

  function automatic int next_scale(input int amp);
    return clamp(amp + (amp >> 2) + 1, 1, 255);
  endfunction

  // ------------------------------------------------------------------
  // Frame model
  // ------------------------------------------------------------------

  class cpmd_frame_model;

    // frame
    logic [31:0] words [SAMPLES];
    logic [31:0] descriptor;
    int          desc_state;
    int          idx0;
    bit          pn [BITS];
    int          passes_done;

    // estimates for the next pass
    int          phase [WINDOWS];
    int          timing [WINDOWS];
    int          scale [WINDOWS];

    // boundary memory
    int          beta_word [WINDOWS - 1][16];
    bit          beta_valid [WINDOWS - 1];
    int          alpha_word [STREAMS - 1][16];
    bit          alpha_valid [STREAMS - 1];

    // last pass, per window
    int          used_phase [WINDOWS];
    int          used_timing [WINDOWS];
    int          used_scale [WINDOWS];
    int          raw_phase [WINDOWS];
    int          raw_timing [WINDOWS];
    int          raw_amp [WINDOWS];
    int          new_phase [WINDOWS];
    int          new_timing [WINDOWS];
    int          new_scale [WINDOWS];

    // last pass, per symbol
    logic [31:0] d0 [SYMBOLS];
    logic [31:0] d1 [SYMBOLS];
    int          gamma [SYMBOLS][64];       // index 4 s + u
    int          alpha [SYMBOLS][16];       // alpha[n] as used at step n
    int          beta [SYMBOLS][16];        // beta[n+1] as used at step n
    int          app_hi [SYMBOLS];
    int          app_lo [SYMBOLS];
    int          s_star [SYMBOLS];
    int          u_star [SYMBOLS];
    int          sum_i [SYMBOLS];
    int          sum_q [SYMBOLS];
    int          sum_t [SYMBOLS];

    // last pass, per codeword bit
    int          apriori [BITS];
    int          extrinsic [BITS];
    int          scaled [BITS];
    int          tx_llr [BITS];

    // metric order faults, every pass
    int          order_faults;

    function new(input logic [31:0] samples [2048], input logic [31:0] desc);
      int amp;
      words        = samples;
      descriptor   = desc;
      desc_state   = int'(desc[3:0]);
      idx0         = int'(desc[4]);
      amp          = int'(desc[30:23]);
      pn_sequence(pn);
      for (int w = 0; w < WINDOWS; w++) begin
        phase[w]  = int'(desc[14:5]);
        timing[w] = int'(desc[22:15]);
        scale[w]  = (amp == 0) ? 1 : amp;
      end
      for (int w = 0; w < WINDOWS - 1; w++) beta_valid[w] = 1'b0;
      for (int q = 0; q < STREAMS - 1; q++) alpha_valid[q] = 1'b0;
      passes_done  = 0;
      order_faults = 0;
    endfunction

    // ----------------------------------------------------------------
    // Helpers
    // ----------------------------------------------------------------

    function int index_of(input int n);
      return ((idx0 ^ (n & 1)) != 0) ? 5 : 4;
    endfunction

    function int component(input int k, input int c);
      logic [7:0] byte_value;
      byte_value = words[k][8 * c +: 8];
      return int'($signed(byte_value));
    endfunction

    function int d_component(input logic [31:0] word, input int c);
      logic [7:0] byte_value;
      byte_value = word[8 * c +: 8];
      return int'($signed(byte_value));
    endfunction

    // Counts an add-compare-select whose tree result differs from the
    // true maximum. The input vector is unwrapped around its state 0,
    // which is exact while its spread stays within 511.
    function void check_order(input int base, input int lifted [4], input int result);
      int best;
      best = lifted[0];
      for (int u = 1; u < 4; u++)
        if (lifted[u] > best) best = lifted[u];
      if (mod1024(base + best) != result) order_faults++;
    endfunction

    // ----------------------------------------------------------------
    // Front end
    // ----------------------------------------------------------------

    function logic [31:0] front_end(input int k);
      int          w;
      int          mu;
      int          p;
      int          v [4];
      logic [31:0] word;
      w      = k / 64;
      mu     = used_timing[w];
      p      = mod64(rnd(used_phase[w], 4));
      for (int c = 0; c < 4; c++) begin
        int here;
        int next;
        here = component(k, c);
        next = ((k % 512) == 511) ? here : component(k + 1, c);
        v[c] = interpolate(here, next, mu);
      end
      for (int f = 0; f < 2; f++) begin
        int x;
        int y;
        x = v[2 * f];
        y = v[2 * f + 1];
        word[16 * f +: 8]     = 8'(derotate_x(x, y, p));
        word[16 * f + 8 +: 8] = 8'(derotate_y(x, y, p));
      end
      return word;
    endfunction

    // ----------------------------------------------------------------
    // Branch metrics
    // ----------------------------------------------------------------

    function void branch_metrics(input int n);
      int g;
      int z [4];
      int scaled_z [4];
      int la_hi;
      int la_lo;
      g     = used_scale[n / WINDOW];
      la_hi = apriori[2 * n];
      la_lo = apriori[2 * n + 1];
      for (int c = 0; c < 4; c++) begin
        z[c]        = d_component(d0[n], c) + d_component(d1[n], c);
        scaled_z[c] = scale_z(g, z[c]);
      end
      for (int u = 0; u < 4; u++) begin
        int yi;
        int yq;
        int t;
        yi = scaled_z[0] + (2 * u - 3) * scaled_z[2];
        yq = scaled_z[1] + (2 * u - 3) * scaled_z[3];
        t  = (((u & 2) != 0) ? la_hi : 0) + (((u & 1) != 0) ? la_lo : 0);
        for (int s = 0; s < 16; s++)
          gamma[n][4 * s + u] = branch_gamma(yi, yq, s, t);
      end
    endfunction

    // ----------------------------------------------------------------
    // Recursions
    // ----------------------------------------------------------------

    function void forward_step(input int n, input int now [16], output int next [16]);
      int k;
      k = index_of(n);
      for (int t = 0; t < 16; t++) begin
        int c [4];
        int lifted [4];
        for (int u = 0; u < 4; u++) begin
          int s;
          s         = mod16(t - k * u);
          c[u]      = mod1024(now[s] + gamma[n][4 * s + u]);
          lifted[u] = signed10(now[s] - now[0]) + gamma[n][4 * s + u];
        end
        next[t] = metric_max4(c[0], c[1], c[2], c[3]);
        check_order(now[0], lifted, next[t]);
      end
    endfunction

    function void backward_step(input int n, input int later [16], output int now [16]);
      int k;
      k = index_of(n);
      for (int s = 0; s < 16; s++) begin
        int c [4];
        int lifted [4];
        for (int u = 0; u < 4; u++) begin
          int t;
          t         = mod16(s + k * u);
          c[u]      = mod1024(later[t] + gamma[n][4 * s + u]);
          lifted[u] = signed10(later[t] - later[0]) + gamma[n][4 * s + u];
        end
        now[s] = metric_max4(c[0], c[1], c[2], c[3]);
        check_order(later[0], lifted, now[s]);
      end
    endfunction

    function void run_forward();
      int start [STREAMS][16];

      // every start word is read before any stream writes
      start_desc(desc_state, start[0]);
      for (int q = 1; q < STREAMS; q++)
        if (alpha_valid[q - 1]) start[q] = alpha_word[q - 1];
        else                    start_equal(start[q]);

      for (int q = 0; q < STREAMS; q++) begin
        int now [16];
        int next [16];
        now = start[q];
        for (int n = STREAM * q; n < STREAM * (q + 1); n++) begin
          alpha[n] = now;
          forward_step(n, now, next);
          now = next;
        end
        if (q < STREAMS - 1) begin
          normalize(now, alpha_word[q]);
          alpha_valid[q] = 1'b1;
        end
      end
    endfunction

    // Windows run in the engines' order, window 8q+p of stream q in
    // period p, so a seam word is the same pass's and every other word
    // the previous pass's.
    function void run_backward();
      for (int p = 0; p < PERIODS; p++)
        for (int q = 0; q < STREAMS; q++) begin
          int w;
          int later [16];
          int now [16];
          w = 8 * q + p;
          if (w == WINDOWS - 1 || !beta_valid[w]) start_equal(later);
          else                                     later = beta_word[w];
          for (int n = WINDOW * w + WINDOW - 1; n >= WINDOW * w; n--) begin
            beta[n] = later;
            backward_step(n, later, now);
            later = now;
          end
          if (w >= 1) begin
            normalize(later, beta_word[w - 1]);
            beta_valid[w - 1] = 1'b1;
          end
        end
    endfunction

    // ----------------------------------------------------------------
    // Reduction
    // ----------------------------------------------------------------

    function void reduce(input int n);
      int k;
      int a [16];
      int b [16];
      int best [4];
      int best_state [4];
      k = index_of(n);
      for (int s = 0; s < 16; s++) begin
        a[s] = signed10(alpha[n][s] - alpha[n][0]);
        b[s] = signed10(beta[n][s] - beta[n][0]);
      end
      for (int u = 0; u < 4; u++) begin
        best[u]       = 0;
        best_state[u] = 0;
        for (int s = 0; s < 16; s++) begin
          int l;
          l = a[s] + gamma[n][4 * s + u] + b[mod16(s + k * u)];
          if (s == 0 || l > best[u]) begin
            best[u]       = l;
            best_state[u] = s;
          end
        end
      end
      app_hi[n] = (best[2] > best[3] ? best[2] : best[3]) - (best[0] > best[1] ? best[0] : best[1]);
      app_lo[n] = (best[1] > best[3] ? best[1] : best[3]) - (best[0] > best[2] ? best[0] : best[2]);
      u_star[n] = 0;
      for (int u = 1; u < 4; u++)
        if (best[u] > best[u_star[n]]) u_star[n] = u;
      s_star[n] = best_state[u_star[n]];
    endfunction

    // ----------------------------------------------------------------
    // Re-estimation
    // ----------------------------------------------------------------

    function void soft_symbol_terms(input int n);
      int a;
      int c;
      int sn;
      int yi;
      int yq;
      int e [2];
      a  = 2 * u_star[n] - 3;
      c  = cs16(s_star[n]);
      sn = sn16(s_star[n]);
      yi = d_component(d0[n], 0) + d_component(d1[n], 0)
         + a * (d_component(d0[n], 2) + d_component(d1[n], 2));
      yq = d_component(d0[n], 1) + d_component(d1[n], 1)
         + a * (d_component(d0[n], 3) + d_component(d1[n], 3));
      sum_i[n] = rnd(yi * c + yq * sn, 6);
      sum_q[n] = rnd(yq * c - yi * sn, 6);
      e[0] = rnd(d_component(d0[n], 0) * c + d_component(d0[n], 1) * sn, 6);
      e[1] = rnd(d_component(d1[n], 0) * c + d_component(d1[n], 1) * sn, 6);
      sum_t[n] = e[1] - e[0];
    endfunction

    function void estimate();
      for (int w = 0; w < WINDOWS; w++) begin
        int total_i;
        int total_q;
        int total_t;
        total_i = 0;
        total_q = 0;
        total_t = 0;
        for (int n = WINDOW * w; n < WINDOW * (w + 1); n++) begin
          total_i += sum_i[n];
          total_q += sum_q[n];
          total_t += sum_t[n];
        end
        raw_phase[w]  = raw_phase_of(total_q);
        raw_timing[w] = raw_timing_of(total_t);
        raw_amp[w]    = raw_amp_of(total_i);
      end

      for (int w = 0; w < WINDOWS; w++) begin
        int left;
        int right;
        left          = (w == 0) ? 0 : w - 1;
        right         = (w == WINDOWS - 1) ? WINDOWS - 1 : w + 1;
        new_phase[w]  = next_phase(used_phase[w], smooth(raw_phase[left], raw_phase[w], raw_phase[right]));
        new_timing[w] = next_timing(used_timing[w], smooth(raw_timing[left], raw_timing[w], raw_timing[right]));
        new_scale[w]  = next_scale(smooth(raw_amp[left], raw_amp[w], raw_amp[right]));
      end
    endfunction

    // ----------------------------------------------------------------
    // One pass
    // ----------------------------------------------------------------

    function void run_pass(input llr_t reply [2048], input bit final_pass, output llr_t tx [2048]);
      used_phase  = phase;
      used_timing = timing;
      used_scale  = scale;

      // a-priori, re-randomized
      for (int i = 0; i < BITS; i++) begin
        int r;
        r = int'(reply[i]);
        if (passes_done == 0) apriori[i] = 0;
        else                  apriori[i] = rerandomize(r, pn[i]);
      end

      for (int n = 0; n < SYMBOLS; n++) begin
        d0[n] = front_end(2 * n);
        d1[n] = front_end(2 * n + 1);
        branch_metrics(n);
      end

      run_forward();
      run_backward();

      // reduction and exchange
      for (int n = 0; n < SYMBOLS; n++) begin
        reduce(n);
        soft_symbol_terms(n);
        for (int j = 0; j < 2; j++) begin
          int i;
          i = 2 * n + j;
          extrinsic[i] = ((j == 0) ? app_hi[n] : app_lo[n]) - apriori[i];
          scaled[i]    = sat8(rnd(3 * extrinsic[i], 2));
          tx_llr[i]    = exchange((j == 0) ? app_hi[n] : app_lo[n], apriori[i], pn[i]);
          tx[i]        = llr_t'(tx_llr[i]);
        end
      end

      // the final pass computes its estimates but keeps the old ones
      estimate();
      if (!final_pass) begin
        phase  = new_phase;
        timing = new_timing;
        scale  = new_scale;
      end
      passes_done++;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // Frame order
  // ------------------------------------------------------------------

  // Complete frames start decoding in the order in which their last
  // words were taken, whichever decoding slots they take.
  class cpmd_frame_order;
    int waiting [$];

    function void complete(input int frame);
      waiting.push_back(frame);
    endfunction

    function int next_frame();
      return (waiting.size() > 0) ? waiting[0] : -1;
    endfunction

    function void started(input int frame);
      foreach (waiting[i])
        if (waiting[i] == frame) begin
          waiting.delete(i);
          return;
        end
    endfunction

    function void clear();
      waiting.delete();
    endfunction
  endclass

endpackage
