// ====================================================================
// cpmd_sync_bit.sv  Two-flop synchronizer for one level
// ====================================================================

module cpmd_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_stage;
  logic hold_stage;

  always_ff @(posedge clk) begin
    meta_stage <= d;
    hold_stage <= meta_stage;
  end

  assign q = hold_stage;

endmodule
