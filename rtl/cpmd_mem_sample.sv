// ====================================================================
// cpmd_mem_sample.sv  Sample memory macro with held read data
// ====================================================================

module cpmd_mem_sample (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_taken;

  fakeram_256x128 u_macro (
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
