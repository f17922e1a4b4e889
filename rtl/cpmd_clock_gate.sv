// ====================================================================
// cpmd_clock_gate.sv  Integrated clock gate of the ASAP7 kit
// ====================================================================

module cpmd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
