// ====================================================================
// cpmd_apriori_store_tb.sv  Unit testbench of the a-priori store
// ====================================================================

module cpmd_apriori_store_tb;

  localparam int LANES  = 2;
  localparam int CYCLES = 30000;

  logic        clk = 1'b0;
  logic        stall = 1'b0;
  logic        we = 1'b0;
  logic        we_slot;
  logic        we_half;
  logic [6:0]  we_addr;
  logic [63:0] we_data;
  logic        rd_en   [LANES];
  logic        rd_slot [LANES];
  logic [6:0]  rd_addr [LANES];
  logic [63:0] rd_data [LANES];

  always #5 clk = ~clk;

  cpmd_apriori_store dut (
    .clk      (clk),
    .stall    (stall),
    .we       (we),
    .we_slot  (we_slot),
    .we_half  (we_half),
    .we_addr  (we_addr),
    .we_data  (we_data),
    .rd_en    (rd_en),
    .rd_slot  (rd_slot),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  logic [63:0] shadow [2][LANES][128];
  int          errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t %s", $time, what);
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Each slot is either being written or being read, as the return link
  // and the scheduler keep it. The roles swap now and then.

  bit run = 1'b0;
  bit write_slot = 1'b0;

  always @(posedge clk) begin
    if (!run) begin
      stall    <= 1'b0;
      rd_en[0] <= 1'b0;
      rd_en[1] <= 1'b0;
    end else begin
      if ($urandom_range(0, 499) == 0) write_slot <= ~write_slot;
      stall   <= ($urandom_range(0, 99) < 30);
      we      <= ($urandom_range(0, 99) < 50);
      we_slot <= write_slot;
      we_half <= 1'($urandom_range(0, 1));
      we_addr <= 7'($urandom_range(0, 127));
      we_data <= {$urandom, $urandom};
      // An engine that does not read may name either slot
      for (int e = 0; e < LANES; e++) begin
        logic read;
        read = ($urandom_range(0, 99) < 40);
        rd_en[e]   <= read;
        rd_slot[e] <= read ? ~write_slot : 1'($urandom_range(0, 1));
        rd_addr[e] <= 7'($urandom_range(0, 127));
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  bit          expect_live [2][LANES];
  logic [63:0] expect_data [2][LANES];
  bit          held_live   [LANES];
  logic [63:0] held_data   [LANES];
  int          reads [LANES];

  always @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      if (expect_live[1][e]) begin
        if (rd_data[e] !== expect_data[1][e]) fail($sformatf("read of engine %0d", e));
        held_live[e] = 1'b1;
        held_data[e] = expect_data[1][e];
      end else if (held_live[e] && rd_data[e] !== held_data[e]) begin
        fail($sformatf("read data of engine %0d not held", e));
      end
      expect_live[1][e] = expect_live[0][e];
      expect_data[1][e] = expect_data[0][e];
      expect_live[0][e] = 1'b0;
      if (rd_en[e] && !stall) begin
        expect_live[0][e] = 1'b1;
        expect_data[0][e] = shadow[rd_slot[e]][e][rd_addr[e]];
        reads[e]++;
      end
    end
    if (we) shadow[we_slot][we_half][we_addr] = we_data;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    // Every word gets a known value first
    @(posedge clk);
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < LANES; h++) begin
        for (int a = 0; a < 128; a++) begin
          we      <= 1'b1;
          we_slot <= 1'(s);
          we_half <= 1'(h);
          we_addr <= 7'(a);
          we_data <= {$urandom, $urandom};
          @(posedge clk);
        end
      end
    end
    we  <= 1'b0;
    @(posedge clk);
    run = 1'b1;
    repeat (CYCLES) @(posedge clk);
    run = 1'b0;
    repeat (4) @(posedge clk);

    $display("%0d and %0d reads taken", reads[0], reads[1]);
    if (errors == 0) $display("UNIT PASS");
    else $error("%0d errors", errors);
    $finish;
  end

endmodule
