// ====================================================================
// cpmd_mem_wide.sv  Stack and boundary macro with held read data
// ====================================================================

module cpmd_mem_wide (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic         read_taken;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Capture after a read only, on the free-running clock
  always_ff @(posedge clk) begin
    read_taken <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_rdata;
    end
  end

endmodule
