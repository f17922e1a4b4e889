// ====================================================================
// cpmd_boundary_store_tb.sv  Unit testbench of the boundary store
// ====================================================================

module cpmd_boundary_store_tb;

  localparam int CYCLES  = 40000;
  localparam int METRICS = 35;

  logic         clk = 1'b0;
  logic         rst;
  logic         stall;
  logic [1:0]   clear;
  logic         req    [3];
  logic         we     [3];
  logic         slot   [3];
  logic [5:0]   addr   [3];
  logic [255:0] wdata  [3];
  logic         gnt    [3];
  logic [255:0] rdata  [3];
  logic         rvalid [3];

  always #5 clk = ~clk;

  cpmd_boundary_store dut (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .clear   (clear),
    .req     (req),
    .we      (we),
    .slot    (slot),
    .addr    (addr),
    .wdata   (wdata),
    .gnt     (gnt),
    .rdata   (rdata),
    .rvalid  (rvalid)
  );

  // ------------------------------------------------------------------
  // Shadow memory
  // ------------------------------------------------------------------

  logic [255:0] shadow       [2][64];
  bit           shadow_valid [2][64];
  int           errors = 0;

  function automatic bit is_metric(input int word);
    return (word < METRICS) && (word != 31);
  endfunction

  task automatic fail(input string what);
    errors++;
    $error("%0t %s", $time, what);
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Requests hold until granted. Every word is written once before the
  // random traffic starts, so that every read has a known value.

  int addr_pool [12] = '{0, 1, 7, 15, 23, 30, 31, 32, 34, 35, 40, 43};
  bit run = 1'b0;
  int preload = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) req[i] <= 1'b0;
      stall <= 1'b0;
      clear <= 2'b00;
    end else if (preload < 128) begin
      int next;
      next = (req[2] && gnt[2]) ? preload + 1 : preload;
      preload  <= next;
      req[2]   <= (next < 128);
      we[2]    <= 1'b1;
      slot[2]  <= 1'(next / 64);
      addr[2]  <= 6'(next % 64);
      wdata[2] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (!run) begin
      for (int i = 0; i < 3; i++) req[i] <= 1'b0;
      stall <= 1'b0;
      clear <= 2'b00;
    end else begin
      stall <= ($urandom_range(0, 99) < 30);
      clear <= ($urandom_range(0, 199) == 0) ? 2'($urandom_range(1, 3)) : 2'b00;
      for (int i = 0; i < 3; i++) begin
        if (!req[i] || gnt[i]) begin
          req[i]   <= ($urandom_range(0, 99) < 60);
          we[i]    <= ($urandom_range(0, 99) < 40);
          slot[i]  <= 1'($urandom_range(0, 1));
          addr[i]  <= 6'(addr_pool[$urandom_range(0, 11)]);
          wdata[i] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Grant checks
  // ------------------------------------------------------------------

  int grants [3];
  int waits;
  int invalid_reads;

  always @(posedge clk) begin
    if (run) begin
      for (int i = 0; i < 3; i++) begin
        bit eligible;
        bit blocked;
        eligible = req[i] && (i == 2 || !stall);
        blocked  = 1'b0;
        for (int j = 0; j < i; j++) begin
          if (req[j] && (j == 2 || !stall) && slot[j] == slot[i]) blocked = 1'b1;
        end
        if (gnt[i] !== (eligible && !blocked))
          fail($sformatf("grant %0d is %b with req %b stall %b", i, gnt[i], req[i], stall));
        if (gnt[i]) grants[i]++;
        if (req[i] && !gnt[i]) waits++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Data checks
  // ------------------------------------------------------------------

  bit           expect_live  [2][3];
  logic [255:0] expect_data  [2][3];
  bit           expect_valid [2][3];
  bit           held_live    [3];
  logic [255:0] held_data    [3];
  bit           held_valid   [3];

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (expect_live[1][i]) begin
        if (rdata[i] !== expect_data[1][i] || rvalid[i] !== expect_valid[1][i])
          fail($sformatf("read of requester %0d", i));
        if (!expect_valid[1][i]) invalid_reads++;
        held_live[i]  = 1'b1;
        held_data[i]  = expect_data[1][i];
        held_valid[i] = expect_valid[1][i];
      end else if (held_live[i] && (rdata[i] !== held_data[i] || rvalid[i] !== held_valid[i])) begin
        fail($sformatf("read data of requester %0d not held", i));
      end
      expect_live[1][i]  = expect_live[0][i];
      expect_data[1][i]  = expect_data[0][i];
      expect_valid[1][i] = expect_valid[0][i];
      expect_live[0][i]  = 1'b0;
    end

    for (int i = 0; i < 3; i++) begin
      if (gnt[i]) begin
        int s;
        int a;
        s = int'(slot[i]);
        a = int'(addr[i]);
        if (we[i]) begin
          shadow[s][a] = wdata[i];
          if (is_metric(a)) shadow_valid[s][a] = 1'b1;
        end else begin
          expect_live[0][i]  = 1'b1;
          expect_data[0][i]  = shadow[s][a];
          expect_valid[0][i] = is_metric(a) ? shadow_valid[s][a] : 1'b1;
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (rst || clear[s]) begin
        for (int a = 0; a < 64; a++) shadow_valid[s][a] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (preload == 128);
    @(posedge clk);
    run = 1'b1;
    repeat (CYCLES) @(posedge clk);
    run = 1'b0;
    repeat (4) @(posedge clk);

    for (int i = 0; i < 3; i++) begin
      if (grants[i] < CYCLES / 20) fail($sformatf("requester %0d granted only %0d times", i, grants[i]));
    end
    if (invalid_reads == 0) fail("no read of a cleared word");
    $display("grants %0d %0d %0d, %0d waiting cycles, %0d reads of cleared words",
             grants[0], grants[1], grants[2], waits, invalid_reads);
    if (errors == 0) $display("UNIT PASS");
    else $error("%0d errors", errors);
    $finish;
  end

endmodule
