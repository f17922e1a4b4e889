// ====================================================================
// cpmd_sync_bit_tb.sv  Unit test of the level synchronizer
// ====================================================================

`timescale 1ps/1ps

module cpmd_sync_bit_tb;

  logic clk = 1'b0;
  logic d;
  logic q;

  always #370 clk = ~clk;

  cpmd_sync_bit dut (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  int errors = 0;

  // Reference: q is d as sampled two rising edges ago
  logic sampled [2];

  always @(posedge clk) begin
    sampled[1] <= sampled[0];
    sampled[0] <= d;
  end

  initial begin
    d = 1'b0;
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      #($urandom_range(10, 730));
      if ($urandom_range(0, 2) == 0) begin
        d = ~d;
      end
      @(posedge clk);
      #1;
      if (q !== sampled[1]) begin
        $error("q %b, expected %b", q, sampled[1]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS cpmd_sync_bit");
    end
    $finish;
  end

endmodule
