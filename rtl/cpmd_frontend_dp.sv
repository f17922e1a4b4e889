// ====================================================================
// cpmd_frontend_dp.sv  Symbol interpolation and derotation
// ====================================================================

module cpmd_frontend_dp
  import cpmd_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic [31:0]     in_w0,
  input  logic [31:0]     in_w1,
  input  logic [31:0]     in_w2,
  input  logic [7:0]      in_mu,
  input  logic [9:0]      in_phi,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [31:0]     out_d0,
  output logic [31:0]     out_d1,
  output logic [SIDE-1:0] out_side
);

  // Lane 4j+c is component c of sample 2n+j. Pairs (x, y) are lanes
  // (0, 1) and (2, 3) of each sample.

  localparam int LANES = 8;

  // ------------------------------------------------------------------
  // Valid and sideband
  // ------------------------------------------------------------------

  logic [LAT_FRONTEND-1:0] valid_pipe;
  logic [SIDE-1:0]         side_pipe [LAT_FRONTEND];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAT_FRONTEND-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int i = 1; i < LAT_FRONTEND; i++) begin
      side_pipe[i] <= side_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LAT_FRONTEND-1];
  assign out_side  = side_pipe[LAT_FRONTEND-1];

  // ------------------------------------------------------------------
  // Stage 1: sample differences and phase index
  // ------------------------------------------------------------------

  logic [63:0] early;
  logic [63:0] late;

  assign early = {in_w1, in_w0};
  assign late  = {in_w2, in_w1};

  logic signed [7:0] base_1 [LANES];
  logic signed [8:0] diff_1 [LANES];
  logic        [7:0] mu_1;
  logic        [5:0] phase_1;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      base_1[lane] <= early[8*lane +: 8];
      diff_1[lane] <= $signed({late[8*lane+7], late[8*lane +: 8]})
                    - $signed({early[8*lane+7], early[8*lane +: 8]});
    end
    mu_1    <= in_mu;
    phase_1 <= in_phi[9:4] + 6'(in_phi[3]);
  end

  // ------------------------------------------------------------------
  // Stage 2: timing offset products
  // ------------------------------------------------------------------

  logic signed [7:0]  base_2 [LANES];
  logic signed [16:0] step_2 [LANES];
  logic        [5:0]  phase_2;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      base_2[lane] <= base_1[lane];
      step_2[lane] <= $signed({1'b0, mu_1}) * diff_1[lane];
    end
    phase_2 <= phase_1;
  end

  // ------------------------------------------------------------------
  // Stage 3: interpolated samples and rotation coefficients
  // ------------------------------------------------------------------

  // The rounded step lies strictly between the two samples, so the
  // sum fits in 8 bits without saturation.

  logic signed [16:0] step_round [LANES];
  logic signed [7:0]  interp_3   [LANES];
  logic signed [7:0]  cos_3;
  logic signed [7:0]  sin_3;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      step_round[lane] = (step_2[lane] + 17'sd128) >>> 8;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      interp_3[lane] <= base_2[lane] + step_round[lane][7:0];
    end
    cos_3 <= cos64(phase_2);
    sin_3 <= sin64(phase_2);
  end

  // ------------------------------------------------------------------
  // Stage 4: rotation products
  // ------------------------------------------------------------------

  logic signed [15:0] by_cos_4 [LANES];
  logic signed [15:0] by_sin_4 [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      by_cos_4[lane] <= interp_3[lane] * cos_3;
      by_sin_4[lane] <= interp_3[lane] * sin_3;
    end
  end

  // ------------------------------------------------------------------
  // Stage 5: rotated sums, rounding and saturation
  // ------------------------------------------------------------------

  function automatic logic [7:0] round_sat(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    rounded = (value + 17'sd64) >>> 7;
    if (rounded > 17'sd127) begin
      round_sat = 8'h7F;
    end else if (rounded < -17'sd128) begin
      round_sat = 8'h80;
    end else begin
      round_sat = rounded[7:0];
    end
  endfunction

  logic signed [16:0] rot_x [LANES/2];
  logic signed [16:0] rot_y [LANES/2];
  logic        [63:0] rotated;

  always_comb begin
    for (int pair = 0; pair < LANES/2; pair++) begin
      rot_x[pair] = by_cos_4[2*pair] + by_sin_4[2*pair+1];
      rot_y[pair] = by_cos_4[2*pair+1] - by_sin_4[2*pair];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < LANES/2; pair++) begin
      rotated[16*pair +: 8]     <= round_sat(rot_x[pair]);
      rotated[16*pair + 8 +: 8] <= round_sat(rot_y[pair]);
    end
  end

  assign out_d0 = rotated[31:0];
  assign out_d1 = rotated[63:32];

endmodule
