// ====================================================================
// cpmd_sample_store_tb.sv  Unit testbench of the sample store
// ====================================================================

module cpmd_sample_store_tb;
  import cpmd_pkg::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic         stall;
  logic         we;
  logic [1:0]   we_slot;
  logic         we_half;
  logic [7:0]   we_addr;
  logic [127:0] we_data;
  logic         rd_en   [ENGINES];
  logic [1:0]   rd_slot [ENGINES];
  logic [7:0]   rd_addr [ENGINES];
  logic [127:0] rd_data [ENGINES];

  cpmd_sample_store u_dut (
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

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int  write_pct;
  int  read_pct;
  int  stall_pct;
  bit  allow_clash;
  bit  filling;
  int  fill_index;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // While allow_clash is low, engine reads keep off the macro being
  // written, as the scheduler arranges.
  always @(posedge clk) begin
    logic       write;
    logic [1:0] slot;
    logic       half;
    logic [7:0] addr;
    logic       read;

    if (filling) begin
      write = 1'b1;
      slot  = 2'(fill_index / 32);
      half  = 1'(fill_index / 16);
      addr  = 8'(fill_index % 16);
      fill_index++;
    end else begin
      write = ($urandom % 100) < write_pct;
      slot  = 2'($urandom % 3);
      half  = 1'($urandom);
      addr  = 8'($urandom % 16);
    end
    stall   <= ($urandom % 100) < stall_pct;
    we      <= write;
    we_slot <= slot;
    we_half <= half;
    we_addr <= addr;
    we_data <= random_word();
    for (int e = 0; e < ENGINES; e++) begin
      rd_slot[e] <= 2'($urandom % 3);
      rd_addr[e] <= 8'($urandom % 16);
      read = ($urandom % 100) < read_pct;
      rd_en[e] <= read;
    end
    if (!allow_clash)
      for (int e = 0; e < ENGINES; e++)
        if (write && half == 1'(e))
          rd_slot[e] <= slot + 2'd1 == 2'd3 ? 2'd0 : slot + 2'd1;
  end

  // ------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------

  // Reads are taken against the contents before this cycle's write. A
  // read that meets a write on its macro is lost, and the engine's data
  // is unknown until its next read lands.
  logic [127:0] shadow [3][ENGINES][256];
  logic [127:0] stage_data [ENGINES];
  bit           stage_valid [ENGINES];
  bit           stage_known [ENGINES];
  logic [127:0] expect_data [ENGINES];
  bit           expect_known [ENGINES];
  int           reads;
  int           clashes;
  int           checks;
  int           errors;
  bit           clash;

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (stage_valid[e]) begin
        expect_data[e]  = stage_data[e];
        expect_known[e] = stage_known[e];
      end
      stage_valid[e] = rd_en[e] && !stall;
      if (stage_valid[e]) begin
        clash = we && we_slot == rd_slot[e] && we_half == 1'(e);
        if (clash && !allow_clash) begin
          $error("stimulus made a clash while clashes are off");
          errors++;
        end
        reads++;
        clashes += int'(clash);
        stage_known[e] = !clash;
        stage_data[e]  = shadow[rd_slot[e]][e][rd_addr[e]];
      end
    end
    if (we)
      shadow[we_slot][we_half][we_addr] = we_data;
  end

  always @(negedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (expect_known[e]) begin
        checks++;
        if (rd_data[e] !== expect_data[e]) begin
          $error("engine %0d read data %h, expected %h", e, rd_data[e], expect_data[e]);
          errors++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Scenario
  // ------------------------------------------------------------------

  initial begin
    errors      = 0;
    reads       = 0;
    clashes     = 0;
    checks      = 0;
    allow_clash = 1'b0;
    write_pct   = 0;
    read_pct    = 0;
    stall_pct   = 0;
    fill_index  = 0;
    filling     = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      stage_valid[e]  = 1'b0;
      expect_known[e] = 1'b0;
    end

    // every macro's first words
    while (fill_index < 96)
      @(posedge clk);
    filling = 1'b0;
    repeat (3) @(posedge clk);

    // random traffic, clashes kept off
    write_pct = 30;
    read_pct  = 60;
    stall_pct = 25;
    repeat (20000) @(posedge clk);

    // clashes allowed, the write wins
    allow_clash = 1'b1;
    write_pct   = 60;
    repeat (20000) @(posedge clk);

    write_pct = 0;
    read_pct  = 0;
    repeat (5) @(posedge clk);

    $display("reads %0d, clashes %0d, checks %0d", reads, clashes, checks);
    if (clashes == 0 || checks < 20000) begin
      $error("too little exercised");
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("%0d errors", errors);
    $finish;
  end

endmodule
