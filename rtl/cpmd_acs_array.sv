// ====================================================================
// cpmd_acs_array.sv  Sixteen-state add-compare-select recursion
// ====================================================================

module cpmd_acs_array
  import cpmd_pkg::*;
#(
  parameter bit FORWARD = 1,
  parameter int SIDE    = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic            in_load,
  input  logic [159:0]    in_init,
  input  logic [511:0]    in_gamma,
  input  logic            in_k5,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [159:0]    out_cur,
  output logic [159:0]    out_next,
  output logic [SIDE-1:0] out_side
);

  // The loop holds two register stages, so the metric register
  // alternates between the two streams and each stream's step finds
  // its own result there two cycles later.

  // ------------------------------------------------------------------
  // Valid and sideband
  // ------------------------------------------------------------------

  logic            valid_1;
  logic            valid_2;
  logic [SIDE-1:0] side_1;
  logic [SIDE-1:0] side_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    side_1 <= in_side;
    side_2 <= side_1;
  end

  assign out_valid = valid_2;
  assign out_side  = side_2;

  // ------------------------------------------------------------------
  // Modulo order
  // ------------------------------------------------------------------

  function automatic logic [9:0] max_mod(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] diff;
    diff = a - b;
    max_mod = (diff < 10'd512) ? a : b;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: start metric, branch sums, first compare-select
  // ------------------------------------------------------------------

  logic [9:0] metric       [STATES];
  logic [9:0] start        [STATES];
  logic [7:0] gamma        [STATES][4];
  logic [9:0] branch_start [STATES][4];
  logic [7:0] branch_gamma [STATES][4];
  logic [9:0] candidate    [STATES][4];
  logic [9:0] gamma_diff   [STATES][2];
  logic [9:0] order_diff   [STATES][2];
  logic [9:0] best_pair    [STATES][2];
  logic       load_step;

  assign load_step = in_valid & in_load;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      start[s] = load_step ? in_init[10*s +: 10] : metric[s];
      for (int u = 0; u < 4; u++) begin
        gamma[s][u] = in_gamma[8*(4*s+u) +: 8];
      end
    end
  end

  // Forward: state t is reached from s = t - k*u on branch (s, u).
  // Backward: state s is reached from t = s + k*u on branch (s, u).

  function automatic logic [3:0] source_state(input int t, input int u, input logic k5);
    int k;
    k = k5 ? 5 : 4;
    source_state = FORWARD ? 4'(t - k*u) : 4'(t + k*u);
  endfunction

  // Each pair is ordered by the start difference plus the branch
  // difference. The branch difference does not wait for the metric,
  // so the loop sees one carry chain in place of an add and a compare.

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int u = 0; u < 4; u++) begin
        branch_start[t][u] = start[source_state(t, u, in_k5)];
        branch_gamma[t][u] = FORWARD ? gamma[source_state(t, u, in_k5)][u] : gamma[t][u];
        candidate[t][u]    = branch_start[t][u] + 10'(branch_gamma[t][u]);
      end
      for (int p = 0; p < 2; p++) begin
        gamma_diff[t][p] = 10'(branch_gamma[t][2*p]) - 10'(branch_gamma[t][2*p+1]);
        order_diff[t][p] = branch_start[t][2*p] - branch_start[t][2*p+1] + gamma_diff[t][p];
        best_pair[t][p]  = (order_diff[t][p] < 10'd512) ? candidate[t][2*p] : candidate[t][2*p+1];
      end
    end
  end

  logic [9:0] best_1  [STATES][2];
  logic [9:0] start_1 [STATES];

  always_ff @(posedge clk) begin
    best_1  <= best_pair;
    start_1 <= start;
  end

  // ------------------------------------------------------------------
  // Stage 2: last compare-select
  // ------------------------------------------------------------------

  // A bubble passes its slot's metric through unchanged.

  logic [9:0] start_2 [STATES];

  always_ff @(posedge clk) begin
    for (int t = 0; t < STATES; t++) begin
      metric[t]  <= valid_1 ? max_mod(best_1[t][0], best_1[t][1]) : start_1[t];
      start_2[t] <= start_1[t];
    end
  end

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      out_cur[10*s +: 10]  = start_2[s];
      out_next[10*s +: 10] = metric[s];
    end
  end

endmodule
