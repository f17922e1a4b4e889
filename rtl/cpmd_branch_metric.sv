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
  logic signed [9:0] offset_1  [1:3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      rounded_1[c] <= product[c][17:8];
    end
    offset_1[1] <= 10'sd128 + 10'($signed(in_la_lo));
    offset_1[2] <= 10'sd128 + 10'($signed(in_la_hi));
    offset_1[3] <= 10'sd128 + 10'($signed(in_la_hi)) + 10'($signed(in_la_lo));
  end

  // ------------------------------------------------------------------
  // Stage 2: saturation and projections of S0 and S1
  // ------------------------------------------------------------------

  // The projection of hypothesis u is D0(s) + (2u - 3) D1(s), with
  // D(s) = CS16[s] i + SN16[s] q, so the two scaled pairs are projected
  // here apart and combined in stage 3. D1 is also kept at three times
  // its value, so that stage 3 adds three rows for every hypothesis.
  // States 0 and 4 need 64 i and 64 q, which stage 3 takes from the
  // registered pairs by wiring, to avoid flops with constant inputs.

  function automatic logic signed [7:0] sat8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      sat8 = 8'sd127;
    end else if (value < -10'sd128) begin
      sat8 = -8'sd128;
    end else begin
      sat8 = value[7:0];
    end
  endfunction

  // CS16[s] i + SN16[s] q for s = 1, 2, 3, 5, 6, 7
  function automatic logic signed [14:0] rotate(input int s,
                                                input logic signed [7:0] i_in,
                                                input logic signed [7:0] q_in);
    logic signed [14:0] i;
    logic signed [14:0] q;
    i = 15'(i_in);
    q = 15'(q_in);
    case (s)
      1:       rotate = (i <<< 6) - (i <<< 2) - i + (q <<< 4) + (q <<< 3);
      2:       rotate = (i <<< 5) + (i <<< 3) + (i <<< 2) + i + (q <<< 5) + (q <<< 3) + (q <<< 2) + q;
      3:       rotate = (i <<< 4) + (i <<< 3) + (q <<< 6) - (q <<< 2) - q;
      5:       rotate = (q <<< 6) - (q <<< 2) - q - (i <<< 4) - (i <<< 3);
      6:       rotate = (q <<< 5) + (q <<< 3) + (q <<< 2) + q - (i <<< 5) - (i <<< 3) - (i <<< 2) - i;
      default: rotate = (q <<< 4) + (q <<< 3) - (i <<< 6) + (i <<< 2) + i;
    endcase
  endfunction

  // Three times the same, with 177 = 128 + 64 - 16 + 1, 72 = 64 + 8
  // and 135 = 128 + 8 - 1
  function automatic logic signed [16:0] rotate3(input int s,
                                                 input logic signed [7:0] i_in,
                                                 input logic signed [7:0] q_in);
    logic signed [16:0] i;
    logic signed [16:0] q;
    i = 17'(i_in);
    q = 17'(q_in);
    case (s)
      1:       rotate3 = (i <<< 7) + (i <<< 6) - (i <<< 4) + i + (q <<< 6) + (q <<< 3);
      2:       rotate3 = (i <<< 7) + (i <<< 3) - i + (q <<< 7) + (q <<< 3) - q;
      3:       rotate3 = (i <<< 6) + (i <<< 3) + (q <<< 7) + (q <<< 6) - (q <<< 4) + q;
      5:       rotate3 = (q <<< 7) + (q <<< 6) - (q <<< 4) + q - (i <<< 6) - (i <<< 3);
      6:       rotate3 = (q <<< 7) + (q <<< 3) - q - (i <<< 7) - (i <<< 3) + i;
      default: rotate3 = (q <<< 6) + (q <<< 3) - (i <<< 7) - (i <<< 6) + (i <<< 4) - i;
    endcase
  endfunction

  logic signed [7:0] scaled [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled[c] = sat8(rounded_1[c]);
    end
  end

  logic signed [7:0]  pair_2     [4];
  logic signed [9:0]  pair3_2    [2];
  logic signed [14:0] rotated_2  [2][8];
  logic signed [16:0] rotated3_2 [8];
  logic signed [9:0]  offset_2   [1:3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      pair_2[c] <= scaled[c];
    end
    for (int c = 0; c < 2; c++) begin
      pair3_2[c] <= 10'(scaled[c+2]) + (10'(scaled[c+2]) <<< 1);
    end
    for (int s = 0; s < 8; s++) begin
      if (s % 4 != 0) begin
        rotated_2[0][s] <= rotate(s, scaled[0], scaled[1]);
        rotated_2[1][s] <= rotate(s, scaled[2], scaled[3]);
        rotated3_2[s]   <= rotate3(s, scaled[2], scaled[3]);
      end
    end
    offset_2 <= offset_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: hypotheses, a-priori offsets and clamping
  // ------------------------------------------------------------------

  // The offset and the rounding half enter as 64 (128 + T) + 32, so
  // that one sum of three rows gives 128 + T + rnd(D, 6) in bits 17
  // to 6. D(s+8) = -D(s) gives the other half of the states. T(0) is
  // zero, so hypothesis 0 takes a constant offset.

  function automatic logic [7:0] clamp8(input logic signed [11:0] level);
    if (level < 12'sd0) begin
      clamp8 = 8'd0;
    end else if (level > 12'sd255) begin
      clamp8 = 8'd255;
    end else begin
      clamp8 = level[7:0];
    end
  endfunction

  logic signed [17:0] base        [4];
  logic signed [17:0] projection  [2][8];
  logic signed [17:0] projection3 [8];
  logic signed [17:0] sum_pos [8][4];
  logic signed [17:0] sum_neg [8][4];

  always_comb begin
    base[0] = 18'sd8224;
    for (int u = 1; u < 4; u++) begin
      base[u] = {{2{offset_2[u][9]}}, offset_2[u], 6'd32};
    end

    // D0, D1 and 3 D1 by state
    for (int s = 0; s < 8; s++) begin
      case (s)
        0: begin
          projection[0][s] = {{4{pair_2[0][7]}}, pair_2[0], 6'd0};
          projection[1][s] = {{4{pair_2[2][7]}}, pair_2[2], 6'd0};
          projection3[s]   = {{2{pair3_2[0][9]}}, pair3_2[0], 6'd0};
        end
        4: begin
          projection[0][s] = {{4{pair_2[1][7]}}, pair_2[1], 6'd0};
          projection[1][s] = {{4{pair_2[3][7]}}, pair_2[3], 6'd0};
          projection3[s]   = {{2{pair3_2[1][9]}}, pair3_2[1], 6'd0};
        end
        default: begin
          projection[0][s] = 18'(rotated_2[0][s]);
          projection[1][s] = 18'(rotated_2[1][s]);
          projection3[s]   = 18'(rotated3_2[s]);
        end
      endcase
    end

    // Each sum is written whole, so that it gets one carry network
    for (int s = 0; s < 8; s++) begin
      sum_pos[s][0] = base[0] + projection[0][s] - projection3[s];
      sum_pos[s][1] = base[1] + projection[0][s] - projection[1][s];
      sum_pos[s][2] = base[2] + projection[0][s] + projection[1][s];
      sum_pos[s][3] = base[3] + projection[0][s] + projection3[s];
      sum_neg[s][0] = base[0] - projection[0][s] + projection3[s];
      sum_neg[s][1] = base[1] - projection[0][s] + projection[1][s];
      sum_neg[s][2] = base[2] - projection[0][s] - projection[1][s];
      sum_neg[s][3] = base[3] - projection[0][s] - projection3[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 4; u++) begin
        out_gamma[8*(4*s+u) +: 8]     <= clamp8(sum_pos[s][u][17:6]);
        out_gamma[8*(4*(s+8)+u) +: 8] <= clamp8(sum_neg[s][u][17:6]);
      end
    end
  end

endmodule
