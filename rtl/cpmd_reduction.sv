// ====================================================================
// cpmd_reduction.sv  Branch sums, APP LLRs and soft symbol
// ====================================================================

module cpmd_reduction
  import cpmd_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic [159:0]    in_alpha,
  input  logic [511:0]    in_gamma,
  input  logic [159:0]    in_beta,
  input  logic            in_k5,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [12:0]     out_app_hi,
  output logic [12:0]     out_app_lo,
  output logic [3:0]      out_state,
  output logic [1:0]      out_sym,
  output logic [SIDE-1:0] out_side
);

  // ------------------------------------------------------------------
  // Valid and sideband
  // ------------------------------------------------------------------

  logic [LAT_REDUCTION-1:0] valid_pipe;
  logic [SIDE-1:0]          side_pipe [LAT_REDUCTION];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAT_REDUCTION-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int i = 1; i < LAT_REDUCTION; i++) begin
      side_pipe[i] <= side_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LAT_REDUCTION-1];
  assign out_side  = side_pipe[LAT_REDUCTION-1];

  // ------------------------------------------------------------------
  // Stage 1: metrics relative to state 0
  // ------------------------------------------------------------------

  // Stage 1 holds only the two subtractions, because beta comes
  // through the start vector selection in front of this unit.

  logic signed [9:0] alpha_rel [STATES];
  logic signed [9:0] beta_rel  [STATES];
  logic        [7:0] gamma     [STATES][4];

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      alpha_rel[s] = in_alpha[10*s +: 10] - in_alpha[9:0];
      beta_rel[s]  = in_beta[10*s +: 10] - in_beta[9:0];
      for (int u = 0; u < 4; u++) begin
        gamma[s][u] = in_gamma[8*(4*s+u) +: 8];
      end
    end
  end

  logic signed [9:0] alpha_1 [STATES];
  logic signed [9:0] beta_1  [STATES];
  logic        [7:0] gamma_1 [STATES][4];
  logic              k5_1;

  always_ff @(posedge clk) begin
    alpha_1 <= alpha_rel;
    beta_1  <= beta_rel;
    gamma_1 <= gamma;
    k5_1    <= in_k5;
  end

  // ------------------------------------------------------------------
  // Stage 2: branch sums and maxima of pairs of states
  // ------------------------------------------------------------------

  // Every compare keeps the lower index on a tie, so each tree returns
  // the lowest state that reaches the maximum.

  logic signed [11:0] sum        [4][STATES];
  logic signed [11:0] pair_sum   [4][8];
  logic               pair_state [4][8];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int s = 0; s < STATES; s++) begin
        sum[u][s] = 12'(alpha_1[s])
                  + $signed({4'd0, gamma_1[s][u]})
                  + 12'(k5_1 ? beta_1[(s + 5*u) % 16] : beta_1[(s + 4*u) % 16]);
      end
      for (int p = 0; p < 8; p++) begin
        pair_state[u][p] = sum[u][2*p+1] > sum[u][2*p];
        pair_sum[u][p]   = pair_state[u][p] ? sum[u][2*p+1] : sum[u][2*p];
      end
    end
  end

  logic signed [11:0] pair_sum_2   [4][8];
  logic               pair_state_2 [4][8];

  always_ff @(posedge clk) begin
    pair_sum_2   <= pair_sum;
    pair_state_2 <= pair_state;
  end

  // ------------------------------------------------------------------
  // Stage 3: maxima of groups of eight states
  // ------------------------------------------------------------------

  logic signed [11:0] quad_sum    [4][4];
  logic        [1:0]  quad_state  [4][4];
  logic signed [11:0] half_sum    [4][2];
  logic        [2:0]  half_state  [4][2];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int q = 0; q < 4; q++) begin
        if (pair_sum_2[u][2*q+1] > pair_sum_2[u][2*q]) begin
          quad_sum[u][q]   = pair_sum_2[u][2*q+1];
          quad_state[u][q] = {1'b1, pair_state_2[u][2*q+1]};
        end else begin
          quad_sum[u][q]   = pair_sum_2[u][2*q];
          quad_state[u][q] = {1'b0, pair_state_2[u][2*q]};
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (quad_sum[u][2*h+1] > quad_sum[u][2*h]) begin
          half_sum[u][h]   = quad_sum[u][2*h+1];
          half_state[u][h] = {1'b1, quad_state[u][2*h+1]};
        end else begin
          half_sum[u][h]   = quad_sum[u][2*h];
          half_state[u][h] = {1'b0, quad_state[u][2*h]};
        end
      end
    end
  end

  logic signed [11:0] half_sum_3   [4][2];
  logic        [2:0]  half_state_3 [4][2];

  always_ff @(posedge clk) begin
    half_sum_3   <= half_sum;
    half_state_3 <= half_state;
  end

  // ------------------------------------------------------------------
  // Stage 4: maximum over all states, then maxima by bit value
  // ------------------------------------------------------------------

  logic signed [11:0] best_sum   [4];
  logic        [3:0]  best_state [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (half_sum_3[u][1] > half_sum_3[u][0]) begin
        best_sum[u]   = half_sum_3[u][1];
        best_state[u] = {1'b1, half_state_3[u][1]};
      end else begin
        best_sum[u]   = half_sum_3[u][0];
        best_state[u] = {1'b0, half_state_3[u][0]};
      end
    end
  end

  logic signed [11:0] max_01_4;
  logic signed [11:0] max_23_4;
  logic signed [11:0] max_13_4;
  logic signed [11:0] max_02_4;
  logic               sym_01_4;
  logic               sym_23_4;
  logic        [3:0]  state_01_4;
  logic        [3:0]  state_23_4;

  always_ff @(posedge clk) begin
    sym_01_4   <= best_sum[1] > best_sum[0];
    sym_23_4   <= best_sum[3] > best_sum[2];
    max_01_4   <= (best_sum[1] > best_sum[0]) ? best_sum[1] : best_sum[0];
    max_23_4   <= (best_sum[3] > best_sum[2]) ? best_sum[3] : best_sum[2];
    max_13_4   <= (best_sum[3] > best_sum[1]) ? best_sum[3] : best_sum[1];
    max_02_4   <= (best_sum[2] > best_sum[0]) ? best_sum[2] : best_sum[0];
    state_01_4 <= (best_sum[1] > best_sum[0]) ? best_state[1] : best_state[0];
    state_23_4 <= (best_sum[3] > best_sum[2]) ? best_state[3] : best_state[2];
  end

  // ------------------------------------------------------------------
  // Stage 5: APP LLRs and soft symbol
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_app_hi <= 13'(max_23_4) - 13'(max_01_4);
    out_app_lo <= 13'(max_13_4) - 13'(max_02_4);
    if (max_23_4 > max_01_4) begin
      out_sym   <= {1'b1, sym_23_4};
      out_state <= state_23_4;
    end else begin
      out_sym   <= {1'b0, sym_01_4};
      out_state <= state_01_4;
    end
  end

endmodule
