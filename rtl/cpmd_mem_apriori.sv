// ====================================================================
// cpmd_mem_apriori.sv  A-priori memory macro with held read data
// ====================================================================

module cpmd_mem_apriori (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_taken;

  // Macro clock, open in access cycles alone
  logic macro_clk;

  cpmd_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce | rst),
    .test_en    (scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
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
