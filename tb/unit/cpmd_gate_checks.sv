// ====================================================================
// cpmd_gate_checks.sv  Clock gate checks bound into cpmd
// ====================================================================

// --------------------------------------------------------------------
// Shared counts
// --------------------------------------------------------------------

package cpmd_gate_check_pkg;

  localparam int REPORT_LIMIT = 8;

  int unsigned errors;
  int unsigned gate_cycles;
  int unsigned gate_closed;
  int unsigned macro_cycles;
  int unsigned macro_closed;

  // With +gates_open every gate is forced open and only the port
  // trace is written, because the gating checks would all fail.
  function automatic bit gates_forced();
    return $test$plusargs("gates_open");
  endfunction

  function automatic void report(input string check, input string where, input string text,
                                 inout int unsigned count);
    errors++;
    count++;
    if (count <= REPORT_LIMIT)
      $error("GATE %s %s: %s", check, where, text);
  endfunction

endpackage

// --------------------------------------------------------------------
// Every clock gate
// --------------------------------------------------------------------

// The gated clock must pulse in exactly the cycles whose rising edge
// found enable or test_en high. Inputs settle before the falling edge,
// so the enable is taken at the rising edge and the pulses are counted
// from one falling edge to the next.
module cpmd_gate_pulse_check (
  input logic clk,
  input logic enable,
  input logic test_en,
  input logic gated_clk
);

  import cpmd_gate_check_pkg::*;

  logic        open_at_edge = 1'b0;
  bit          known        = 1'b0;
  int unsigned pulses       = 0;
  int unsigned failures     = 0;

  initial begin
    if (gates_forced())
      force u_icg.ENA = 1'b1;
  end

  always @(posedge clk) begin
    open_at_edge = enable | test_en;
    known        = !$isunknown(enable | test_en);
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Forced open, the gate is counted as closed in any cycle without an
  // edge, which shows that the force took hold.
  always @(negedge clk) begin
    if (gates_forced()) begin
      gate_cycles++;
      if (pulses != 1)
        gate_closed++;
    end else if (known) begin
      gate_cycles++;
      if (!open_at_edge)
        gate_closed++;
      if (pulses != int'(open_at_edge))
        report("pulse", $sformatf("%m"),
               $sformatf("%0d gated edges in a cycle with enable %b", pulses, open_at_edge), failures);
    end
    pulses = 0;
  end

endmodule

// --------------------------------------------------------------------
// Memory wrappers
// --------------------------------------------------------------------

// The macro must see a clock edge in exactly the cycles with ce or
// reset high (or scan_en), and its read data and array may change only
// in a cycle with such an edge.
module cpmd_gate_memory_check #(
  parameter int WORDS = 256,
  parameter int BITS  = 128
) (
  input logic            clk,
  input logic            rst,
  input logic            scan_en,
  input logic            ce,
  input logic            macro_clk,
  input logic [BITS-1:0] macro_rdata,
  input logic [BITS-1:0] macro_array [WORDS]
);

  import cpmd_gate_check_pkg::*;

  logic        open_at_edge  = 1'b0;
  bit          known         = 1'b0;
  int unsigned pulses        = 0;
  bit          rdata_changed = 1'b0;
  bit          array_changed = 1'b0;
  int unsigned failures      = 0;

  always @(posedge clk) begin
    open_at_edge = ce | rst | scan_en;
    known        = !$isunknown(ce | rst | scan_en);
  end

  always @(posedge macro_clk) begin
    pulses++;
  end

  always @(macro_rdata) begin
    rdata_changed = 1'b1;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    always @(macro_array[w]) begin
      array_changed = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!gates_forced() && known) begin
      macro_cycles++;
      if (!open_at_edge)
        macro_closed++;
      if (pulses != int'(open_at_edge))
        report("macro clock", $sformatf("%m"),
               $sformatf("%0d macro edges in a cycle with ce|rst %b", pulses, open_at_edge), failures);
      if (pulses == 0 && rdata_changed)
        report("macro output", $sformatf("%m"), "read data changed without a macro edge", failures);
      if (pulses == 0 && array_changed)
        report("macro array", $sformatf("%m"), "contents changed without a macro edge", failures);
    end
    pulses        = 0;
    rdata_changed = 1'b0;
    array_changed = 1'b0;
  end

endmodule

bind cpmd_mem_sample cpmd_gate_memory_check #(.WORDS(256), .BITS(128)) u_gate_memory_check (
  .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .macro_clk (macro_clk),
  .macro_rdata (macro_rdata), .macro_array (u_macro.mem)
);

bind cpmd_mem_apriori cpmd_gate_memory_check #(.WORDS(128), .BITS(64)) u_gate_memory_check (
  .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .macro_clk (macro_clk),
  .macro_rdata (macro_rdata), .macro_array (u_macro.mem)
);

bind cpmd_mem_wide cpmd_gate_memory_check #(.WORDS(64), .BITS(256)) u_gate_memory_check (
  .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .macro_clk (macro_clk),
  .macro_rdata (macro_rdata), .macro_array (u_macro.mem)
);

bind cpmd_clock_gate cpmd_gate_pulse_check u_gate_pulse_check (
  .clk (clk), .enable (enable), .test_en (test_en), .gated_clk (gated_clk)
);

// --------------------------------------------------------------------
// Unit gates
// --------------------------------------------------------------------

// A unit's gated state, sampled at each rising edge of the free clock,
// must hold across every edge at which the gate was closed. Each use
// of the unit must find the gate open in its own cycle, and with a lead
// of one cycle a use that follows a cycle without one must also find it
// open in the cycle before, unless the link stalled in that cycle. A use after an idle
// gate is one with the gate closed, without stall, since the last use.
module cpmd_gate_unit_check #(
  parameter string NAME = "unit",
  parameter int    BITS = 1,
  parameter int    LEAD = 1
) (
  input logic            clk,
  input logic            enable,
  input logic            test_en,
  input logic            stall,
  input logic            use_now,
  input logic [BITS-1:0] state
);

  import cpmd_gate_check_pkg::*;

  logic [BITS-1:0] last_state;
  logic            last_open  = 1'b1;
  logic            last_stall = 1'b0;
  logic            last_use   = 1'b0;
  bit              closed_since_use = 1'b0;
  bit              started    = 1'b0;
  int unsigned     closed     = 0;
  int unsigned     uses       = 0;
  int unsigned     first_uses = 0;
  int unsigned     wakes      = 0;
  int unsigned     hold_failures = 0;
  int unsigned     time_failures = 0;

  always @(posedge clk) begin
    logic open_now;
    open_now = enable | test_en;
    if (!gates_forced() && !$isunknown(open_now)) begin
      if (started && !last_open && state !== last_state)
        report("hold", NAME, "gated state changed across a closed edge", hold_failures);
      if (!open_now) begin
        closed++;
        if (stall !== 1'b1)
          closed_since_use = 1'b1;
      end

      if (use_now === 1'b1) begin
        uses++;
        if (!open_now)
          report("in time", NAME, "gate closed in a use cycle", time_failures);
        if (!last_use) begin
          first_uses++;
          if (closed_since_use)
            wakes++;
          if (LEAD > 0 && !last_open && !last_stall)
            report("in time", NAME, "gate closed in the cycle before a first use", time_failures);
        end
        closed_since_use = 1'b0;
      end
      started = 1'b1;
    end
    last_state = state;
    last_open  = open_now;
    last_stall = stall;
    last_use   = (use_now === 1'b1);
  end

  final begin
    if (!gates_forced())
      $display("GATE unit %s: %0d closed cycles, %0d uses, %0d first uses, %0d after an idle gate",
               NAME, closed, uses, first_uses, wakes);
  end

endmodule

// --------------------------------------------------------------------
// Block level
// --------------------------------------------------------------------

module cpmd_gate_block_check
  import cpmd_pkg::*;
(
  input logic        core_clk,
  input logic        pclk,
  input logic        scan_en,
  input logic        stall,
  input logic        pass_start,
  input logic        step_valid [ENGINES],

  input logic        smp_ready,
  input logic        dec_link_up,
  input logic        dec_tx_valid,
  input logic [40:0] dec_tx_data,
  input logic        dec_tx_slot,
  input logic [1:0]  dec_tx_chan,
  input logic [3:0]  dec_tx_frame,
  input logic        dec_tx_first,
  input logic        dec_tx_last,
  input logic        dec_rx_credit,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        irq,
  input logic [15:0] scan_out
);

  import cpmd_gate_check_pkg::*;

  // ------------------------------------------------------------------
  // Gated state and uses
  // ------------------------------------------------------------------

  localparam int ENGINE_BITS = 8 + 4 * 10 + 1 + 2 + 1 + 32 + 2 + 2 * 128 + 2 * 26;
  localparam int REEST_BITS  = WINDOWS * 20 + ENGINES * 6;
  localparam int LANE_BITS   = 4 + 2 * 16 + 41 + 2 + 10 + 2 * 14;
  localparam int XTX_BITS    = ENGINES * LANE_BITS + 16 * (LINK_BITS + 1);
  localparam int WRITER_BITS = 128 + 2 + 1 + 8 + 2 + 32;

  logic [ENGINE_BITS-1:0] engine_state [ENGINES];
  logic [REEST_BITS-1:0]  reest_state;
  logic [XTX_BITS-1:0]    xtx_state;
  logic [WRITER_BITS-1:0] writer_state;

  logic steps_taken;
  logic writer_use;

  always_comb begin
    steps_taken = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      steps_taken = steps_taken | step_valid[e];
    steps_taken = steps_taken & ~stall;
  end

  assign writer_use = u_writer.take_first | u_writer.take_word;

  // Engines: pass settings and counters, sample landing and estimates
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_check
    always_comb begin
      engine_state[e] = {
        g_engine[e].u_engine.u_sequencer.busy,
        g_engine[e].u_engine.u_sequencer.begin_pass,
        g_engine[e].u_engine.u_sequencer.parity,
        g_engine[e].u_engine.u_sequencer.post,
        g_engine[e].u_engine.smp_tag[0],
        g_engine[e].u_engine.smp_tag[1],
        g_engine[e].u_engine.u_port.tag_valid[0],
        g_engine[e].u_engine.u_port.tag_valid[1],
        g_engine[e].u_engine.u_sequencer.fetch_count,
        g_engine[e].u_engine.u_sequencer.feed_count,
        g_engine[e].u_engine.u_sequencer.back_count,
        g_engine[e].u_engine.u_sequencer.post_count,
        g_engine[e].u_engine.u_sequencer.dslot,
        g_engine[e].u_engine.u_sequencer.sslot,
        g_engine[e].u_engine.u_sequencer.first,
        g_engine[e].u_engine.u_sequencer.desc,
        g_engine[e].u_engine.u_port.tag_stream[0],
        g_engine[e].u_engine.u_port.tag_stream[1],
        g_engine[e].u_engine.smp_word[0],
        g_engine[e].u_engine.smp_word[1],
        g_engine[e].u_engine.est_cur[0],
        g_engine[e].u_engine.est_cur[1]
      };
    end

    cpmd_gate_unit_check #(
      .NAME (e == 0 ? "engine0" : "engine1"),
      .BITS (ENGINE_BITS)
    ) u_check (
      .clk     (core_clk),
      .enable  (g_engine_gate[e].u_gate.enable),
      .test_en (g_engine_gate[e].u_gate.test_en),
      .stall   (stall),
      .use_now (pass_start),
      .state   (engine_state[e])
    );
  end

  // Re-estimator: window results and the step pipelines' valid bits
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign reest_state[20*w +: 20] = {u_reestimator.window_phase[w], u_reestimator.window_timing[w],
                                      u_reestimator.window_amp[w]};
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_step
    assign reest_state[WINDOWS*20 + 6*e +: 6] = {
      u_reestimator.g_engine[e].u_step.s0_valid, u_reestimator.g_engine[e].u_step.s1_valid,
      u_reestimator.g_engine[e].u_step.s2_valid, u_reestimator.g_engine[e].u_step.s3_valid,
      u_reestimator.g_engine[e].u_step.s4_valid, u_reestimator.g_engine[e].u_step.done_valid};
  end

  cpmd_gate_unit_check #(
    .NAME ("reestimator"),
    .BITS (REEST_BITS)
  ) u_reest_check (
    .clk     (core_clk),
    .enable  (u_reest_gate.enable),
    .test_en (u_reest_gate.test_en),
    .stall   (stall),
    .use_now (steps_taken),
    .state   (reest_state)
  );

  // Exchange: lane stages and the transmit FIFO entries
  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    assign xtx_state[LANE_BITS*e +: LANE_BITS] = {
      u_exchange.g_lane[e].u_lane.extrinsic_valid,
      u_exchange.g_lane[e].u_lane.scaled_valid,
      u_exchange.g_lane[e].u_lane.out_valid,
      u_exchange.g_lane[e].u_lane.beat_valid,
      u_exchange.g_lane[e].u_lane.held_llr[0],
      u_exchange.g_lane[e].u_lane.held_llr[1],
      u_exchange.g_lane[e].u_lane.beat_data,
      u_exchange.g_lane[e].u_lane.held_valid,
      u_exchange.g_lane[e].u_lane.out_symbol,
      u_exchange.g_lane[e].u_lane.extrinsic_hi,
      u_exchange.g_lane[e].u_lane.extrinsic_lo};
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign xtx_state[ENGINES*LANE_BITS + (LINK_BITS+1)*i +: LINK_BITS+1] = u_exchange.u_tx_link.entry[i];
  end

  cpmd_gate_unit_check #(
    .NAME ("exchange"),
    .BITS (XTX_BITS)
  ) u_xtx_check (
    .clk     (core_clk),
    .enable  (u_xtx_gate.enable),
    .test_en (u_xtx_gate.test_en),
    .stall   (stall),
    .use_now (steps_taken),
    .state   (xtx_state)
  );

  // Sample writer: packing and frame registers
  assign writer_state = {u_writer.mem_data, u_writer.mem_slot, u_writer.mem_half, u_writer.mem_addr,
                         u_writer.done_chan, u_writer.done_desc};

  // The writer's request is the smp_ port capture register itself, the
  // earliest registered form of a word, so its gate opens in the cycle
  // of the first word and not one before. A lead of one cycle would take
  // another free-running stage of 173 bits.
  cpmd_gate_unit_check #(
    .NAME ("writer"),
    .BITS (WRITER_BITS),
    .LEAD (0)
  ) u_writer_check (
    .clk     (core_clk),
    .enable  (u_writer_gate.enable),
    .test_en (u_writer_gate.test_en),
    .stall   (1'b0),
    .use_now (writer_use),
    .state   (writer_state)
  );

  // ------------------------------------------------------------------
  // Port trace
  // ------------------------------------------------------------------

  // Outputs as they stand at each rising edge of their own clock, with
  // the time, so that two runs compare line by line.
  int trace_file = 0;

  initial begin
    string trace_name;
    if ($value$plusargs("gate_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        $fatal(1, "GATE cannot write the port trace %s", trace_name);
    end
  end

  always @(posedge core_clk) begin
    if (trace_file != 0)
      $fdisplay(trace_file, "%0t core %b %b %b %h %b %h %h %b %b %b %h", $time,
                smp_ready, dec_link_up, dec_tx_valid, dec_tx_data, dec_tx_slot, dec_tx_chan,
                dec_tx_frame, dec_tx_first, dec_tx_last, dec_rx_credit, scan_out);
  end

  always @(posedge pclk) begin
    if (trace_file != 0)
      $fdisplay(trace_file, "%0t apb %h %b %b %b", $time, apb_prdata, apb_pready, apb_pslverr, irq);
  end

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------

  final begin
    if (trace_file != 0)
      $fclose(trace_file);
    if (gates_forced()) begin
      $display("GATE gates   %8d cycles, %8d without an edge", gate_cycles, gate_closed);
      if (gate_cycles > 0 && gate_closed == 0)
        $display("GATE OPEN PASS");
      else
        $error("GATE OPEN FAIL: the forced gates missed %0d edges", gate_closed);
    end else begin
      $display("GATE gates   %8d cycles, %8d closed", gate_cycles, gate_closed);
      $display("GATE macros  %8d cycles, %8d closed", macro_cycles, macro_closed);
      if (gate_cycles == 0 || macro_cycles == 0)
        $error("GATE no gate or macro was seen");
      if (errors == 0 && gate_cycles > 0 && macro_cycles > 0)
        $display("GATE PASS");
      else
        $display("GATE FAIL: %0d errors", errors);
    end
  end

endmodule

bind cpmd cpmd_gate_block_check u_gate_block_check (
  .core_clk (core_clk), .pclk (pclk), .scan_en (scan_en), .stall (stall),
  .pass_start (pass_start), .step_valid (step_valid),
  .smp_ready (smp_ready), .dec_link_up (dec_link_up), .dec_tx_valid (dec_tx_valid),
  .dec_tx_data (dec_tx_data), .dec_tx_slot (dec_tx_slot), .dec_tx_chan (dec_tx_chan),
  .dec_tx_frame (dec_tx_frame), .dec_tx_first (dec_tx_first), .dec_tx_last (dec_tx_last),
  .dec_rx_credit (dec_rx_credit), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
  .apb_pslverr (apb_pslverr), .irq (irq), .scan_out (scan_out)
);
