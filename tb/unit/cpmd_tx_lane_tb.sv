// ====================================================================
// cpmd_tx_lane_tb.sv  Unit testbench of the transmit lane
// ====================================================================

module cpmd_tx_lane_tb;

  localparam int CODE_BITS = 2048;

  logic        clk = 1'b0;
  logic        gate_enable = 1'b1;
  logic        gated_clk;
  logic        clear;
  logic        step_valid;
  logic        step_slot;
  logic [9:0]  step_symbol;
  logic [12:0] step_app_hi;
  logic [12:0] step_app_lo;
  logic [7:0]  step_la_hi;
  logic [7:0]  step_la_lo;
  logic        beat_valid;
  logic        beat_slot;
  logic [40:0] beat_data;

  always #5 clk = ~clk;

  // Clock gate model, with the enable taken while the clock is low
  logic gate_request = 1'b1;

  always @(negedge clk) gate_enable <= gate_request;

  assign gated_clk = clk & gate_enable;

  cpmd_tx_lane dut (
    .gated_clk   (gated_clk),
    .clear       (clear),
    .step_valid  (step_valid),
    .step_slot   (step_slot),
    .step_symbol (step_symbol),
    .step_app_hi (step_app_hi),
    .step_app_lo (step_app_lo),
    .step_la_hi  (step_la_hi),
    .step_la_lo  (step_la_lo),
    .beat_valid  (beat_valid),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data)
  );

  // ------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------

  bit pn [CODE_BITS];

  function automatic void make_pn();
    bit [7:0] state;
    bit       feedback;
    state = 8'hFF;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (i % 255 == 0)
        state = 8'hFF;
      pn[i]    = state[7];
      feedback = state[7] ^ state[4] ^ state[2] ^ state[0];
      state    = {state[6:0], feedback};
    end
  endfunction

  function automatic int sat8(input int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  function automatic int rnd(input int x, input int k);
    return (x + (1 << (k - 1))) >>> k;
  endfunction

  function automatic logic [7:0] llr_out(input int app, input int la, input bit r);
    int x;
    x = sat8(rnd(3 * (app - la), 2));
    if (r)
      x = sat8(-x);
    return 8'(x);
  endfunction

  // ------------------------------------------------------------------
  // Step source and expected beats
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        slot;
    logic [9:0]  symbol;
    logic [12:0] app_hi;
    logic [12:0] app_lo;
    logic [7:0]  la_hi;
    logic [7:0]  la_lo;
  } step_t;

  step_t       steps [$];
  logic [41:0] expected [$];
  logic [15:0] odd_llr [2];
  int          beats_seen;
  int          errors;
  int          sweep;

  function automatic int pick_app();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4) begin
      sweep = sweep + 1;
      return (sweep % 8192) - 4096;
    end
    if (choice < 7)
      return $urandom_range(0, 700) - 350;
    return $urandom_range(0, 8191) - 4096;
  endfunction

  task automatic add_step(input int slot, input int n);
    step_t step;
    int    app_hi;
    int    app_lo;
    int    la_hi;
    int    la_lo;
    int    stream;
    app_hi = pick_app();
    app_lo = pick_app();
    la_hi  = $urandom_range(0, 255) - 128;
    la_lo  = $urandom_range(0, 255) - 128;
    step.valid  = 1'b1;
    step.slot   = 1'(slot);
    step.symbol = 10'(n);
    step.app_hi = 13'(app_hi);
    step.app_lo = 13'(app_lo);
    step.la_hi  = 8'(la_hi);
    step.la_lo  = 8'(la_lo);
    steps.push_back(step);
    stream = (n >> 8) & 1;
    if (n % 2 == 1) begin
      odd_llr[stream] = {llr_out(app_lo, la_lo, pn[2 * n + 1]), llr_out(app_hi, la_hi, pn[2 * n])};
    end else begin
      expected.push_back({1'(slot), odd_llr[stream],
                          llr_out(app_lo, la_lo, pn[2 * n + 1]),
                          llr_out(app_hi, la_hi, pn[2 * n]),
                          9'(n / 2)});
    end
    if ($urandom_range(0, 9) == 0)
      steps.push_back('0);
  endtask

  // One engine's backward order, windows ascending and symbols
  // descending, with the two streams alternating step by step
  task automatic add_pass(input int engine, input int slot);
    int window;
    int step;
    int stream;
    for (int i = 0; i < 512; i++) begin
      window = i / 64;
      step   = (i % 64) / 2;
      stream = i % 2;
      add_step(slot, 512 * engine + 256 * stream + 32 * window + 31 - step);
    end
  endtask

  always @(posedge gated_clk) begin
    if (steps.size() > 0) begin
      {step_valid, step_slot, step_symbol, step_app_hi, step_app_lo, step_la_hi, step_la_lo} <= steps.pop_front();
    end else begin
      step_valid <= 1'b0;
    end
  end

  // A beat is taken at each gated edge that finds it valid
  always @(posedge gated_clk) begin
    logic [41:0] want;
    if (!clear && beat_valid) begin
      if (expected.size() == 0) begin
        errors <= errors + 1;
        $display("unexpected beat %h", beat_data);
      end else begin
        want = expected.pop_front();
        if ({beat_slot, beat_data} !== want) begin
          errors <= errors + 1;
          $display("beat %h, expected %h", {beat_slot, beat_data}, want);
        end
        beats_seen <= beats_seen + 1;
      end
    end
  end

  // Random gate closures stand in for the link stall
  always @(posedge clk) begin
    gate_request <= $urandom_range(0, 3) != 0;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    bit [63:0] head;
    int        cleared_at;
    errors      = 0;
    beats_seen  = 0;
    sweep       = 0;
    step_valid  = 1'b0;
    make_pn();
    for (int i = 0; i < 64; i++)
      head[63 - i] = pn[i];
    if (head !== 64'hFF480EC09A0D70BC) begin
      $error("randomizer head %h", head);
    end

    clear = 1'b1;
    repeat (4) @(posedge gated_clk);
    @(negedge clk);
    clear = 1'b0;

    // Four passes, both engines' symbol ranges
    for (int pass = 0; pass < 4; pass++) begin
      add_pass(pass % 2, pass / 2);
    end
    while (steps.size() != 0 || expected.size() != 0)
      @(posedge clk);
    repeat (8) @(posedge gated_clk);
    if (beats_seen != 4 * 256)
      $error("%0d beats from four passes", beats_seen);

    // Clear in mid-pass, after which nothing issued before it may leave
    add_pass(1, 0);
    repeat (300) @(posedge gated_clk);
    @(negedge clk);
    clear = 1'b1;
    steps.delete();
    repeat (3) @(posedge gated_clk);
    @(negedge clk);
    expected.delete();
    clear = 1'b0;
    cleared_at = beats_seen;
    add_pass(0, 1);
    while (steps.size() != 0 || expected.size() != 0)
      @(posedge clk);
    repeat (8) @(posedge gated_clk);

    $display("FIGURE lane_beats %0d", beats_seen);
    if (errors != 0 || beats_seen - cleared_at != 256)
      $error("lane check failed: %0d errors, %0d beats", errors, beats_seen);
    else
      $display("UNIT PASS");
    $finish;
  end

endmodule
