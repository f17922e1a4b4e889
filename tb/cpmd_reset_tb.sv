// ====================================================================
// cpmd_reset_tb.sv  Four-state reset check of the cpmd control outputs
// ====================================================================

module cpmd_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------

  localparam realtime CORE_HALF = 0.3705ns;
  localparam realtime PCLK_HALF = 5ns;

  // Edges from a reset port falling to its port flops being low: two
  // synchronizer stages and the flop. apb_pslverr is on the pipelined
  // reset of the rest of the control logic, so it is cleared one edge
  // later.
  localparam int RESET_EDGES = 3;

  localparam int RESET_PCLK   = 8;
  localparam int SETTLE_PCLK  = 40;
  localparam int APB_TIMEOUT  = 200;
  localparam int ERROR_LIMIT  = 20;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_UNUSED     = 12'h100;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        core_clk       = 1'b0;
  logic        core_rst_n     = 1'b0;
  logic        pclk           = 1'b0;
  logic        presetn        = 1'b0;

  logic        smp_valid      = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data       = '0;
  logic        smp_first      = 1'b0;
  logic [1:0]  smp_chan       = '0;
  logic [31:0] smp_desc       = '0;

  logic        dec_link_up;
  logic        dec_peer_up    = 1'b0;
  logic        dec_tx_valid;
  logic [40:0] dec_tx_data;
  logic        dec_tx_slot;
  logic [1:0]  dec_tx_chan;
  logic [3:0]  dec_tx_frame;
  logic        dec_tx_first;
  logic        dec_tx_last;
  logic        dec_tx_credit  = 1'b0;
  logic        dec_rx_valid   = 1'b0;
  logic [40:0] dec_rx_data    = '0;
  logic        dec_rx_slot    = 1'b0;
  logic        dec_rx_credit;
  logic        dec_stop_valid = 1'b0;
  logic        dec_stop_slot  = 1'b0;

  logic        apb_psel       = 1'b0;
  logic        apb_penable    = 1'b0;
  logic        apb_pwrite     = 1'b0;
  logic [11:0] apb_paddr      = '0;
  logic [31:0] apb_pwdata     = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  cpmd dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin : core_clock
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin : apb_clock
    #(PCLK_HALF / 2);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ------------------------------------------------------------------
  // Reset progress
  // ------------------------------------------------------------------

  // Rising edges seen with each reset port low; the check of a domain
  // starts once its outputs have been cleared.
  int core_reset_edges = 0;
  int apb_reset_edges  = 0;
  bit core_checked     = 1'b0;
  bit apb_checked      = 1'b0;
  bit error_checked    = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < RESET_EDGES) begin
      core_reset_edges++;
    end
    if (core_reset_edges == RESET_EDGES) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges <= RESET_EDGES) begin
      apb_reset_edges++;
    end
    if (apb_reset_edges >= RESET_EDGES) begin
      apb_checked <= 1'b1;
    end
    if (apb_reset_edges > RESET_EDGES) begin
      error_checked <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  int errors        = 0;
  int core_samples  = 0;
  int apb_samples   = 0;
  int unknown_start = 0;
  bit apb_reading   = 1'b0;

  function automatic void flag(string port, logic [31:0] value, string clock, int sample);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("RESET X %s = %h at %t, %s sample %0d", port, value, $realtime, clock, sample);
    end
  endfunction

  // The first falling edges come before any reset has acted, so some
  // output must still be unknown there, or the run did not start from x.
  initial begin : start_state
    @(negedge core_clk);
    unknown_start += $countbits({smp_ready, dec_link_up, dec_tx_valid, dec_rx_credit}, 'x, 'z);
    @(negedge pclk);
    unknown_start += $countbits({apb_pready, apb_pslverr, irq}, 'x, 'z);
  end

  // Outputs change on rising edges only, so each is sampled on the
  // falling edge of its own clock.
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(smp_ready))     flag("smp_ready",     32'(smp_ready),     "core_clk", core_samples);
      if ($isunknown(dec_link_up))   flag("dec_link_up",   32'(dec_link_up),   "core_clk", core_samples);
      if ($isunknown(dec_tx_valid))  flag("dec_tx_valid",  32'(dec_tx_valid),  "core_clk", core_samples);
      if ($isunknown(dec_rx_credit)) flag("dec_rx_credit", 32'(dec_rx_credit), "core_clk", core_samples);
      if (dec_tx_valid === 1'b1 && $isunknown({dec_tx_data, dec_tx_slot, dec_tx_chan, dec_tx_frame,
                                               dec_tx_first, dec_tx_last})) begin
        flag("dec_tx beat", 32'(dec_tx_data), "core_clk", core_samples);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready))  flag("apb_pready",  32'(apb_pready),  "pclk", apb_samples);
      if ($isunknown(apb_pslverr) && error_checked) begin
        flag("apb_pslverr", 32'(apb_pslverr), "pclk", apb_samples);
      end
      if ($isunknown(irq))         flag("irq",         32'(irq),         "pclk", apb_samples);
      if (apb_reading && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        flag("apb_prdata", apb_prdata, "pclk", apb_samples);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_reading <= ~write;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (waited >= APB_TIMEOUT) begin
      $display("RESET no apb_pready for the transfer to %h", address);
      errors++;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_reading <= 1'b0;
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_PCLK) @(posedge pclk);
    @(negedge pclk);
    presetn    = 1'b1;
    core_rst_n = 1'b1;

    repeat (4) @(posedge core_clk);
    dec_peer_up <= 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);

    apb_transfer(1'b0, ADDR_ID,         '0);
    apb_transfer(1'b1, ADDR_CONFIG,     32'd6);
    apb_transfer(1'b0, ADDR_STATUS,     '0);
    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h1f);
    apb_transfer(1'b0, ADDR_UNUSED,     '0);

    // A core reset alone, then the link settles again
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
    apb_transfer(1'b0, ADDR_STATUS, '0);

    // An APB reset alone, then the handover to the core
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
    apb_transfer(1'b0, ADDR_STATUS, '0);

    if (core_samples == 0 || apb_samples == 0) begin
      $display("RESET no sample was checked");
      errors++;
    end
    if (unknown_start == 0) begin
      $display("RESET every control output was known before reset acted");
      errors++;
    end
    $display("RESET %0d control outputs unknown at the start, %0d core_clk and %0d pclk samples checked, %0d errors",
             unknown_start, core_samples, apb_samples, errors);
    if (errors != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #20us;
    $error("RESET FAIL watchdog");
    $finish;
  end

endmodule
