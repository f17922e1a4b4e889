// ====================================================================
// cpmd_reduction_tb.sv  Unit testbench of the reduction
// ====================================================================

module cpmd_reduction_tb;

  import cpmd_pkg::*;

  localparam int SIDE    = 6;
  localparam int VECTORS = 4000;
  localparam int DEPTH   = 8;

  logic            clk = 1'b0;
  logic            rst;
  logic            in_valid;
  logic [159:0]    in_alpha;
  logic [511:0]    in_gamma;
  logic [159:0]    in_beta;
  logic            in_k5;
  logic [SIDE-1:0] in_side;
  logic            out_valid;
  logic [12:0]     out_app_hi;
  logic [12:0]     out_app_lo;
  logic [3:0]      out_state;
  logic [1:0]      out_sym;
  logic [SIDE-1:0] out_side;

  always #5 clk = ~clk;

  cpmd_reduction #(
    .SIDE (SIDE)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_alpha   (in_alpha),
    .in_gamma   (in_gamma),
    .in_beta    (in_beta),
    .in_k5      (in_k5),
    .in_side    (in_side),
    .out_valid  (out_valid),
    .out_app_hi (out_app_hi),
    .out_app_lo (out_app_lo),
    .out_state  (out_state),
    .out_sym    (out_sym),
    .out_side   (out_side)
  );

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [12:0] app_hi;
    logic [12:0] app_lo;
    logic [3:0]  state;
    logic [1:0]  sym;
  } result_t;

  int symbol_ties;
  int state_ties;

  function automatic int signed10(int x);
    return ((x & 1023) >= 512) ? (x & 1023) - 1024 : (x & 1023);
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic result_t reduce(logic [159:0] alpha, logic [511:0] gamma,
                                     logic [159:0] beta, int k);
    int      sum  [16][4];
    int      best [4];
    int      sym;
    int      state;
    int      count;
    result_t result;
    for (int s = 0; s < 16; s++) begin
      for (int u = 0; u < 4; u++) begin
        int t;
        t = (s + k*u) & 15;
        sum[s][u] = signed10(int'(alpha[10*s +: 10]) - int'(alpha[9:0]))
                  + int'(gamma[8*(4*s+u) +: 8])
                  + signed10(int'(beta[10*t +: 10]) - int'(beta[9:0]));
      end
    end
    for (int u = 0; u < 4; u++) begin
      best[u] = sum[0][u];
      for (int s = 1; s < 16; s++) begin
        best[u] = max2(best[u], sum[s][u]);
      end
    end
    sym = 0;
    for (int u = 1; u < 4; u++) begin
      if (best[u] > best[sym]) begin
        sym = u;
      end
    end
    count = 0;
    for (int u = 0; u < 4; u++) begin
      count += (best[u] == best[sym]) ? 1 : 0;
    end
    symbol_ties += (count > 1) ? 1 : 0;
    state = -1;
    count = 0;
    for (int s = 0; s < 16; s++) begin
      if (sum[s][sym] == best[sym]) begin
        count++;
        if (state < 0) begin
          state = s;
        end
      end
    end
    state_ties += (count > 1) ? 1 : 0;
    result.app_hi = 13'(max2(best[2], best[3]) - max2(best[0], best[1]));
    result.app_lo = 13'(max2(best[1], best[3]) - max2(best[0], best[2]));
    result.state  = 4'(state);
    result.sym    = 2'(sym);
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Narrow draws make ties between states and symbols frequent.

  function automatic logic [159:0] pick_metric(int kind);
    logic [159:0] metric;
    int           base;
    base = $urandom_range(1023);
    for (int s = 0; s < 16; s++) begin
      case (kind)
        0:       metric[10*s +: 10] = 10'($urandom);
        1:       metric[10*s +: 10] = 10'((base - $urandom_range(255)) & 1023);
        2:       metric[10*s +: 10] = 10'((base + $urandom_range(2)) & 1023);
        default: metric[10*s +: 10] = 10'((base + (($urandom_range(1) == 0) ? 511 : -512)) & 1023);
      endcase
    end
    metric[9:0] = 10'(base);
    return metric;
  endfunction

  function automatic logic [511:0] pick_gamma(int kind);
    logic [511:0] gamma;
    for (int b = 0; b < 64; b++) begin
      case (kind)
        0, 1:    gamma[8*b +: 8] = 8'($urandom);
        2:       gamma[8*b +: 8] = 8'($urandom_range(1));
        default: gamma[8*b +: 8] = ($urandom_range(1) == 0) ? 8'd0 : 8'd255;
      endcase
    end
    return gamma;
  endfunction

  // ------------------------------------------------------------------
  // Run and check
  // ------------------------------------------------------------------

  logic            expect_valid  [DEPTH];
  result_t         expect_result [DEPTH];
  logic [SIDE-1:0] expect_side   [DEPTH];
  int              errors;
  int              checked;

  initial begin
    int      seed;
    int      slot;
    int      kind;
    result_t seen;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < DEPTH; i++) begin
      expect_valid[i] = 1'b0;
    end
    errors      = 0;
    checked     = 0;
    symbol_ties = 0;
    state_ties  = 0;
    rst         = 1'b1;
    in_valid    = 1'b0;
    in_alpha    = '0;
    in_gamma    = '0;
    in_beta     = '0;
    in_k5       = 1'b0;
    in_side     = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; checked < VECTORS; cycle++) begin
      @(negedge clk);

      slot = cycle % DEPTH;
      seen = {out_app_hi, out_app_lo, out_state, out_sym};
      if (out_valid !== expect_valid[slot]) begin
        $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[slot]);
        errors++;
      end else if (out_valid) begin
        checked++;
        if (seen !== expect_result[slot] || out_side !== expect_side[slot]) begin
          $error("cycle %0d: hi %0d lo %0d s %0d u %0d, expected hi %0d lo %0d s %0d u %0d", cycle,
                 $signed(out_app_hi), $signed(out_app_lo), out_state, out_sym,
                 $signed(expect_result[slot].app_hi), $signed(expect_result[slot].app_lo),
                 expect_result[slot].state, expect_result[slot].sym);
          errors++;
        end
      end

      rst = (cycle >= 2000 && cycle < 2004);
      if (cycle == 2000) begin
        for (int i = 0; i < DEPTH; i++) begin
          expect_valid[i] = 1'b0;
        end
      end

      kind     = $urandom_range(3);
      in_valid = ($urandom_range(9) < 8);
      in_alpha = pick_metric(kind);
      in_beta  = pick_metric(kind);
      in_gamma = pick_gamma(kind);
      in_k5    = 1'($urandom_range(1));
      in_side  = SIDE'($urandom);

      slot = (cycle + LAT_REDUCTION) % DEPTH;
      expect_valid[slot]  = in_valid && !rst;
      expect_result[slot] = reduce(in_alpha, in_gamma, in_beta, in_k5 ? 5 : 4);
      expect_side[slot]   = in_side;
    end

    $display("reduction: %0d steps, %0d symbol ties, %0d state ties", checked, symbol_ties, state_ties);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
