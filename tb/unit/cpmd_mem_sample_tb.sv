// ====================================================================
// cpmd_mem_sample_tb.sv  Unit test of the sample memory wrapper and model
// ====================================================================

`timescale 1ps/1ps

module cpmd_mem_sample_tb;

  localparam int BITS  = 128;
  localparam int DEPTH = 256;
  localparam int ABITS = 8;

  logic             clk = 1'b0;
  logic             ce;
  logic             we;
  logic [ABITS-1:0] addr;
  logic [BITS-1:0]  wdata;
  logic [BITS-1:0]  rdata;

  always #370 clk = ~clk;

  cpmd_mem_sample dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  logic [BITS-1:0] image [DEPTH];
  logic [BITS-1:0] held;
  logic [BITS-1:0] pending;
  logic            pending_read;
  logic            held_known;
  logic [BITS-1:0] old_word;
  logic            four_state;
  logic            probe;
  int              errors = 0;
  int              reads  = 0;
  int              writes = 0;

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS / 32; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Reference: a read in cycle c shows on rdata from cycle c+2
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (pending_read) begin
      held       = pending;
      held_known = 1'b1;
    end
    pending_read = ce === 1'b1 && we === 1'b0;
    if (pending_read) begin
      pending = image[addr];
      reads++;
    end
    if (ce === 1'b1 && we === 1'b1) begin
      image[addr] = wdata;
      writes++;
    end
  end

  always @(negedge clk) begin
    if (held_known && rdata !== held) begin
      $error("rdata %h, expected %h", rdata, held);
      errors++;
    end
  end

  // Inputs change 1 ps after the rising edge, clear of the clock
  task automatic idle();
    ce    = 1'b0;
    we    = 1'bx;
    addr  = 'x;
    wdata = 'x;
    @(posedge clk);
    #1;
  endtask

  task automatic access(input logic write, input logic [ABITS-1:0] where,
                        input logic [BITS-1:0] word);
    ce    = 1'b1;
    we    = write;
    addr  = where;
    wdata = write ? word : 'x;
    @(posedge clk);
    #1;
  endtask

  initial begin
    probe      = 1'bx;
    four_state = probe === 1'bx;
    held_known = 1'b0;
    pending_read = 1'b0;
    #1;
    idle();
    idle();

    // Fill
    for (int i = 0; i < DEPTH; i++) begin
      access(1'b1, ABITS'(i), random_word());
    end
    idle();

    // A write returns the old word on the macro and leaves rdata alone
    access(1'b0, ABITS'(3), 'x);
    old_word = image[3];
    access(1'b1, ABITS'(3), random_word());
    if (dut.macro_rdata !== old_word) begin
      $error("macro returned %h on a write, expected the old word", dut.macro_rdata);
      errors++;
    end
    idle();
    if (rdata !== old_word) begin
      $error("rdata %h after a write, expected the last word read", rdata);
      errors++;
    end

    // After an idle clock the macro output is unknown, where the simulator
    // has four states, and rdata holds
    idle();
    if (four_state && !$isunknown(dut.macro_rdata)) begin
      $error("macro output known after a clock with ce low");
      errors++;
    end
    if (rdata !== old_word) begin
      $error("rdata changed after an idle clock");
      errors++;
    end

    // Random traffic
    for (int cycle = 0; cycle < 20000; cycle++) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3: access(1'b0, ABITS'($urandom_range(0, DEPTH - 1)), 'x);
        4, 5, 6:    access(1'b1, ABITS'($urandom_range(0, DEPTH - 1)), random_word());
        default:    idle();
      endcase
    end
    idle();
    idle();
    idle();

    $display("reads %0d, writes %0d, four-state %0b", reads, writes, four_state);
    if (errors == 0) begin
      $display("UNIT PASS cpmd_mem_sample");
    end
    $finish;
  end

endmodule
