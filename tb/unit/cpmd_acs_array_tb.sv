// ====================================================================
// cpmd_acs_array_tb.sv  Unit testbench of both recursion arrays
// ====================================================================

module cpmd_acs_array_tb;

  import cpmd_pkg::*;

  localparam int SIDE    = 4;
  localparam int VECTORS = 4000;
  localparam int DEPTH   = 4;

  logic            clk = 1'b0;
  logic            rst;
  logic            in_valid;
  logic            in_load;
  logic [159:0]    in_init;
  logic [511:0]    in_gamma;
  logic            in_k5;
  logic [SIDE-1:0] in_side;

  logic            out_valid [2];
  logic [159:0]    out_cur   [2];
  logic [159:0]    out_next  [2];
  logic [SIDE-1:0] out_side  [2];

  always #5 clk = ~clk;

  // Direction 0 is the backward array, direction 1 the forward array
  cpmd_acs_array #(
    .FORWARD (1'b0),
    .SIDE    (SIDE)
  ) dut_backward (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_load   (in_load),
    .in_init   (in_init),
    .in_gamma  (in_gamma),
    .in_k5     (in_k5),
    .in_side   (in_side),
    .out_valid (out_valid[0]),
    .out_cur   (out_cur[0]),
    .out_next  (out_next[0]),
    .out_side  (out_side[0])
  );

  cpmd_acs_array #(
    .FORWARD (1'b1),
    .SIDE    (SIDE)
  ) dut_forward (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_load   (in_load),
    .in_init   (in_init),
    .in_gamma  (in_gamma),
    .in_k5     (in_k5),
    .in_side   (in_side),
    .out_valid (out_valid[1]),
    .out_cur   (out_cur[1]),
    .out_next  (out_next[1]),
    .out_side  (out_side[1])
  );

  // ------------------------------------------------------------------
  // Reference recursion
  // ------------------------------------------------------------------

  // The four candidates of a state are compared as the spec's modulo
  // order in pairs (u = 0, 1) and (u = 2, 3), then the two winners.

  function automatic int max_mod(int a, int b);
    return (((a - b) & 1023) < 512) ? a : b;
  endfunction

  function automatic int signed10(int x);
    return ((x & 1023) >= 512) ? (x & 1023) - 1024 : (x & 1023);
  endfunction

  int reference  [2][2][16];
  int exact      [2][2][16];
  bit known      [2];
  int departures;
  int wraps;

  function automatic int gamma_of(logic [511:0] gamma, int s, int u);
    return int'(gamma[8*(4*s+u) +: 8]);
  endfunction

  task automatic step(int direction, int slot, logic [511:0] gamma, int k);
    int next      [16];
    int next_true [16];
    bit missed;
    missed = 1'b0;
    for (int t = 0; t < 16; t++) begin
      int candidate [4];
      int truth     [4];
      for (int u = 0; u < 4; u++) begin
        int source;
        if (direction == 1) begin
          source       = (t - k*u) & 15;
          candidate[u] = reference[direction][slot][source] + gamma_of(gamma, source, u);
          truth[u]     = exact[direction][slot][source] + gamma_of(gamma, source, u);
        end else begin
          source       = (t + k*u) & 15;
          candidate[u] = reference[direction][slot][source] + gamma_of(gamma, t, u);
          truth[u]     = exact[direction][slot][source] + gamma_of(gamma, t, u);
        end
        if (candidate[u] >= 1024) begin
          wraps++;
        end
        candidate[u] = candidate[u] & 1023;
      end
      next[t]      = max_mod(max_mod(candidate[0], candidate[1]), max_mod(candidate[2], candidate[3]));
      next_true[t] = truth[0];
      for (int u = 1; u < 4; u++) begin
        if (truth[u] > next_true[t]) begin
          next_true[t] = truth[u];
        end
      end
    end
    // Count the steps where the modulo order missed the true maximum,
    // then take the modulo result as the new true metric.
    for (int t = 0; t < 16; t++) begin
      if ((next_true[t] & 1023) != next[t]) begin
        missed = 1'b1;
      end
    end
    if (missed) begin
      departures++;
    end
    for (int t = 0; t < 16; t++) begin
      reference[direction][slot][t] = next[t];
      exact[direction][slot][t]     = missed ? next[0] + signed10(next[t] - next[0]) : next_true[t];
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic logic [159:0] pick_init();
    logic [159:0] init;
    int           base;
    int           kind;
    int           state;
    kind  = $urandom_range(3);
    base  = $urandom_range(1023);
    state = $urandom_range(15);
    for (int s = 0; s < 16; s++) begin
      case (kind)
        0:       init[10*s +: 10] = (s == state) ? 10'd0 : METRIC_LOW;
        1:       init[10*s +: 10] = 10'd0;
        2:       init[10*s +: 10] = 10'((base - $urandom_range(255)) & 1023);
        default: init[10*s +: 10] = (s == state) ? 10'(base) : 10'((base - $urandom_range(255)) & 1023);
      endcase
    end
    return init;
  endfunction

  function automatic logic [511:0] pick_gamma();
    logic [511:0] gamma;
    int           kind;
    kind = $urandom_range(7);
    for (int b = 0; b < 64; b++) begin
      case (kind)
        0:       gamma[8*b +: 8] = 8'd255;
        1:       gamma[8*b +: 8] = ($urandom_range(1) == 0) ? 8'd0 : 8'd255;
        2:       gamma[8*b +: 8] = 8'(128 + int'($urandom_range(8)) - 4);
        default: gamma[8*b +: 8] = 8'($urandom);
      endcase
    end
    return gamma;
  endfunction

  // ------------------------------------------------------------------
  // Run and check
  // ------------------------------------------------------------------

  logic            expect_valid [DEPTH];
  logic [159:0]    expect_cur   [2][DEPTH];
  logic [159:0]    expect_next  [2][DEPTH];
  logic [SIDE-1:0] expect_side  [DEPTH];
  int              errors;
  int              checked;
  int              loads;
  int              bubbles;

  initial begin
    int seed;
    int slot;
    int check_slot;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < DEPTH; i++) begin
      expect_valid[i] = 1'b0;
    end
    known[0]   = 1'b0;
    known[1]   = 1'b0;
    errors     = 0;
    checked    = 0;
    loads      = 0;
    bubbles    = 0;
    departures = 0;
    wraps      = 0;
    rst        = 1'b1;
    in_valid   = 1'b0;
    in_load    = 1'b0;
    in_init    = '0;
    in_gamma   = '0;
    in_k5      = 1'b0;
    in_side    = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; checked < VECTORS; cycle++) begin
      @(negedge clk);

      check_slot = cycle % DEPTH;
      for (int d = 0; d < 2; d++) begin
        if (out_valid[d] !== expect_valid[check_slot]) begin
          $error("cycle %0d dir %0d: out_valid %b, expected %b", cycle, d,
                 out_valid[d], expect_valid[check_slot]);
          errors++;
        end else if (out_valid[d]) begin
          if (out_cur[d] !== expect_cur[d][check_slot]
              || out_next[d] !== expect_next[d][check_slot]
              || out_side[d] !== expect_side[check_slot]) begin
            $error("cycle %0d dir %0d: cur %h next %h, expected %h %h", cycle, d,
                   out_cur[d], out_next[d], expect_cur[d][check_slot], expect_next[d][check_slot]);
            errors++;
          end
        end
      end
      if (out_valid[0]) begin
        checked++;
      end

      // A reset drops the steps in flight, and both streams load again
      rst = (cycle >= 2000 && cycle < 2003);
      if (cycle == 2000) begin
        for (int i = 0; i < DEPTH; i++) begin
          expect_valid[i] = 1'b0;
        end
        known[0] = 1'b0;
        known[1] = 1'b0;
      end

      slot     = cycle % 2;
      in_valid = ($urandom_range(9) < 8) && !rst;
      in_load  = ($urandom_range(15) == 0) || !known[slot];
      in_init  = pick_init();
      in_gamma = pick_gamma();
      in_k5    = 1'($urandom_range(1));
      in_side  = SIDE'($urandom);

      check_slot = (cycle + LAT_ACS) % DEPTH;
      expect_valid[check_slot] = in_valid;
      expect_side[check_slot]  = in_side;
      if (in_valid) begin
        if (in_load) begin
          loads++;
          known[slot] = 1'b1;
          for (int d = 0; d < 2; d++) begin
            for (int s = 0; s < 16; s++) begin
              reference[d][slot][s] = int'(in_init[10*s +: 10]);
              exact[d][slot][s]     = int'(in_init[9:0]) + signed10(int'(in_init[10*s +: 10]) - int'(in_init[9:0]));
            end
          end
        end
        for (int d = 0; d < 2; d++) begin
          for (int s = 0; s < 16; s++) begin
            expect_cur[d][check_slot][10*s +: 10] = 10'(reference[d][slot][s]);
          end
          step(d, slot, in_gamma, in_k5 ? 5 : 4);
          for (int s = 0; s < 16; s++) begin
            expect_next[d][check_slot][10*s +: 10] = 10'(reference[d][slot][s]);
          end
        end
      end else begin
        bubbles++;
      end
    end

    $display("recursion: %0d steps in each direction, %0d loads, %0d bubbles, %0d wrapped candidates", checked, loads, bubbles, wraps);
    $display("recursion: %0d array steps where the modulo order missed the true maximum", departures);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
