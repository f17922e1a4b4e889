// ====================================================================
// cpmd_metric_norm.sv  State metric normalization to the maximum
// ====================================================================

module cpmd_metric_norm
  import cpmd_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic [159:0]    in_metric,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [159:0]    out_metric,
  output logic [SIDE-1:0] out_side
);

  // ------------------------------------------------------------------
  // Valid and sideband
  // ------------------------------------------------------------------

  logic [LAT_NORM-1:0] valid_pipe;
  logic [SIDE-1:0]     side_pipe [LAT_NORM];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAT_NORM-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= in_side;
    for (int i = 1; i < LAT_NORM; i++) begin
      side_pipe[i] <= side_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[LAT_NORM-1];
  assign out_side  = side_pipe[LAT_NORM-1];

  // ------------------------------------------------------------------
  // Modulo order
  // ------------------------------------------------------------------

  function automatic logic [9:0] max_mod(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] diff;
    diff = a - b;
    max_mod = (diff < 10'd512) ? a : b;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: maxima of pairs
  // ------------------------------------------------------------------

  // The tree pairs states 2s and 2s+1, then the winners in the same
  // way. The order is not transitive beyond a spread of 511, so the
  // reference model keeps exactly this tree. Stage 1 holds one level
  // to leave room for the input selection in front of it.

  logic [9:0] metric_0 [STATES];
  logic [9:0] pair_0   [8];

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      metric_0[s] = in_metric[10*s +: 10];
    end
    for (int p = 0; p < 8; p++) begin
      pair_0[p] = max_mod(metric_0[2*p], metric_0[2*p+1]);
    end
  end

  logic [9:0] metric_1 [STATES];
  logic [9:0] pair_1   [8];

  always_ff @(posedge clk) begin
    metric_1 <= metric_0;
    pair_1   <= pair_0;
  end

  // ------------------------------------------------------------------
  // Stage 2: maxima of each half
  // ------------------------------------------------------------------

  logic [9:0] metric_2 [STATES];
  logic [9:0] half_2   [2];

  always_ff @(posedge clk) begin
    metric_2 <= metric_1;
    for (int h = 0; h < 2; h++) begin
      half_2[h] <= max_mod(max_mod(pair_1[4*h],   pair_1[4*h+1]),
                           max_mod(pair_1[4*h+2], pair_1[4*h+3]));
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: maximum, offsets from it, floor at -255
  // ------------------------------------------------------------------

  logic [9:0]        maximum;
  logic signed [9:0] offset [STATES];

  assign maximum = max_mod(half_2[0], half_2[1]);

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      offset[s] = metric_2[s] - maximum;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      out_metric[10*s +: 10] <= (offset[s] < -10'sd255) ? METRIC_LOW : offset[s];
    end
  end

endmodule
