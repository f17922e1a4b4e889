// ====================================================================
// cpmd_clock_gate_tb.sv  Unit test of the clock gate
// ====================================================================

`timescale 1ps/1ps

module cpmd_clock_gate_tb;

  logic clk = 1'b0;
  logic enable;
  logic test_en;
  logic gated_clk;

  always #500 clk = ~clk;

  cpmd_clock_gate dut (
    .clk       (clk),
    .enable    (enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  int errors = 0;
  int cycle  = 0;
  int gated_edges  = 0;
  int wanted_edges = 0;
  logic held = 1'b0;

  // Reference: the enable as it stood at the rising edge, because the
  // cell's latch is open while the clock is low. Inputs change at least
  // 2 ps away from a clock edge, so that the check 1 ps later does not
  // race the clock.
  always @(posedge clk) begin
    held = enable | test_en;
    cycle++;
    if (held) begin
      wanted_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(gated_clk or clk or enable or test_en) begin
    #1;
    if (cycle > 1 && gated_clk !== (clk & held)) begin
      $error("gated clock %b, expected %b", gated_clk, clk & held);
      errors++;
    end
  end

  // Data flop on the clock feeding a flop on the gated clock
  int source_count = 0;
  int sink_count   = 0;

  always @(posedge clk) begin
    source_count <= source_count + 1;
  end

  always @(posedge gated_clk) begin
    sink_count <= source_count;
  end

  initial begin
    enable  = 1'b1;
    test_en = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (sink_count != source_count - 1) begin
      $error("gated flop sampled %0d, expected %0d", sink_count, source_count - 1);
      errors++;
    end

    // Enable and test enable changed anywhere in the cycle
    for (int trial = 0; trial < 3000; trial++) begin
      @(posedge clk);
      #($urandom_range(2, 497) + 500 * $urandom_range(0, 1));
      case ($urandom_range(0, 3))
        0:       enable  = ~enable;
        1:       test_en = ~test_en;
        default: ;
      endcase
    end

    @(negedge clk);
    if (gated_edges != wanted_edges) begin
      $error("%0d gated edges, expected %0d", gated_edges, wanted_edges);
      errors++;
    end
    $display("cycles %0d, gated edges %0d", cycle, gated_edges);
    if (errors == 0) begin
      $display("UNIT PASS cpmd_clock_gate");
    end
    $finish;
  end

endmodule
