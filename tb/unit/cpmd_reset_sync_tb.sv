// ====================================================================
// cpmd_reset_sync_tb.sv  Unit test of the reset synchronizer
// ====================================================================

`timescale 1ps/1ps

module cpmd_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in;
  logic test_mode;
  logic rst_ports;
  logic rst_logic;

  always #500 clk = ~clk;

  cpmd_reset_sync dut (
    .clk        (clk),
    .rst_n_in   (rst_n_in),
    .test_mode  (test_mode),
    .rst_ports  (rst_ports),
    .rst_logic  (rst_logic)
  );

  int errors = 0;
  int edges;

  // Count rising edges until a signal reaches a level
  task automatic edges_until(ref logic signal, input logic level, output int count);
    count = 0;
    while (signal !== level) begin
      @(posedge clk);
      count++;
      #1;
      if (count > 10) begin
        break;
      end
    end
  endtask

  task automatic check(input string what, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d edges, expected %0d", what, got, want);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Assertion and release, at random points in the cycle
  // ------------------------------------------------------------------

  initial begin
    test_mode = 1'b0;
    rst_n_in  = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (rst_ports !== 1'b1 || rst_logic !== 1'b1) begin
      $error("reset not asserted after four edges");
      errors++;
    end

    for (int trial = 0; trial < 40; trial++) begin
      int offset;
      int hold;
      offset = $urandom_range(20, 980);
      hold   = $urandom_range(4, 9);

      // release
      @(posedge clk);
      #(offset);
      rst_n_in = 1'b1;
      if (rst_ports !== 1'b1) begin
        $error("rst_ports fell before the synchronizer");
        errors++;
      end
      fork
        begin
          int count;
          edges_until(rst_ports, 1'b0, count);
          check("release of rst_ports", count, 2);
        end
        begin
          int count;
          edges_until(rst_logic, 1'b0, count);
          check("release of rst_logic", count, 3);
        end
      join
      repeat (hold) @(posedge clk);

      // assertion
      #(offset);
      rst_n_in = 1'b0;
      fork
        begin
          int count;
          edges_until(rst_ports, 1'b1, count);
          check("assertion of rst_ports", count, 2);
        end
        begin
          int count;
          edges_until(rst_logic, 1'b1, count);
          check("assertion of rst_logic", count, 3);
        end
      join
      repeat (hold) @(posedge clk);
    end

    // ----------------------------------------------------------------
    // Test bypass
    // ----------------------------------------------------------------

    test_mode = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(100, 3000));
      rst_n_in = ~rst_n_in;
      #1;
      if (rst_ports !== ~rst_n_in || rst_logic !== ~rst_n_in) begin
        $error("test_mode does not bypass the synchronizer");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS cpmd_reset_sync");
    end
    $finish;
  end

endmodule
