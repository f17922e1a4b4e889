// ====================================================================
// cpmd_reestimator_tb.sv  Unit test of the re-estimator
// ====================================================================

`timescale 1ps/1ps

module cpmd_reestimator_tb;

  import cpmd_pkg::*;

  localparam int PERIOD       = 741;
  localparam int PASSES       = 90;
  localparam int STEPS        = 512;
  localparam int FIRST_STEP   = 64;
  localparam int DRAIN_LIMIT  = 20;
  localparam int MAX_PASSES   = 256;

  // ------------------------------------------------------------------
  // Clock, gate and unit
  // ------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    forever begin
      #370 clk = 1'b1;
      #371 clk = 1'b0;
    end
  end

  logic         rst = 1'b1;
  logic         stall = 1'b0;
  logic         flush = 1'b0;
  logic         gated_clk;
  logic         pass_start = 1'b0;
  logic         pass_dslot = 1'b0;
  logic         pass_first = 1'b0;
  logic         pass_final = 1'b0;
  logic [31:0]  pass_desc = '0;
  logic         step_valid  [ENGINES];
  logic [9:0]   step_symbol [ENGINES];
  logic [3:0]   step_state  [ENGINES];
  logic [1:0]   step_sym    [ENGINES];
  logic [31:0]  step_d0     [ENGINES];
  logic [31:0]  step_d1     [ENGINES];
  logic [1:0]   busy;
  logic         bnd_req;
  logic         bnd_we;
  logic         bnd_slot;
  logic [5:0]   bnd_addr;
  logic [255:0] bnd_wdata;
  logic         bnd_gnt = 1'b0;
  logic [255:0] bnd_rdata = '0;

  // Same enable as the re-estimator gate at the block top: open from a
  // pass start until the slot's accumulation and update are over.
  logic gate_enable;

  assign gate_enable = rst | flush | ((busy[0] | busy[1]) & ~stall);

  cpmd_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_en   (1'b0),
    .gated_clk (gated_clk)
  );

  cpmd_reestimator dut (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .stall        (stall),
    .flush        (flush),
    .pass_start   (pass_start),
    .pass_dslot   (pass_dslot),
    .pass_first   (pass_first),
    .pass_final   (pass_final),
    .pass_desc    (pass_desc),
    .step_valid   (step_valid),
    .step_symbol  (step_symbol),
    .step_state   (step_state),
    .step_sym     (step_sym),
    .step_d0      (step_d0),
    .step_d1      (step_d1),
    .busy         (busy),
    .bnd_req      (bnd_req),
    .bnd_we       (bnd_we),
    .bnd_slot     (bnd_slot),
    .bnd_addr     (bnd_addr),
    .bnd_wdata    (bnd_wdata),
    .bnd_gnt      (bnd_gnt),
    .bnd_rdata    (bnd_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // Behavioural model of the re-estimation formulas
  // ------------------------------------------------------------------

  int cos_table [16];
  int sin_table [16];

  function automatic int round_real(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  function automatic int rnd(input int value, input int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int part(input logic [31:0] word, input int index);
    return int'(signed'(word[8*index +: 8]));
  endfunction

  // One step: in-phase, quadrature and timing error
  function automatic void measure(input logic [31:0] d0, input logic [31:0] d1,
                                  input int state, input int sym,
                                  output int inphase, output int quadrature,
                                  output int timing);
    int z0_i, z0_q, z1_i, z1_q, y_i, y_q, c, s, e0, e1;
    z0_i = part(d0, 0) + part(d1, 0);
    z0_q = part(d0, 1) + part(d1, 1);
    z1_i = part(d0, 2) + part(d1, 2);
    z1_q = part(d0, 3) + part(d1, 3);
    y_i  = z0_i + (2 * sym - 3) * z1_i;
    y_q  = z0_q + (2 * sym - 3) * z1_q;
    c    = cos_table[state];
    s    = sin_table[state];
    inphase    = rnd(y_i * c + y_q * s, 6);
    quadrature = rnd(y_q * c - y_i * s, 6);
    e0     = rnd(part(d0, 0) * c + part(d0, 1) * s, 6);
    e1     = rnd(part(d1, 0) * c + part(d1, 1) * s, 6);
    timing = e1 - e0;
  endfunction

  typedef struct {
    int  slot;
    bit  first;
    bit  final_pass;
    int  phase;
    int  timing;
    bit  flushed;
    int  writes;
    bit  word_written [4];
    int  sum_i [WINDOWS];
    int  sum_q [WINDOWS];
    int  sum_t [WINDOWS];
    int  steps [WINDOWS];
  } pass_t;

  pass_t passes [MAX_PASSES];

  function automatic int window_phase(input int id, input int w);
    return clamp(rnd(passes[id].sum_q[w], 5), -32, 31);
  endfunction

  function automatic int window_timing(input int id, input int w);
    return clamp(rnd(passes[id].sum_t[w], 6), -32, 31);
  endfunction

  function automatic int window_amp(input int id, input int w);
    return clamp(rnd(passes[id].sum_i[w], 5), 0, 255);
  endfunction

  // Estimate word q after pass id, from the old word
  function automatic logic [255:0] expected_word(input int id, input int q,
                                                 input logic [255:0] old_word);
    logic [255:0] word;
    word = '0;
    for (int j = 0; j < 8; j++) begin
      int w, lower, upper, old_phase, old_timing, dphi, dmu, amp, scale;
      w      = 8 * q + j;
      lower = (w == 0) ? 0 : w - 1;
      upper  = (w == 31) ? 31 : w + 1;
      if (passes[id].first) begin
        old_phase  = passes[id].phase;
        old_timing = passes[id].timing;
      end else begin
        old_phase  = int'(old_word[26 * j +: 10]);
        old_timing = int'(old_word[26 * j + 10 +: 8]);
      end
      dphi  = rnd(window_phase(id, lower) + 2 * window_phase(id, w)
                  + window_phase(id, upper), 2);
      dmu   = rnd(window_timing(id, lower) + 2 * window_timing(id, w)
                  + window_timing(id, upper), 2);
      amp   = rnd(window_amp(id, lower) + 2 * window_amp(id, w) + window_amp(id, upper), 2);
      scale = clamp(amp + (amp >> 2) + 1, 1, 255);
      word[26 * j +: 10]      = 10'((old_phase + dphi) & 1023);
      word[26 * j + 10 +: 8]  = 8'(clamp(old_timing + dmu, 0, 255));
      word[26 * j + 18 +: 8]  = 8'(scale);
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Step data
  // ------------------------------------------------------------------

  int window_mode  [ENGINES];
  int window_state [ENGINES];
  int window_sym   [ENGINES];
  int window_turn  [ENGINES];
  int window_sign  [ENGINES];

  function automatic logic [7:0] component(input real value);
    return 8'(clamp(round_real(value), -128, 127));
  endfunction

  task automatic new_window(input int e);
    window_mode[e]  = $urandom_range(0, 5);
    window_state[e] = $urandom_range(0, 15);
    window_sym[e]   = $urandom_range(0, 3);
    window_turn[e]  = $urandom_range(0, 3);
    window_sign[e]  = ($urandom_range(0, 1) != 0) ? 1 : -1;
  endtask

  // Random, aligned with the state (saturating sums), or at full scale
  task automatic step_data(input int e, output logic [31:0] d0, output logic [31:0] d1,
                           output int state, output int sym);
    real angle, weight;
    case (window_mode[e])
      0, 1, 2: begin
        d0    = $urandom;
        d1    = $urandom;
        state = $urandom_range(0, 15);
        sym   = $urandom_range(0, 3);
      end
      3, 4: begin
        state  = window_state[e];
        sym    = window_sym[e];
        angle  = 2.0 * 3.14159265358979 * (real'(state) / 16.0 + real'(window_turn[e]) / 4.0);
        weight = (sym >= 2) ? 1.0 : -1.0;
        d0 = {component(weight * 127.0 * $sin(angle)), component(weight * 127.0 * $cos(angle)),
              component(127.0 * $sin(angle) * -window_sign[e]),
              component(127.0 * $cos(angle) * -window_sign[e])};
        d1 = {component(weight * 127.0 * $sin(angle)), component(weight * 127.0 * $cos(angle)),
              component(127.0 * $sin(angle) * window_sign[e]),
              component(127.0 * $cos(angle) * window_sign[e])};
      end
      default: begin
        state = window_state[e];
        sym   = $urandom_range(0, 3);
        for (int k = 0; k < 4; k++) begin
          d0[8 * k +: 8] = ($urandom_range(0, 1) != 0) ? 8'h80 : 8'h7F;
          d1[8 * k +: 8] = ($urandom_range(0, 1) != 0) ? 8'h80 : 8'h7F;
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Stimulus and boundary memory, 1 ps upper each rising edge
  // ------------------------------------------------------------------

  logic [255:0] memory [2][64];

  int  cycle         = 0;
  int  free_cycles   = 0;
  int  pass_count    = 0;
  int  flushes       = 0;
  int  cooldown      = 20;
  int  next_slot     = 0;

  bit  frame_active  [2];
  int  frame_passes  [2];
  int  frame_limit   [2];
  logic [31:0] frame_desc [2];

  bit  generating    = 1'b0;
  int  gen_id;
  int  step_index    [ENGINES];
  int  step_delay    [ENGINES];

  int  pending_update [2];
  int  accumulating  [$];

  int  busy_state    [2];
  int  busy_pass     [2];
  int  busy_deadline [2];
  int  busy_started  [2];

  int  grant_wait    = 0;
  int  read_return   = -1;
  int  read_slot;
  int  read_addr;

  int  clamps_phase  = 0;
  int  clamps_timing = 0;
  int  clamps_amp    = 0;
  int  stalled       = 0;
  int  words_checked = 0;
  int  windows_checked = 0;
  int  overlaps      = 0;
  int  queued        = 0;

  localparam int BUSY_IDLE     = 0;
  localparam int BUSY_ACTIVE   = 1;
  localparam int BUSY_DRAINING = 2;

  task automatic start_pass(input int slot);
    int id;
    id = pass_count % MAX_PASSES;
    if (!frame_active[slot]) begin
      frame_active[slot] = 1'b1;
      frame_passes[slot] = 0;
      frame_limit[slot]  = $urandom_range(1, 4);
      frame_desc[slot]   = $urandom;
    end
    passes[id].slot       = slot;
    passes[id].first      = frame_passes[slot] == 0;
    passes[id].final_pass = frame_passes[slot] + 1 >= frame_limit[slot];
    passes[id].phase      = int'(frame_desc[slot][14:5]);
    passes[id].timing     = int'(frame_desc[slot][22:15]);
    passes[id].flushed    = 1'b0;
    passes[id].writes     = 0;
    for (int q = 0; q < 4; q++) begin
      passes[id].word_written[q] = 1'b0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      passes[id].sum_i[w] = 0;
      passes[id].sum_q[w] = 0;
      passes[id].sum_t[w] = 0;
      passes[id].steps[w] = 0;
    end
    frame_passes[slot]++;
    if (passes[id].final_pass) begin
      frame_active[slot] = 1'b0;
    end

    pass_start = 1'b1;
    pass_dslot = 1'(slot);
    pass_first = passes[id].first;
    pass_final = passes[id].final_pass;
    pass_desc  = frame_desc[slot];

    generating    = 1'b1;
    gen_id        = id;
    step_delay[0] = FIRST_STEP + $urandom_range(0, 10);
    step_delay[1] = step_delay[0] + 2;
    step_index[0] = 0;
    step_index[1] = 0;
    accumulating.push_back(id);
    busy_state[slot]   = BUSY_ACTIVE;
    busy_pass[slot]    = id;
    busy_started[slot] = cycle;
    pass_count++;
  endtask

  task automatic emit_step(input int e);
    int i, period, k, stream, t, window, symbol, state, sym, inphase, quadrature, timing;
    logic [31:0] d0, d1;
    i      = step_index[e];
    period = i / 64;
    k      = i % 64;
    stream = k % 2;
    t      = k / 2;
    window = 16 * e + 8 * stream + period;
    symbol = 32 * window + 31 - t;
    if (t == 0 && stream == 0) begin
      new_window(e);
    end
    step_data(e, d0, d1, state, sym);
    measure(d0, d1, state, sym, inphase, quadrature, timing);
    passes[gen_id].sum_i[window] += inphase;
    passes[gen_id].sum_q[window] += quadrature;
    passes[gen_id].sum_t[window] += timing;
    passes[gen_id].steps[window]++;
    step_valid[e]  = 1'b1;
    step_symbol[e] = 10'(symbol);
    step_state[e]  = 4'(state);
    step_sym[e]    = 2'(sym);
    step_d0[e]     = d0;
    step_d1[e]     = d1;
    step_index[e]++;
  endtask

  task automatic do_flush();
    flush      = 1'b1;
    generating = 1'b0;
    for (int s = 0; s < 2; s++) begin
      frame_active[s]   = 1'b0;
      pending_update[s] = -1;
      busy_state[s]     = BUSY_DRAINING;
      busy_deadline[s]  = cycle + 2;
    end
    while (accumulating.size() > 0) begin
      passes[accumulating.pop_front()].flushed = 1'b1;
    end
    flushes++;
    cooldown = $urandom_range(5, 40);
  endtask

  // Window results against the model, mid-cycle once inputs have settled
  always @(negedge clk) begin
    if (!rst && !flush && generating && dut.u_update.state != 3'd0) begin
      overlaps++;
    end
    if (!rst && !flush && dut.queue_new) begin
      queued++;
    end
    if (!rst && !flush && dut.acc_complete && !stall) begin
      if (accumulating.size() == 0) begin
        fail("unit finished a pass that was never started");
      end else begin
        int id;
        id = accumulating.pop_front();
        if (!passes[id].final_pass) begin
          pending_update[passes[id].slot] = id;
        end
      end
    end

    if (!rst && !flush) begin
      for (int s = 0; s < 2; s++) begin
        if (pending_update[s] >= 0 && dut.u_update.state == 3'd1
            && dut.u_update.bnd_slot == 1'(s) && dut.u_update.word == 2'd0) begin
          int id;
          id = pending_update[s];
          for (int w = 0; w < WINDOWS; w++) begin
            if (passes[id].steps[w] != 32) begin
              fail($sformatf("model window %0d has %0d steps", w, passes[id].steps[w]));
            end
            if (dut.window_phase[w] !== 6'(window_phase(id, w))
                || dut.window_timing[w] !== 6'(window_timing(id, w))
                || dut.window_amp[w] !== 8'(window_amp(id, w))) begin
              fail($sformatf("window %0d: unit %0d %0d %0d, model %0d %0d %0d", w,
                             dut.window_phase[w], dut.window_timing[w], dut.window_amp[w],
                             window_phase(id, w), window_timing(id, w),
                             window_amp(id, w)));
            end
            windows_checked++;
            clamps_phase  += (window_phase(id, w) == -32 || window_phase(id, w) == 31);
            clamps_timing += (window_timing(id, w) == -32 || window_timing(id, w) == 31);
            clamps_amp    += (window_amp(id, w) == 0 || window_amp(id, w) == 255);
          end
        end
      end
    end

  end

  always @(posedge clk) begin
    #1;
    cycle++;

    // ----------------------------------------------------------------
    // Checks on what the unit did at this edge
    // ----------------------------------------------------------------

    if (!rst && !flush) begin
      for (int s = 0; s < 2; s++) begin
        case (busy_state[s])
          BUSY_ACTIVE: begin
            if (busy[s] !== 1'b1 && cycle > busy_started[s] + 1) begin
              fail($sformatf("busy[%0d] fell lower the pass was done", s));
              busy_state[s] = BUSY_IDLE;
            end
          end
          BUSY_DRAINING: begin
            if (busy[s] === 1'b0) begin
              busy_state[s] = BUSY_IDLE;
            end else if (cycle > busy_deadline[s]) begin
              fail($sformatf("busy[%0d] still high upper its pass", s));
              busy_state[s] = BUSY_IDLE;
            end
          end
          default: begin
            if (busy[s] !== 1'b0) begin
              fail($sformatf("busy[%0d] high without a pass", s));
            end
          end
        endcase
      end
    end

    // ----------------------------------------------------------------
    // Boundary memory: grant, read data two cycles later
    // ----------------------------------------------------------------

    bnd_gnt = 1'b0;
    if (read_return == cycle) begin
      bnd_rdata = memory[read_slot][read_addr];
    end else begin
      bnd_rdata = {8{$urandom}};
    end

    if (!rst && bnd_req === 1'b1 && !flush) begin
      if (grant_wait > 0) begin
        grant_wait--;
      end else begin
        int s, q, id;
        bnd_gnt    = 1'b1;
        grant_wait = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : 0;
        s  = int'(bnd_slot);
        q  = int'(bnd_addr) - 40;
        id = pending_update[s];
        if (q < 0 || q > 3) begin
          fail($sformatf("access to boundary word %0d", bnd_addr));
        end else if (id < 0) begin
          fail($sformatf("access to slot %0d without an update", s));
        end else if (!bnd_we) begin
          if (passes[id].first) begin
            fail("read of an estimate word on a first pass");
          end
          read_return = cycle + 2;
          read_slot   = s;
          read_addr   = int'(bnd_addr);
        end else begin
          logic [255:0] want;
          want = expected_word(id, q, memory[s][bnd_addr]);
          if (bnd_wdata !== want) begin
            fail($sformatf("slot %0d word %0d: wrote %h, expected %h", s, bnd_addr,
                           bnd_wdata, want));
          end
          if (passes[id].word_written[q]) begin
            fail($sformatf("word %0d written twice", bnd_addr));
          end
          passes[id].word_written[q] = 1'b1;
          passes[id].writes++;
          memory[s][bnd_addr] = bnd_wdata;
          words_checked++;
          if (passes[id].writes == 4) begin
            pending_update[s] = -1;
            busy_state[s]     = BUSY_DRAINING;
            busy_deadline[s]  = cycle + 3;
          end
        end
      end
    end

    // ----------------------------------------------------------------
    // Stall, flush and passes for the coming cycle
    // ----------------------------------------------------------------

    pass_start = 1'b0;
    flush      = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      step_valid[e] = 1'b0;
    end

    if (stall) begin
      stall = $urandom_range(0, 3) != 0;
    end else begin
      stall = $urandom_range(0, 40) == 0;
    end
    if (stall) begin
      stalled++;
    end

    if (!rst) begin
      if ((generating || pending_update[0] >= 0 || pending_update[1] >= 0)
          && $urandom_range(0, 12000) == 0) begin
        do_flush();
      end else begin
        if (!stall) begin
          free_cycles++;
        end
        if (cooldown > 0) begin
          cooldown--;
        end else if (!generating && !stall && pass_count < PASSES && busy[next_slot] === 1'b0
                     && pending_update[next_slot] < 0 && busy_state[next_slot] == BUSY_IDLE) begin
          start_pass(next_slot);
          next_slot = 1 - next_slot;
        end

        if (generating && !stall) begin
          for (int e = 0; e < ENGINES; e++) begin
            if (step_delay[e] > 0) begin
              step_delay[e]--;
            end else if (step_index[e] < STEPS && $urandom_range(0, 60) != 0) begin
              emit_step(e);
            end
          end
          if (step_index[0] == STEPS && step_index[1] == STEPS) begin
            generating = 1'b0;
            cooldown   = ($urandom_range(0, 1) != 0) ? 0 : $urandom_range(1, 150);
            if (passes[gen_id].final_pass) begin
              busy_state[passes[gen_id].slot]    = BUSY_DRAINING;
              busy_deadline[passes[gen_id].slot] = cycle + 4 * DRAIN_LIMIT;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Gate in time for the steps
  // ------------------------------------------------------------------

  // A step is taken at an edge without stall. The gate must be open in
  // that cycle, and in the cycle before unless the step follows another
  // step or a stall. Inputs change 1 ps after the rising edge, so the
  // values seen at the edge are those of the cycle ending there. Idle
  // cycles are those with the gate closed and no stall.
  int   steps_seen   = 0;
  int   first_steps  = 0;
  int   gate_wakes   = 0;
  int   gate_closed  = 0;
  logic step_before  = 1'b0;
  logic open_before  = 1'b1;
  logic stall_before = 1'b0;
  bit   closed_since = 1'b0;

  always @(posedge clk) begin
    logic step_now;
    step_now = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      step_now = step_now | (step_valid[e] === 1'b1);
    end
    step_now = step_now & (stall === 1'b0);

    if (!rst) begin
      if (gate_enable !== 1'b1 && stall !== 1'b1) begin
        gate_closed++;
        closed_since = 1'b1;
      end
      if (step_now) begin
        steps_seen++;
        if (gate_enable !== 1'b1) begin
          fail($sformatf("cycle %0d: step with the gate closed", cycle));
        end
        if (!step_before) begin
          first_steps++;
          if (closed_since) begin
            gate_wakes++;
          end
          if (!open_before && !stall_before) begin
            fail($sformatf("cycle %0d: gate closed in the cycle before a first step", cycle));
          end
        end
        closed_since = 1'b0;
      end
    end
    step_before  = step_now;
    open_before  = gate_enable === 1'b1;
    stall_before = stall === 1'b1;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    for (int s = 0; s < 16; s++) begin
      cos_table[s] = round_real(64.0 * $cos(2.0 * 3.14159265358979 * real'(s) / 16.0));
      sin_table[s] = round_real(64.0 * $sin(2.0 * 3.14159265358979 * real'(s) / 16.0));
      if (cos_table[s] != int'(cs16(4'(s))) || sin_table[s] != int'(sn16(4'(s)))) begin
        fail($sformatf("state table differs at %0d", s));
      end
    end
    for (int s = 0; s < 2; s++) begin
      frame_active[s]   = 1'b0;
      pending_update[s] = -1;
      busy_state[s]     = BUSY_IDLE;
      for (int a = 0; a < 64; a++) begin
        memory[s][a] = {8{$urandom}};
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      step_valid[e] = 1'b0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;

    fork
      wait (pass_count == PASSES && !generating);
      begin
        repeat (PASSES * 2000) @(posedge clk);
        fail($sformatf("stuck after %0d passes", pass_count));
      end
    join_any
    disable fork;
    repeat (400) @(posedge clk);
    #1;
    if (pending_update[0] >= 0 || pending_update[1] >= 0 || busy !== 2'b00) begin
      fail("updates left undone at the end");
    end
    $display("passes %0d, flushes %0d, queued starts %0d, update cycles beside a pass %0d",
             pass_count, flushes, queued, overlaps);
    $display("windows checked %0d, words checked %0d, stalled cycles %0d of %0d",
             windows_checked, words_checked, stalled, cycle);
    $display("clamped windows: phase %0d, timing %0d, amplitude %0d", clamps_phase,
             clamps_timing, clamps_amp);
    $display("gate: %0d steps, %0d first steps, %0d after an idle gate, %0d idle cycles",
             steps_seen, first_steps, gate_wakes, gate_closed);
    if (gate_wakes == 0 || gate_closed == 0) begin
      fail("the gate never closed ahead of a step");
    end
    if (words_checked == 0 || queued == 0 || overlaps == 0
        || clamps_phase == 0 || clamps_timing == 0 || clamps_amp == 0) begin
      fail("coverage too thin");
    end
    if (errors == 0) begin
      $display("UNIT PASS cpmd_reestimator");
    end
    $finish;
  end

endmodule
