// ====================================================================
// cpmd_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ====================================================================

module cpmd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_ports,
  output logic rst_logic
);

  // Plain flops without asynchronous reset, so that assertion and release
  // are both taken on the clock. Scan insertion skips sync_stage1 and
  // sync_stage2 by name.
  logic sync_stage1;
  logic sync_stage2;
  logic logic_stage;

  always_ff @(posedge clk) begin
    sync_stage1 <= ~rst_n_in;
    sync_stage2 <= sync_stage1;
    logic_stage <= sync_stage2;
  end

  // Test bypass
  assign rst_ports = test_mode ? ~rst_n_in : sync_stage2;
  assign rst_logic = test_mode ? ~rst_n_in : logic_stage;

endmodule
