// ====================================================================
// cpmd_control_tb.sv  Unit test of the control unit
// ====================================================================

`timescale 1ps/1ps

module cpmd_control_tb;

  localparam int PCLK_PERIOD = 10000;
  localparam int CORE_PERIOD = 741;
  localparam int HANG_LIMIT  = 400;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONFIG         = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_DONE    = 12'h014;
  localparam logic [11:0] ADDR_WORDS_DROPPED  = 12'h028;

  // ------------------------------------------------------------------
  // Clocks, resets and the unit
  // ------------------------------------------------------------------

  logic pclk     = 1'b0;
  logic core_clk = 1'b0;
  logic presetn;
  logic core_rst_n;
  logic test_mode = 1'b0;
  logic core_rst_ports;
  logic core_rst;

  initial begin
    #($urandom_range(0, PCLK_PERIOD));
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #($urandom_range(0, CORE_PERIOD));
    forever begin
      #370 core_clk = 1'b1;
      #371 core_clk = 1'b0;
    end
  end

  cpmd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_ports (core_rst_ports),
    .rst_logic (core_rst)
  );

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        cfg_valid;
  logic [3:0]  cfg_iter_limit;
  logic        link_up = 1'b0;
  logic [5:0]  events = '0;

  cpmd_control dut (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_valid      (cfg_valid),
    .cfg_iter_limit (cfg_iter_limit),
    .link_up        (link_up),
    .ev_frame_done  (events[0]),
    .ev_frame_cut   (events[1]),
    .ev_stop_drop   (events[2]),
    .ev_beat_drop   (events[3]),
    .ev_frame_abort (events[4]),
    .ev_word_drop   (events[5])
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  function automatic logic [3:0] clamp_limit(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd12) begin
      return 4'd12;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // APB master, driving 1 ps after the rising edge
  // ------------------------------------------------------------------

  int  last_waits;
  bit  last_aborted;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] rdata,
                            output logic error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    last_waits   = 0;
    last_aborted = 1'b0;
    rdata        = 'x;
    error        = 1'bx;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        last_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      last_waits++;
      if (last_waits > HANG_LIMIT) begin
        fail($sformatf("transfer at %h hangs", address));
        last_aborted = 1'b1;
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    if (!last_aborted && error !== 1'b0) begin
      fail($sformatf("read of %h gave an error", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, data, rdata, error);
    if (!last_aborted && error !== 1'b0) begin
      fail($sformatf("write of %h gave an error", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want,
                             input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== want) begin
      fail($sformatf("%s: read %h, expected %h", what, rdata, want));
    end
    if (last_waits != 0) begin
      fail($sformatf("%s: %0d wait states", what, last_waits));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  // ------------------------------------------------------------------
  // Core events, driven 1 ps after the core edge
  // ------------------------------------------------------------------

  int  event_count [6];
  bit  event_burst = 1'b0;

  realtime pulse_time;

  task automatic core_pulse(input logic [5:0] which);
    @(posedge core_clk);
    #1;
    events     = which;
    pulse_time = $realtime;
    @(posedge core_clk);
    #1;
    events = '0;
  endtask

  // Count what the core side counts: events seen out of core reset
  always @(posedge core_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (core_rst) begin
        event_count[i] = 0;
      end else if (dut.u_core_status.event_seen[i] && event_count[i] < 65535) begin
        event_count[i]++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Crossing monitors: quiet data at every capture
  // ------------------------------------------------------------------

  realtime limit_changed    = 0;
  realtime snapshot_changed = 0;
  realtime limit_taken      = -1.0e9;
  realtime snapshot_taken   = -1.0e9;
  int      limit_takes      = 0;
  int      snapshot_takes   = 0;
  int      torn_checks      = 0;

  always @(dut.hand_limit) begin
    limit_changed = $realtime;
    if (limit_changed - limit_taken < 100) begin
      fail("handover data changed right after the core took it");
    end
  end

  always @(dut.snap_count or dut.snap_flags or dut.snap_link_up or dut.snap_cfg_valid) begin
    snapshot_changed = $realtime;
    if (snapshot_changed - snapshot_taken < 100) begin
      fail("snapshot changed right after the APB side took it");
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_core_status.cfg_take && !core_rst) begin
      limit_takes++;
      limit_taken = $realtime;
      if ($realtime - limit_changed < CORE_PERIOD) begin
        fail("core took handover data that had just changed");
      end
    end
  end

  always @(posedge pclk) begin
    if (dut.u_apb_regs.snap_take) begin
      snapshot_takes++;
      snapshot_taken = $realtime;
      if ($realtime - snapshot_changed < PCLK_PERIOD) begin
        fail("APB side took a snapshot that had just changed");
      end
      if (event_burst) begin
        torn_checks++;
        for (int i = 1; i < 6; i++) begin
          if (dut.snap_count[i] != dut.snap_count[0]) begin
            fail($sformatf("torn snapshot: counter %0d is %0d, counter 0 is %0d",
                           i, dut.snap_count[i], dut.snap_count[0]));
          end
        end
      end
    end
  end

  // Limits the core may hold: the clamp of any value offered so far
  bit limit_allowed [16];

  always @(posedge core_clk) begin
    if (cfg_valid && !limit_allowed[cfg_iter_limit]) begin
      fail($sformatf("core holds limit %0d, never written", cfg_iter_limit));
    end
  end

  // ------------------------------------------------------------------
  // Interrupt latency and the event that wins over a clear
  // ------------------------------------------------------------------

  real     worst_latency = 0.0;
  int      wins_seen     = 0;
  bit      win_pending [5];

  always @(posedge pclk) begin
    for (int b = 0; b < 5; b++) begin
      if (win_pending[b] && !dut.u_apb_regs.irq_status[b]) begin
        fail($sformatf("clear of bit %0d won over an event", b));
      end
      win_pending[b] = 1'b0;
      if (!dut.u_apb_regs.rst && dut.u_apb_regs.irq_clear[b] && dut.u_apb_regs.irq_set[b]) begin
        win_pending[b] = 1'b1;
        wins_seen++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  logic [31:0] value;
  logic        error;
  int          config_waits;
  int          core_resets = 0;
  int          apb_resets  = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      limit_allowed[i] = 1'b0;
    end
    limit_allowed[12] = 1'b1;
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    #(5 * PCLK_PERIOD);

    // ----------------------------------------------------------------
    // Boot: no transfer completes before the reset handover
    // ----------------------------------------------------------------

    core_rst_n = 1'b1;
    #(20 * CORE_PERIOD);
    if (cfg_valid !== 1'b0) begin
      fail("cfg_valid high before any handover");
    end
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_read(ADDR_ID, value);
    if (cfg_valid !== 1'b1) begin
      fail("first transfer completed before the reset handover");
    end
    if (value !== 32'h4350_4D44) begin
      fail($sformatf("ID %h", value));
    end
    $display("first transfer after reset: %0d wait states", last_waits);
    if (cfg_iter_limit !== 4'd12) begin
      fail($sformatf("core limit %0d after boot, expected 12", cfg_iter_limit));
    end

    // ----------------------------------------------------------------
    // Register map and access rules
    // ----------------------------------------------------------------

    pclk_cycles(20);
    expect_read(ADDR_ID,         32'h4350_4D44, "ID");
    expect_read(ADDR_CONFIG,     32'h0000_000C, "CONFIG reset");
    expect_read(ADDR_STATUS,     32'h0000_0001, "STATUS after boot");
    expect_read(ADDR_IRQ_STATUS, 32'h0,         "IRQ_STATUS reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h0,         "IRQ_ENABLE reset");
    for (int r = 0; r < 6; r++) begin
      expect_read(ADDR_FRAMES_DONE + 12'(4 * r), 32'h0, "counter reset");
    end

    // Byte lanes of the address are ignored
    expect_read(ADDR_ID | 12'h003, 32'h4350_4D44, "ID at an odd address");

    // Read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int r = 0; r < 6; r++) begin
      apb_write(ADDR_FRAMES_DONE + 12'(4 * r), 32'hFFFF_FFFF);
      if (last_waits != 0) begin
        fail("write to a counter took wait states");
      end
    end
    expect_read(ADDR_ID,     32'h4350_4D44, "ID after a write");
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after a write");
    expect_read(ADDR_FRAMES_DONE, 32'h0, "counter after a write");

    // Read-write interrupt enable, five bits
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    if (last_waits != 0) begin
      fail("IRQ_ENABLE write took wait states");
    end
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");

    // Addresses outside the map
    for (int trial = 0; trial < 40; trial++) begin
      logic [11:0] address;
      address = (trial < 4) ? 12'h02C + 12'(4 * trial) : 12'($urandom_range(12'h02C, 12'hFFF));
      apb_access(1'b1, address, 32'h0000_0005, value, error);
      if (error !== 1'b1 || last_waits != 0) begin
        fail($sformatf("write to %h: error %b, %0d wait states", address, error, last_waits));
      end
      apb_access(1'b0, address, '0, value, error);
      if (error !== 1'b1 || value !== 32'h0 || last_waits != 0) begin
        fail($sformatf("read of %h: error %b, data %h", address, error, value));
      end
    end
    expect_read(ADDR_CONFIG, 32'h0000_000C, "CONFIG after writes outside the map");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes outside the map");

    // ----------------------------------------------------------------
    // Configuration handover
    // ----------------------------------------------------------------

    for (int v = 0; v < 16; v++) begin
      limit_allowed[clamp_limit(4'(v))] = 1'b1;
      apb_write(ADDR_CONFIG, 32'hFFFF_FFF0 | 32'(v));
      config_waits = last_waits;
      if (last_waits == 0) begin
        fail("CONFIG write without wait states");
      end
      if (cfg_iter_limit !== clamp_limit(4'(v))) begin
        fail($sformatf("CONFIG %0d completed before the core had it: core %0d",
                       v, cfg_iter_limit));
      end
      expect_read(ADDR_CONFIG, 32'(v), "CONFIG read back");
      if (v == 3) begin
        $display("CONFIG write: %0d wait states", config_waits);
      end
    end

    // Two writes back to back
    apb_write(ADDR_CONFIG, 32'd7);
    apb_write(ADDR_CONFIG, 32'd9);
    if (cfg_iter_limit !== 4'd9) begin
      fail("second of two CONFIG writes lost");
    end

    // ----------------------------------------------------------------
    // Events, counters and interrupts
    // ----------------------------------------------------------------

    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0015);
    for (int trial = 0; trial < 60; trial++) begin
      int b;
      b = trial % 5;
      fork
        begin
          #($urandom_range(0, 3 * PCLK_PERIOD));
          core_pulse(6'(1 << b));
        end
        begin
          wait (dut.u_apb_regs.irq_status[b] === 1'b1);
          if (($realtime - pulse_time) / PCLK_PERIOD > worst_latency) begin
            worst_latency = ($realtime - pulse_time) / PCLK_PERIOD;
          end
        end
      join
      pclk_cycles(2);
      if (irq !== ((5'h15 >> b) & 1'b1)) begin
        fail($sformatf("irq %b for bit %0d", irq, b));
      end
      expect_read(ADDR_IRQ_STATUS, 32'(1 << b), "IRQ_STATUS after an event");
      apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFE0 | 32'(1 << b));
      expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
      if (irq !== 1'b0) begin
        fail("irq high after the clear");
      end
    end
    $display("event to IRQ_STATUS: at most %0.1f pclk cycles", worst_latency);
    if (worst_latency > 10.0) begin
      fail("event took more than 10 pclk cycles");
    end

    // Word drops count without an interrupt bit
    core_pulse(6'b100000);
    pclk_cycles(15);
    for (int r = 0; r < 6; r++) begin
      expect_read(ADDR_FRAMES_DONE + 12'(4 * r), 32'(event_count[r]), "counter");
    end
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a word drop");

    // Event wins over a clear of the same bit
    fork
      begin
        for (int cycle = 0; cycle < 4000; cycle++) begin
          @(posedge core_clk);
          #1;
          events = 6'b000100;
        end
        @(posedge core_clk);
        #1;
        events = '0;
      end
      begin
        for (int trial = 0; trial < 150; trial++) begin
          apb_write(ADDR_IRQ_STATUS, 32'h0000_0004);
        end
      end
    join
    $display("event and clear met %0d times", wins_seen);
    if (wins_seen == 0) begin
      fail("no event met a clear");
    end
    apb_write(ADDR_IRQ_STATUS, 32'h1F);

    // Saturation at 65,535
    for (int cycle = 0; cycle < 66000; cycle++) begin
      @(posedge core_clk);
      #1;
      events = 6'b000001;
    end
    @(posedge core_clk);
    #1;
    events = '0;
    pclk_cycles(15);
    expect_read(ADDR_FRAMES_DONE, 32'd65535, "saturated counter");
    if (event_count[0] != 65535) begin
      fail("reference counter did not saturate");
    end

    // Link state
    link_up = 1'b1;
    pclk_cycles(15);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS with the link up");

    // ----------------------------------------------------------------
    // Core reset alone
    // ----------------------------------------------------------------

    apb_write(ADDR_CONFIG, 32'd5);
    limit_allowed[5] = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    pclk_cycles(10);
    expect_read(ADDR_STATUS, 32'h0000_000B, "STATUS frozen in core reset, bit 3 set");
    expect_read(ADDR_FRAMES_DONE, 32'd65535, "counter frozen in core reset");
    if (cfg_valid !== 1'b0) begin
      fail("cfg_valid high in core reset");
    end

    // A CONFIG write completes at once while the core is in reset
    apb_write(ADDR_CONFIG, 32'd10);
    limit_allowed[10] = 1'b1;
    if (last_waits != 0) begin
      fail($sformatf("CONFIG write in core reset took %0d wait states", last_waits));
    end
    expect_read(ADDR_CONFIG, 32'd10, "CONFIG written in core reset");
    pclk_cycles(5);
    core_rst_n = 1'b1;
    wait (cfg_valid === 1'b1);
    if (cfg_iter_limit !== 4'd10) begin
      fail($sformatf("core limit %0d after its reset, expected 10", cfg_iter_limit));
    end
    pclk_cycles(15);
    expect_read(ADDR_FRAMES_DONE, 32'd0, "counter after core reset");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after core reset");

    // ----------------------------------------------------------------
    // APB reset alone
    // ----------------------------------------------------------------

    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    core_pulse(6'h01);
    pclk_cycles(15);
    if (irq !== 1'b1) begin
      fail("irq low with an enabled event");
    end

    // Ports clear in the first cycle of the synchronized reset, the rest
    // one cycle later
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    pclk_cycles(2);
    if (dut.apb_rst_ports !== 1'b1 || dut.apb_rst !== 1'b0) begin
      fail("reset stages out of step");
    end
    pclk_cycles(1);
    if (irq !== 1'b0 || apb_pready !== 1'b0) begin
      fail("port flops not cleared in the first reset cycle");
    end
    if (dut.u_apb_regs.irq_status == 5'd0) begin
      fail("IRQ_STATUS cleared with the port flops");
    end
    pclk_cycles(1);
    if (dut.u_apb_regs.irq_status != 5'd0) begin
      fail("IRQ_STATUS not cleared one cycle after the ports");
    end

    // The core keeps its configuration
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge core_clk);
      if (cfg_valid !== 1'b1 || cfg_iter_limit !== 4'd10) begin
        fail("core lost its configuration in an APB reset");
        break;
      end
    end
    presetn = 1'b1;
    apb_read(ADDR_CONFIG, value);
    if (value !== 32'hC || cfg_iter_limit !== 4'd12) begin
      fail($sformatf("after APB reset CONFIG %h, core limit %0d", value, cfg_iter_limit));
    end

    // ----------------------------------------------------------------
    // Resets of either side in mid-transfer
    // ----------------------------------------------------------------

    // Counters start equal, so that a snapshot mixing two loads shows
    core_rst_n = 1'b0;
    pclk_cycles(2);
    core_rst_n = 1'b1;
    wait (cfg_valid === 1'b1);
    pclk_cycles(10);
    event_burst = 1'b1;
    fork
      begin : traffic
        forever begin
          case ($urandom_range(0, 3))
            0:       apb_write(ADDR_CONFIG, ($urandom_range(0, 1) != 0) ? 32'd5 : 32'd10);
            1:       apb_read(ADDR_FRAMES_DONE, value);
            2:       apb_write(ADDR_IRQ_STATUS, 32'h1F);
            default: apb_read(ADDR_STATUS, value);
          endcase
          if (presetn !== 1'b1) begin
            wait (presetn === 1'b1);
            @(posedge pclk);
            #1;
          end
        end
      end
      begin : events_all
        forever begin
          @(posedge core_clk);
          #1;
          events = ($urandom_range(0, 2) == 0) ? 6'h3F : 6'h00;
        end
      end
      begin : resets
        for (int trial = 0; trial < 200; trial++) begin
          int side;
          side = $urandom_range(0, 9);
          if ($urandom_range(0, 2) == 0) begin
            #($urandom_range(2, 60) * 1000);
          end else begin
            #($urandom_range(500, 20000) * 1000);
          end
          if (side < 5) begin
            @(posedge core_clk);
            #($urandom_range(1, CORE_PERIOD - 2));
            core_rst_n = 1'b0;
            #($urandom_range(1, 40) * CORE_PERIOD / 4 + 1);
            core_rst_n = 1'b1;
            core_resets++;
          end else if (side < 9) begin
            @(posedge pclk);
            #($urandom_range(1, PCLK_PERIOD - 2));
            presetn = 1'b0;
            #($urandom_range(1, 6) * PCLK_PERIOD / 2 + 1);
            presetn = 1'b1;
            apb_resets++;
          end else begin
            presetn    = 1'b0;
            #($urandom_range(1, 30) * CORE_PERIOD / 3 + 1);
            core_rst_n = 1'b0;
            #($urandom_range(1, 6) * PCLK_PERIOD / 2 + 1);
            presetn    = 1'b1;
            #($urandom_range(1, 30) * CORE_PERIOD / 3 + 1);
            core_rst_n = 1'b1;
            core_resets++;
            apb_resets++;
          end
        end
      end
    join_any
    disable fork;
    events      = '0;
    event_burst = 1'b0;
    core_rst_n  = 1'b1;
    presetn     = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // Both sides settle to a matching configuration and fresh status
    pclk_cycles(40);
    apb_write(ADDR_CONFIG, 32'd5);
    apb_read(ADDR_CONFIG, value);
    if (value !== 32'd5 || cfg_iter_limit !== 4'd5 || cfg_valid !== 1'b1) begin
      fail($sformatf("after the resets CONFIG %h, core limit %0d", value, cfg_iter_limit));
    end
    core_pulse(6'h01);
    pclk_cycles(15);
    expect_read(ADDR_FRAMES_DONE, 32'(event_count[0]), "counter after the resets");

    $display("core resets %0d, APB resets %0d", core_resets, apb_resets);
    $display("handovers %0d, snapshots %0d, torn checks %0d", limit_takes, snapshot_takes,
             torn_checks);
    if (errors == 0) begin
      $display("UNIT PASS cpmd_control");
    end
    $finish;
  end

endmodule
