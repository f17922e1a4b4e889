// ====================================================================
// cpmd_branch_metric.sv  Branch metrics of one trellis step
// ====================================================================

module cpmd_branch_metric
  import cpmd_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic [31:0]     in_d0,
  input  logic [31:0]     in_d1,
  input  logic [7:0]      in_scale,
  input  logic [7:0]      in_la_hi,
  input  logic [7:0]      in_la_lo,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [511:0]    out_gamma,
  output logic [SIDE-1:0] out_side
);

  // ------------------------------------------------------------------
  // Valid and sideband
  // ------------------------------------------------------------------

  logic [LAT_BRANCH-1:0] valid_pipe;
  logic [SIDE-1:0]       side_pipe [LAT_BRANCH];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAT_BRANCH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int i = 1; i < LAT_BRANCH; i++) begin
      side_pipe[i] <= side_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LAT_BRANCH-1];
  assign out_side  = side_pipe[LAT_BRANCH-1];

  // ------------------------------------------------------------------
  // Stage 1: combined samples, scaling and a-priori offsets
  // ------------------------------------------------------------------

  // Component c is S0.i, S0.q, S1.i, S1.q for c = 0 to 3, which is
  // the order of the components in a sample word. The rounded product
  // is registered before saturation, which stage 2 has time for.

  logic signed [8:0]  combined [4];
  logic signed [17:0] product  [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      combined[c] = $signed(in_d0[8*c +: 8]) + $signed(in_d1[8*c +: 8]);
      product[c]  = $signed({1'b0, in_scale}) * combined[c] + 18'sd128;
    end
  end

  logic signed [9:0] rounded_1 [4];
  logic signed [9:0] offset_1  [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      rounded_1[c] <= product[c][17:8];
    end
    offset_1[0] <= 10'sd128;
    offset_1[1] <= 10'sd128 + 10'($signed(in_la_lo));
    offset_1[2] <= 10'sd128 + 10'($signed(in_la_hi));
    offset_1[3] <= 10'sd128 + 10'($signed(in_la_hi)) + 10'($signed(in_la_lo));
  end

  // ------------------------------------------------------------------
  // Stage 2: saturation and symbol hypotheses
  // ------------------------------------------------------------------

  // Hypothesis u is Y = S0 + (2u - 3) S1, kept by component (0 for i,
  // 1 for q) with 3Y beside it. The projections need 64, 59, 45 and 24
  // times Y, which are 64Y, 64Y - 4Y - Y, 16(3Y) - 3Y and 8(3Y).

  function automatic logic signed [7:0] sat8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      sat8 = 8'sd127;
    end else if (value < -10'sd128) begin
      sat8 = -8'sd128;
    end else begin
      sat8 = value[7:0];
    end
  endfunction

  logic signed [7:0]  scaled [4];
  logic signed [10:0] hyp    [2][4];
  logic signed [12:0] triple [2][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled[c] = sat8(rounded_1[c]);
    end
    for (int c = 0; c < 2; c++) begin
      for (int u = 0; u < 4; u++) begin
        case (u)
          0:       hyp[c][u] = 11'(scaled[c]) - 11'(scaled[c+2]) - (11'(scaled[c+2]) <<< 1);
          1:       hyp[c][u] = 11'(scaled[c]) - 11'(scaled[c+2]);
          2:       hyp[c][u] = 11'(scaled[c]) + 11'(scaled[c+2]);
          default: hyp[c][u] = 11'(scaled[c]) + 11'(scaled[c+2]) + (11'(scaled[c+2]) <<< 1);
        endcase
        case (u)
          0:       triple[c][u] = 13'(scaled[c]) + (13'(scaled[c]) <<< 1)
                                - 13'(scaled[c+2]) - (13'(scaled[c+2]) <<< 3);
          1:       triple[c][u] = 13'(scaled[c]) + (13'(scaled[c]) <<< 1)
                                - 13'(scaled[c+2]) - (13'(scaled[c+2]) <<< 1);
          2:       triple[c][u] = 13'(scaled[c]) + (13'(scaled[c]) <<< 1)
                                + 13'(scaled[c+2]) + (13'(scaled[c+2]) <<< 1);
          default: triple[c][u] = 13'(scaled[c]) + (13'(scaled[c]) <<< 1)
                                + 13'(scaled[c+2]) + (13'(scaled[c+2]) <<< 3);
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Hypothesis register
  // ------------------------------------------------------------------

  // The hypotheses are registered when the package gives the branch
  // metrics three cycles. At two cycles the last stage follows them
  // directly, which does not meet the clock at the slow corner.

  logic signed [10:0] hyp_2    [2][4];
  logic signed [12:0] triple_2 [2][4];
  logic signed [9:0]  offset_2 [4];

  if (LAT_BRANCH > 2) begin : g_hypothesis_stage
    always_ff @(posedge clk) begin
      hyp_2    <= hyp;
      triple_2 <= triple;
      offset_2 <= offset_1;
    end
  end else begin : g_hypothesis_direct
    assign hyp_2    = hyp;
    assign triple_2 = triple;
    assign offset_2 = offset_1;
  end

  // ------------------------------------------------------------------
  // Last stage: projections, a-priori offsets and clamping
  // ------------------------------------------------------------------

  // D(s) = CS16[s] Y.i + SN16[s] Y.q for s = 0 to 7, and D(s+8) = -D(s).
  // The offset and the rounding half enter as 64 (128 + T) + 32, so
  // that one sum of at most five rows gives 128 + T + rnd(D, 6) in
  // bits 18 to 6.

  function automatic logic signed [18:0] projection(input int s,
                                                    input logic signed [10:0] yi,
                                                    input logic signed [10:0] yq,
                                                    input logic signed [12:0] ti,
                                                    input logic signed [12:0] tq);
    logic signed [18:0] i;
    logic signed [18:0] q;
    logic signed [18:0] i3;
    logic signed [18:0] q3;
    i  = 19'(yi);
    q  = 19'(yq);
    i3 = 19'(ti);
    q3 = 19'(tq);
    case (s)
      0:       projection = i <<< 6;
      1:       projection = (i <<< 6) - (i <<< 2) - i + (q3 <<< 3);
      2:       projection = (i3 <<< 4) - i3 + (q3 <<< 4) - q3;
      3:       projection = (i3 <<< 3) + (q <<< 6) - (q <<< 2) - q;
      4:       projection = q <<< 6;
      5:       projection = (q <<< 6) - (q <<< 2) - q - (i3 <<< 3);
      6:       projection = (q3 <<< 4) - q3 - (i3 <<< 4) + i3;
      default: projection = (q3 <<< 3) - (i <<< 6) + (i <<< 2) + i;
    endcase
  endfunction

  function automatic logic [7:0] clamp8(input logic signed [12:0] level);
    if (level < 13'sd0) begin
      clamp8 = 8'd0;
    end else if (level > 13'sd255) begin
      clamp8 = 8'd255;
    end else begin
      clamp8 = level[7:0];
    end
  endfunction

  logic signed [18:0] base       [4];
  logic signed [18:0] metric_pos [8][4];
  logic signed [18:0] metric_neg [8][4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      base[u] = {{3{offset_2[u][9]}}, offset_2[u], 6'd32};
    end
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 4; u++) begin
        metric_pos[s][u] = base[u] + projection(s, hyp_2[0][u], hyp_2[1][u], triple_2[0][u], triple_2[1][u]);
        metric_neg[s][u] = base[u] - projection(s, hyp_2[0][u], hyp_2[1][u], triple_2[0][u], triple_2[1][u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 4; u++) begin
        out_gamma[8*(4*s+u) +: 8]     <= clamp8(metric_pos[s][u][18:6]);
        out_gamma[8*(4*(s+8)+u) +: 8] <= clamp8(metric_neg[s][u][18:6]);
      end
    end
  end

endmodule
