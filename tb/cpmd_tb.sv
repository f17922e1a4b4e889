// ====================================================================
// cpmd_tb.sv  Self-checking top-level testbench of cpmd
// ====================================================================

module cpmd_tb;

  // The clocks need picoseconds whatever the default time scale
  timeunit 1ns;
  timeprecision 1ps;

  import cpmd_model_pkg::*;
  import cpmd_wavegen_pkg::*;
  import cpmd_tb_pkg::*;

  // ------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------

  // Tag of the first complete frame after a core reset
  localparam int TAG_FIRST        = 0;

  // Edges from a reset port falling to its outputs being low: two
  // synchronizer stages and the port flop
  localparam int RESET_EDGES      = 3;

  // pclk edges from the one that first sees core_rst_n change until a
  // read of STATUS bit 3 may show it, and until every read must
  localparam int RESET_BIT_EARLY  = 2;
  localparam int RESET_BIT_LATE   = 3;

  // pclk edges from the release edge R of an APB reset to the first
  // edge that can raise apb_pready behind the reset handover. The logic
  // reset is seen up to R + 2, the request rises at R + 3 at the
  // earliest, and its acknowledge crosses two synchronizer stages.
  localparam int HANDOVER_EDGES   = 6;

  // Oldest snapshot that a read may return, in pclk cycles of 10 ns:
  // the 10.6 of I 4.3 at the read's completion, plus half a cycle to the
  // edge at which the bench takes the data and the core's capture lag.
  localparam int SNAPSHOT_AGE     = 12;

  // Core cycles after an acknowledged configuration within which a
  // first pass may still have latched the previous limit
  localparam int LIMIT_SETTLE     = 700;

  // Cycles that a beat may still arrive after the link went down
  localparam int DOWN_GRACE       = 2;

  // Cycles the decoder waits after the link comes up before it
  // announces its entries
  localparam int ANNOUNCE_DELAY   = 4;

  // Core cycles from a frame's stop report until smp_ready shows its
  // sample slot free again, which covers the estimate update and the
  // release with a wide margin
  localparam int RELEASE_CYCLES   = 200;

  // Core cycles that the core may take to leave a reset released in
  // test mode, which includes the configuration handover
  localparam int TEST_RELEASE     = 400;

  localparam int ERROR_LIMIT      = 40;
  localparam int STALL_LIMIT      = 30000;
  localparam int APB_TIMEOUT      = 3000;
  localparam int SNAPSHOT_CYCLES  = 600;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        core_clk        = 1'b0;
  logic        core_rst_n      = 1'b0;
  logic        pclk            = 1'b0;
  logic        presetn         = 1'b0;

  logic        smp_valid       = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data        = '0;
  logic        smp_first       = 1'b0;
  logic [1:0]  smp_chan        = '0;
  logic [31:0] smp_desc        = '0;

  logic        dec_link_up;
  logic        dec_peer_up     = 1'b0;
  logic        dec_tx_valid;
  logic [40:0] dec_tx_data;
  logic        dec_tx_slot;
  logic [1:0]  dec_tx_chan;
  logic [3:0]  dec_tx_frame;
  logic        dec_tx_first;
  logic        dec_tx_last;
  logic        dec_tx_credit   = 1'b0;
  logic        dec_rx_valid    = 1'b0;
  logic [40:0] dec_rx_data     = '0;
  logic        dec_rx_slot     = 1'b0;
  logic        dec_rx_credit;
  logic        dec_stop_valid  = 1'b0;
  logic        dec_stop_slot   = 1'b0;

  logic        apb_psel        = 1'b0;
  logic        apb_penable     = 1'b0;
  logic        apb_pwrite      = 1'b0;
  logic [11:0] apb_paddr       = '0;
  logic [31:0] apb_pwdata      = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [15:0] scan_in         = '0;
  logic [15:0] scan_out;

  cpmd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_chan       (smp_chan),
    .smp_desc       (smp_desc),
    .dec_link_up    (dec_link_up),
    .dec_peer_up    (dec_peer_up),
    .dec_tx_valid   (dec_tx_valid),
    .dec_tx_data    (dec_tx_data),
    .dec_tx_slot    (dec_tx_slot),
    .dec_tx_chan    (dec_tx_chan),
    .dec_tx_frame   (dec_tx_frame),
    .dec_tx_first   (dec_tx_first),
    .dec_tx_last    (dec_tx_last),
    .dec_tx_credit  (dec_tx_credit),
    .dec_rx_valid   (dec_rx_valid),
    .dec_rx_data    (dec_rx_data),
    .dec_rx_slot    (dec_rx_slot),
    .dec_rx_credit  (dec_rx_credit),
    .dec_stop_valid (dec_stop_valid),
    .dec_stop_slot  (dec_stop_slot),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  string       test_name       = "workload";
  int          seed            = 1;
  int          errors          = 0;
  bit          abort_run       = 1'b0;
  bit          run_ended       = 1'b0;
  int          cycle           = 0;
  int          cycle_limit     = 200000;
  int          last_progress   = 0;

  // One generator a process, so that no simulator's ordering of
  // processes in a time step can move a draw
  tb_random    random;
  tb_random    stimulus;
  tb_random    apb_random;
  tb_random    test_random;
  cpmd_wavegen wavegen;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) abort_run = 1'b1;
  endfunction

  function automatic void note(input string text);
    $display("INFO cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  int      core_high_ps    = 370;
  int      core_low_ps     = 371;
  int      func_period_ps  = 741;
  realtime core_rise_time  = -1.0;
  realtime pclk_rise_time  = -1.0;

  function automatic void set_core_period(input int period_ps);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
  endfunction

  initial begin : core_clock
    forever begin
      #(core_low_ps * 1ps);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so that its edges drift against core_clk
  initial begin : apb_clock
    #(3217 * 1ps);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(5000 * 1ps);
      pclk = 1'b0;
      #(5000 * 1ps);
    end
  end

  // ------------------------------------------------------------------
  // Output timing and four-state checks
  // ------------------------------------------------------------------

  bit core_checks = 1'b0;
  bit apb_checks  = 1'b0;
  int core_reset_edges = 0;
  int apb_reset_edges  = 0;

  always @(smp_ready or dec_link_up or dec_tx_valid or dec_tx_data or dec_tx_slot or
           dec_tx_chan or dec_tx_frame or dec_tx_first or dec_tx_last or dec_rx_credit)
    if (core_checks && $realtime != core_rise_time)
      fail($sformatf("core output changed at %0.3f ns, away from the core_clk edge at %0.3f ns",
                     $realtime / 1ns, core_rise_time / 1ns));

  always @(apb_prdata or apb_pready or apb_pslverr or irq)
    if (apb_checks && $realtime != pclk_rise_time)
      fail($sformatf("APB output changed at %0.3f ns, away from the pclk edge at %0.3f ns",
                     $realtime / 1ns, pclk_rise_time / 1ns));

  always @(scan_out)
    if (core_checks && apb_checks && $realtime != core_rise_time && $realtime != pclk_rise_time)
      fail($sformatf("scan_out changed at %0.3f ns, away from every clock edge", $realtime / 1ns));

  // While scan_en is high the stitched port flops shift chain data, so
  // the count of reset edges starts again once the shift ends.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && scan_en !== 1'b1) core_reset_edges <= core_reset_edges + 1;
    else                                         core_reset_edges <= 0;
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1 && scan_en !== 1'b1) apb_reset_edges <= apb_reset_edges + 1;
    else                                      apb_reset_edges <= 0;
  end

  // pclk edges that first see core_rst_n low and high again
  int pclk_edges      = 0;
  int core_low_edge   = -100;
  int core_high_edge  = -100;
  bit core_low_seen   = 1'b0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (core_rst_n !== 1'b1 && !core_low_seen) begin
      core_low_seen = 1'b1;
      core_low_edge = pclk_edges;
    end else if (core_rst_n === 1'b1 && core_low_seen) begin
      core_low_seen  = 1'b0;
      core_high_edge = pclk_edges;
    end
  end

  bit core_fall_noted = 1'b1;
  bit apb_fall_noted  = 1'b1;

  always @(negedge core_clk) begin
    if (core_reset_edges == 0) core_fall_noted = 1'b0;
    else if (!core_fall_noted && core_checks &&
             {smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up} === 4'b0000) begin
      core_fall_noted = 1'b1;
      note($sformatf("core outputs low %0d core_clk edges into core reset", core_reset_edges));
    end
    if (core_checks && $isunknown({smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up}))
      fail($sformatf("core control output unknown: smp_ready %b dec_tx_valid %b dec_rx_credit %b dec_link_up %b",
                     smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up));
    if (core_reset_edges >= RESET_EDGES &&
        {smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up} !== 4'b0000)
      fail($sformatf("core output high %0d edges into core reset: smp_ready %b dec_tx_valid %b dec_rx_credit %b dec_link_up %b",
                     core_reset_edges, smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up));
  end

  always @(negedge pclk) begin
    if (apb_reset_edges == 0) apb_fall_noted = 1'b0;
    else if (!apb_fall_noted && apb_checks && {apb_pready, irq} === 2'b00) begin
      apb_fall_noted = 1'b1;
      note($sformatf("apb_pready and irq low %0d pclk edges into APB reset", apb_reset_edges));
    end
    if (apb_checks && $isunknown({apb_pready, irq}))
      fail($sformatf("APB control output unknown: apb_pready %b irq %b", apb_pready, irq));
    if (apb_reset_edges >= RESET_EDGES && {apb_pready, irq} !== 2'b00)
      fail($sformatf("APB output high %0d edges into APB reset: apb_pready %b irq %b",
                     apb_reset_edges, apb_pready, irq));
  end

  // ------------------------------------------------------------------
  // Expected counters and interrupt bits
  // ------------------------------------------------------------------

  int       count_total [COUNTERS] = '{default: 0};
  int       event_index [$];
  int       event_cycle [$];
  bit [4:0] irq_expect     = '0;
  bit [4:0] irq_enable     = '0;
  logic [31:0] config_value = CONFIG_RESET;

  function automatic void count_event(input int index);
    count_total[index]++;
    event_index.push_back(index);
    event_cycle.push_back(cycle);
    case (index)
      CNT_DONE:    irq_expect[IRQ_DONE]      = 1'b1;
      CNT_CUT:     irq_expect[IRQ_CUT]       = 1'b1;
      CNT_STOPS:   irq_expect[IRQ_STOP_DROP] = 1'b1;
      CNT_BEATS:   irq_expect[IRQ_BEAT_DROP] = 1'b1;
      CNT_ABORTED: irq_expect[IRQ_ABORT]     = 1'b1;
      default:     ;
    endcase
  endfunction

  function automatic void clear_counts();
    foreach (count_total[i]) count_total[i] = 0;
    event_index.delete();
    event_cycle.delete();
  endfunction

  function automatic int saturated(input int count);
    return (count > COUNTER_MAX) ? COUNTER_MAX : count;
  endfunction

  function automatic int count_at(input int index, input int at_cycle);
    int total;
    total = 0;
    foreach (event_index[i]) if (event_index[i] == index && event_cycle[i] <= at_cycle) total++;
    return saturated(total);
  endfunction

  // ------------------------------------------------------------------
  // Iteration limit in force in the core
  // ------------------------------------------------------------------

  // A change reaches the core at an acknowledge that the bench sees
  // only through apb_pready, so every limit that may have been in force
  // at a first pass stays a candidate for LIMIT_SETTLE cycles.
  int limit_mask     = 1 << LIMIT_MAX;
  int limit_final    = LIMIT_MAX;
  int limit_pending  = 0;
  int limit_settle   = 0;

  function automatic void limit_change_begin(input int limit);
    limit_mask[limit] = 1'b1;
    limit_final = limit;
    limit_pending++;
  endfunction

  function automatic void limit_change_end();
    if (limit_pending > 0) limit_pending--;
    limit_settle = cycle + LIMIT_SETTLE;
  endfunction

  function automatic int limit_candidates();
    if (limit_pending == 0 && cycle >= limit_settle) limit_mask = 1 << limit_final;
    return limit_mask;
  endfunction

  // ------------------------------------------------------------------
  // Decoding slots as the bench sees them
  // ------------------------------------------------------------------

  slot_state_t slot_state    [2];
  tb_frame     slot_frame    [2];
  int          slot_beats    [2];
  bit          slot_final    [2];
  bit          slot_seen     [2][PASS_BEATS];
  llr_t        slot_expect   [2][CODE_BITS];
  llr_t        slot_received [2][CODE_BITS];
  int          slot_words    [2];
  int          slot_misses   [2];

  int          passes_checked  = 0;
  int          beats_checked   = 0;
  int          frames_done     = 0;
  int          frames_aborted  = 0;
  int          pass_ends [$];
  int          codeword_ends [$];
  int          seq_first_cycle [int];
  int          seq_end_cycle [int];
  int          seq_done_rank [int];
  int          expect_limit [int];
  int          last_expected_seq = 0;
  action_t     plan [int];
  int          hold_cycles     = 4000;

  // ------------------------------------------------------------------
  // Sample source
  // ------------------------------------------------------------------

  bit       source_on       = 1'b0;
  int       source_frames   = 1000000;
  int       source_gap      = 0;
  real      noise_sigma     = 10.0;
  int       frames_made     = 0;
  int       complete_count  = 0;
  int       seq_count       = 0;
  int       next_chan       = 0;
  tb_frame  source_frame    = null;
  bit       source_active   = 1'b0;
  int       source_word     = 0;
  bit       offering        = 1'b0;
  bit       ready_q         = 1'b0;
  bit       offer_stray     = 1'b0;
  bit       frame_open      = 1'b0;
  int       stray_left      = 0;
  int       cut_plan [int];
  int       stray_plan [int];
  int       desc_plan [int];
  int       pause_plan [int];
  int       pause_left      = 0;
  bit       pause_done      = 1'b0;
  int       cut_wait [int];
  int       open_after_seq  = -1;
  int       ready_low_free  = 0;
  tb_frame  waiting [$];
  cpmd_frame_order frame_order = new();

  function automatic tb_frame make_frame();
    tb_frame frame;
    logic [31:0] samples [FRAME_WORDS];
    logic [31:0] desc;
    bit          codeword [CODE_BITS];
    frame = new(frames_made);
    foreach (codeword[i]) codeword[i] = stimulus.chance(50);
    wavegen.make_frame(codeword, noise_sigma, samples, desc);
    if (desc_plan.exists(frames_made)) begin
      if (desc_plan[frames_made] == 0) desc[30:23] = 8'd0;
      else                             desc[31]    = 1'b1;
    end
    frame.codeword = codeword;
    frame.samples  = samples;
    frame.desc     = desc;
    frame.chan     = 2'(next_chan);
    frame.cut_at   = cut_plan.exists(frames_made) ? cut_plan[frames_made] : FRAME_WORDS;
    if (stray_plan.exists(frames_made)) stray_left = stray_plan[frames_made];
    next_chan = (next_chan + 1) % 4;
    frames_made++;
    return frame;
  endfunction

  function automatic int frames_held();
    int held;
    held = waiting.size();
    for (int s = 0; s < 2; s++) if (slot_state[s] != SLOT_FREE) held++;
    return held;
  endfunction

  // A planned cut can wait until an older frame has ended and its slot
  // has been released
  function automatic bit open_allowed();
    if (open_after_seq < 0) return 1'b1;
    if (!seq_end_cycle.exists(open_after_seq) || cycle < seq_end_cycle[open_after_seq] + RELEASE_CYCLES)
      return 1'b0;
    open_after_seq = -1;
    return 1'b1;
  endfunction

  function automatic void source_step(input bit quiet);
    bit valid;
    bit ready;
    bit first;

    ready = (smp_ready === 1'b1);
    if (quiet) begin
      source_active = 1'b0;
      source_word  = 0;
      offering     = 1'b0;
      frame_open   = 1'b0;
      smp_valid   = 1'b0;
      return;
    end

    // Writer rules from the previous decision. With the last word to go
    // and no other sample slot free, the writer may drop smp_ready for
    // single cycles, each after a cycle in which that word could have
    // been taken, because it sees transfers a cycle late.
    if (frame_open && !ready &&
        !(source_word == FRAME_WORDS - 1 && frames_held() >= SAMPLE_SLOTS - 1 && ready_q))
      fail($sformatf("smp_ready low while a frame is open, %0d words taken", source_word));
    ready_q = ready;
    if (!frame_open && frames_held() >= SAMPLE_SLOTS && smp_ready !== 1'b0)
      fail($sformatf("smp_ready high between frames with all %0d sample slots held", SAMPLE_SLOTS));

    // Next word, held until taken
    if (!offering) begin
      if (!source_active && stray_left == 0 && source_on && frames_made < source_frames &&
          open_allowed()) begin
        source_frame  = make_frame();
        source_active = 1'b1;
      end
      offer_stray = (stray_left > 0) && !frame_open && source_word == 0;
      offering = (offer_stray || source_active) && !stimulus.chance(source_gap);

      // planned pause ahead of a frame's last word
      if (source_active && source_word == FRAME_WORDS - 1 && !pause_done &&
          pause_plan.exists(source_frame.number)) begin
        pause_left = pause_plan[source_frame.number];
        pause_done = 1'b1;
      end
      if (pause_left > 0) begin
        pause_left--;
        offering = 1'b0;
      end
    end

    valid = offering;
    first = 1'b0;
    if (valid && offer_stray) begin
      smp_data  = stimulus.next();
      smp_first = 1'b0;
      smp_chan  = 2'(stimulus.next());
      smp_desc  = stimulus.next();
    end else if (valid) begin
      first = (source_word == 0);
      smp_data  = source_frame.samples[source_word];
      smp_first = first;
      smp_chan  = first ? source_frame.chan : 2'(stimulus.next());
      smp_desc  = first ? source_frame.desc : stimulus.next();
    end else begin
      smp_data  = stimulus.next();
      smp_first = stimulus.chance(20);
      smp_chan  = 2'(stimulus.next());
      smp_desc  = stimulus.next();
    end
    smp_valid = valid;

    if (!(valid && ready)) return;

    // Word taken at the next edge
    offering = 1'b0;
    last_progress = cycle;
    if (offer_stray) begin
      stray_left--;
      count_event(CNT_WORDS);
      return;
    end
    if (first) begin
      if (frame_open) count_event(CNT_CUT);
      else if (frames_held() >= SAMPLE_SLOTS) fail("frame opened with no free sample slot");
      frame_open = 1'b1;
    end
    source_word++;
    if (source_word == FRAME_WORDS) begin
      frame_open = 1'b0;
      source_frame.seq = seq_count;
      source_frame.tag = 4'((complete_count + TAG_FIRST) % 16);
      source_frame.build_model();
      waiting.push_back(source_frame);
      frame_order.complete(source_frame.seq);
      complete_count++;
      seq_count++;
      source_active = 1'b0;
      source_word   = 0;
      pause_done    = 1'b0;
    end else if (source_word == source_frame.cut_at) begin
      // The next frame's first word cuts this one
      source_active = 1'b0;
      source_word   = 0;
      if (cut_wait.exists(source_frame.number)) open_after_seq = cut_wait[source_frame.number];
    end
  endfunction

  function automatic int plan_key(input int seq, input int pass);
    return seq * 16 + pass;
  endfunction

  function automatic action_t plan_of(input int seq, input int pass);
    int key;
    key = plan_key(seq, pass);
    return plan.exists(key) ? plan[key] : ACT_DEFAULT;
  endfunction

  function automatic void slot_clear(input int slot);
    slot_state[slot] = SLOT_FREE;
    slot_frame[slot] = null;
    slot_beats[slot] = 0;
    slot_words[slot] = 0;
  endfunction

  function automatic void start_pass(input int slot);
    tb_frame frame;
    int      pass;
    bit      final_pass;
    frame = slot_frame[slot];
    frame.passes++;
    pass = frame.passes;
    final_pass = (dec_tx_last === 1'b1);
    if (final_pass && !frame.may_be_final(pass))
      fail($sformatf("dec_tx_last high on pass %0d of frame %0d, latched limit among%s",
                     pass, frame.seq, frame.limits_text()));
    else if (!final_pass && !frame.may_go_on(pass))
      fail($sformatf("dec_tx_last low on pass %0d of frame %0d, latched limit among%s",
                     pass, frame.seq, frame.limits_text()));
    frame.narrow(pass, final_pass);
    if (frame.limit_mask == 0) frame.limit_mask = final_pass ? (1 << pass) : (1 << LIMIT_MAX);
    slot_final[slot] = final_pass;
    frame.model.run_pass(frame.reply, final_pass, slot_expect[slot]);
    for (int a = 0; a < PASS_BEATS; a++) slot_seen[slot][a] = 1'b0;
    slot_beats[slot]  = 0;
    slot_misses[slot] = 0;
    slot_words[slot]  = 0;
    slot_state[slot]  = SLOT_PASS;
    last_pass_slot    = slot;
  endfunction

  function automatic bit bind_frame(input int slot);
    int index;
    index = -1;
    foreach (waiting[i])
      if (index < 0 && waiting[i].tag == dec_tx_frame) index = i;
    if (index < 0) begin
      fail($sformatf("beat on slot %0d with tag %0d channel %0d first %b: no waiting frame has that tag",
                     slot, dec_tx_frame, dec_tx_chan, dec_tx_first));
      return 1'b0;
    end
    if (waiting[index].seq != frame_order.next_frame())
      fail($sformatf("frame %0d (tag %0d) started on slot %0d ahead of the older complete frame %0d",
                     waiting[index].seq, waiting[index].tag, slot, frame_order.next_frame()));
    frame_order.started(waiting[index].seq);
    if (dec_tx_first !== 1'b1)
      fail($sformatf("first beat of frame %0d on slot %0d has dec_tx_first %b",
                     waiting[index].seq, slot, dec_tx_first));
    slot_frame[slot] = waiting[index];
    waiting.delete(index);
    slot_frame[slot].limit_mask = limit_candidates();
    seq_first_cycle[slot_frame[slot].seq] = cycle;
    return 1'b1;
  endfunction

  function automatic void observe_beat();
    int      slot;
    int      address;
    tb_frame frame;
    llr_t    seen;
    llr_t    expected;

    slot = int'(dec_tx_slot);
    if ($isunknown({dec_tx_slot, dec_tx_data, dec_tx_chan, dec_tx_frame, dec_tx_first, dec_tx_last})) begin
      fail($sformatf("dec_tx beat with unknown bits: slot %b data %h", dec_tx_slot, dec_tx_data));
      return;
    end
    case (slot_state[slot])
      SLOT_FREE: begin
        if (!bind_frame(slot)) return;
        start_pass(slot);
      end
      SLOT_ANSWERED: start_pass(slot);
      SLOT_PASS: ;
      default: begin
        fail($sformatf("beat on slot %0d (frame %0d) while the slot waits for its %s",
                       slot, slot_frame[slot].seq,
                       slot_state[slot] == SLOT_WAIT_FINAL ? "final stop report" : "reply"));
        return;
      end
    endcase

    frame = slot_frame[slot];
    address = int'(dec_tx_data[8:0]);
    if (dec_tx_chan !== frame.chan)
      fail($sformatf("dec_tx_chan of frame %0d: expected %0d, seen %0d", frame.seq, frame.chan, dec_tx_chan));
    if (dec_tx_frame !== frame.tag)
      fail($sformatf("dec_tx_frame of frame %0d: expected %0d, seen %0d", frame.seq, frame.tag, dec_tx_frame));
    if (dec_tx_first !== (frame.passes == 1))
      fail($sformatf("dec_tx_first on pass %0d of frame %0d: expected %b, seen %b",
                     frame.passes, frame.seq, frame.passes == 1, dec_tx_first));
    if (dec_tx_last !== slot_final[slot])
      fail($sformatf("dec_tx_last changed within pass %0d of frame %0d: expected %b, seen %b",
                     frame.passes, frame.seq, slot_final[slot], dec_tx_last));
    if (slot_seen[slot][address])
      fail($sformatf("address %0d sent twice in pass %0d of frame %0d", address, frame.passes, frame.seq));
    slot_seen[slot][address] = 1'b1;

    for (int j = 0; j < 4; j++) begin
      seen     = dec_tx_data[9 + 8 * j +: 8];
      expected = slot_expect[slot][4 * address + j];
      slot_received[slot][4 * address + j] = seen;
      if (seen !== expected) begin
        slot_misses[slot]++;
        if (slot_misses[slot] <= 4)
          fail($sformatf("dec_tx_data llr%0d of address %0d, pass %0d of frame %0d (slot %0d): expected %0d, seen %0d",
                         j, address, frame.passes, frame.seq, slot, expected, seen));
        else errors++;
      end
    end

    beats_checked++;
    slot_beats[slot]++;
    last_progress = cycle;
    if (stale_armed(slot)) send_stale(slot);
    if (slot_beats[slot] == PASS_BEATS) pass_done(slot);
  endfunction

  // ------------------------------------------------------------------
  // Decoder model: answers
  // ------------------------------------------------------------------

  int       turn_min       = 0;
  int       turn_max       = 0;
  int       final_min      = 0;
  int       final_max      = 0;
  bit       early_stop     = 1'b0;
  bit       drain_mode     = 1'b0;
  bit       interleave     = 1'b0;
  tb_reply  replies [$];
  tb_reply  odd_reply      = null;
  bit       odd_pending    = 1'b0;
  stop_t    stops [$];
  logic [40:0] stray_beats [$];
  int       stray_slots [$];
  int       stop_flood     = 0;

  function automatic bit hard_match(input int slot);
    tb_frame frame;
    frame = slot_frame[slot];
    for (int i = 0; i < CODE_BITS; i++)
      if ((slot_received[slot][i] > 0) != frame.codeword[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void queue_stop(input int slot, input int due, input bit stale);
    stop_t stop;
    stop.slot = slot;
    stop.due_cycle = due;
    stop.frame_number = (slot_state[slot] != SLOT_FREE) ? slot_frame[slot].seq : -1;
    stop.stale = stale;
    stops.push_back(stop);
  endfunction

  function automatic bit stale_armed(input int slot);
    return slot_beats[slot] == 200 &&
           plan_of(slot_frame[slot].seq, slot_frame[slot].passes) == ACT_STALE;
  endfunction

  function automatic void send_stale(input int slot);
    queue_stop(slot, cycle + 1, 1'b1);
    stray_beats.push_back({stimulus.next(), 9'(2 * stimulus.below(REPLY_WORDS))});
    stray_slots.push_back(slot);
  endfunction

  function automatic void pass_done(input int slot);
    tb_frame frame;
    action_t action;
    tb_reply reply;
    int      turn;

    frame = slot_frame[slot];
    passes_checked++;
    pass_ends.push_back(cycle);
    slot_state[slot] = slot_final[slot] ? SLOT_WAIT_FINAL : SLOT_WAIT;
    action = plan_of(frame.seq, frame.passes);
    turn = random.range(turn_min, turn_max);

    if (slot_final[slot]) begin
      if (expect_limit.exists(frame.seq) && expect_limit[frame.seq] != frame.passes)
        fail($sformatf("frame %0d ran %0d passes, the limit it should have latched is %0d",
                       frame.seq, frame.passes, expect_limit[frame.seq]));
      if (action == ACT_HOLD) queue_stop(slot, cycle + hold_cycles, 1'b0);
      else                    queue_stop(slot, cycle + 1 + random.range(final_min, final_max), 1'b0);
      return;
    end

    if (drain_mode) action = ACT_STOP;
    if (action == ACT_DEFAULT || action == ACT_STALE)
      action = (early_stop && hard_match(slot)) ? ACT_STOP : ACT_REPLY;
    if (action == ACT_STOP || action == ACT_STOP_TWICE) begin
      queue_stop(slot, cycle + 1 + turn, 1'b0);
      return;
    end
    if (action == ACT_HOLD) begin
      queue_stop(slot, cycle + hold_cycles, 1'b0);
      return;
    end

    reply = new(slot, frame.seq, cycle + 1 + turn, action, random);
    for (int i = 0; i < CODE_BITS; i++)
      reply.llr[i] = reply_llr(slot_received[slot][i], frame.codeword[i]);
    replies.push_back(reply);
  endfunction

  function automatic void frame_end(input int slot);
    tb_frame frame;
    frame = slot_frame[slot];
    if (slot_final[slot]) codeword_ends.push_back(cycle);
    else if (expect_limit.exists(frame.seq))
      fail($sformatf("frame %0d ended by a stop on pass %0d, before the limit %0d it should have latched",
                     frame.seq, frame.passes, expect_limit[frame.seq]));
    seq_end_cycle[frame.seq] = cycle;
    seq_done_rank[frame.seq] = frames_done;
    count_event(CNT_DONE);
    frames_done++;
    slot_clear(slot);
    last_progress = cycle;
  endfunction

  // ------------------------------------------------------------------
  // Decoder model: link and credits
  // ------------------------------------------------------------------

  int  credits_n        = 16;
  int  tx_free_percent  = 100;
  int  tx_withhold      = 0;
  int  rx_credit_delay  = 0;
  bit  peer_request     = 1'b0;
  int  peer_down_left   = 0;
  bit  peer_hold        = 1'b0;
  bit  link_drop_long   = 1'b0;
  int  last_pass_slot   = 0;
  int  link_drop_beats  = -1;
  int  link_drop_seq    = -1;
  bit  link_drop_final  = 1'b0;
  int  link_drops       = 0;

  bit  link_seen        = 1'b0;
  int  link_up_cycle    = 0;
  int  down_grace       = 0;
  int  tx_announce      = 0;
  int  tx_given         = 0;
  int  tx_taken         = 0;
  int  tx_occupancy     = 0;
  int  tx_withhold_end  = 0;
  int  rx_pool          = 0;
  int  rx_arrivals [$];
  int  rx_credits_seen  = 0;
  int  rx_beats_sent    = 0;

  bit  pair_open        = 1'b0;
  int  pair_slot        = 0;
  int  pair_address     = 0;
  int  pair_gap         = 0;

  bit  core_quiet       = 1'b1;
  bit  expect_link      = 1'b0;
  bit  link_out_q       = 1'b0;
  bit  core_release     = 1'b0;
  realtime core_release_time = -1.0e9;

  function automatic void link_reset_state();
    tx_announce  = credits_n;
    tx_given     = 0;
    tx_taken     = 0;
    tx_occupancy = 0;
    rx_pool      = 0;
    rx_arrivals.delete();
    rx_credits_seen = 0;
    rx_beats_sent   = 0;
    replies.delete();
    odd_pending = 1'b0;
    stops.delete();
    stray_beats.delete();
    stray_slots.delete();
    pair_open = 1'b0;
  endfunction

  function automatic void link_went_down();
    int aborted;
    aborted = 0;
    for (int s = 0; s < 2; s++) begin
      if (slot_state[s] != SLOT_FREE) begin
        aborted++;
        seq_end_cycle[slot_frame[s].seq] = -cycle;
      end
      slot_clear(s);
    end
    if (!core_quiet) begin
      for (int i = 0; i < aborted; i++) count_event(CNT_ABORTED);
      frames_aborted += aborted;
      if (aborted > 0) note($sformatf("link down, %0d frames aborted", aborted));
    end
    link_reset_state();
    down_grace = DOWN_GRACE;
  endfunction

  function automatic bit pass_running_at(input int beats);
    for (int s = 0; s < 2; s++)
      if (slot_state[s] == SLOT_PASS && slot_beats[s] == beats &&
          slot_state[1 - s] != SLOT_FREE &&
          (link_drop_seq < 0 || slot_frame[s].seq >= link_drop_seq) &&
          (!link_drop_final || slot_state[1 - s] == SLOT_WAIT_FINAL))
        return 1'b1;
    return 1'b0;
  endfunction

  // Credit for dec_tx: beats use credits pulsed in earlier cycles only
  function automatic void tx_link_step(input bit link_now);
    bit pulse;
    bit beat;

    beat = 1'b0;
    if (dec_tx_valid === 1'b1) begin
      if (!link_now || core_quiet) begin
        if (down_grace == 0 && !core_quiet) fail("dec_tx_valid high while the link is down");
      end else begin
        beat = 1'b1;
        tx_taken++;
        if (tx_taken > tx_given)
          fail($sformatf("dec_tx beat without a credit: %0d beats on %0d credits since the link came up",
                         tx_taken, tx_given));
        observe_beat();
      end
    end

    pulse = 1'b0;
    if (link_now && !core_quiet) begin
      if (tx_withhold > 0 && cycle >= tx_withhold_end && stimulus.chance(tx_withhold))
        for (int s = 0; s < 2; s++)
          if (slot_state[s] == SLOT_PASS && slot_beats[s] > 30 && slot_beats[s] < 480)
            tx_withhold_end = cycle + stimulus.range(10, 80);
      if (tx_announce > 0) begin
        if (cycle >= link_up_cycle + ANNOUNCE_DELAY) begin
          pulse = 1'b1;
          tx_announce--;
        end
      end else if (tx_occupancy > 0 && cycle >= tx_withhold_end && stimulus.chance(tx_free_percent)) begin
        pulse = 1'b1;
        tx_occupancy--;
      end
      if (pulse) tx_given++;
    end else if (peer_down_left > 0 && peer_down_left % 7 == 3) begin
      // ignored while the link is down
      pulse = 1'b1;
    end
    if (beat) tx_occupancy++;
    dec_tx_credit = pulse;
  endfunction

  function automatic void rx_credit_step(input bit link_now);
    if (dec_rx_credit !== 1'b1 || !link_now || core_quiet) return;
    rx_credits_seen++;
    if (rx_credits_seen - rx_beats_sent > RX_ENTRIES)
      fail($sformatf("dec_rx_credit pulses exceed the %0d receive entries: %0d pulses for %0d beats",
                     RX_ENTRIES, rx_credits_seen, rx_beats_sent));
    rx_arrivals.push_back(cycle + 1 + stimulus.range(0, rx_credit_delay));
  endfunction

  // Acceptance as the answer rules give it, judged when the bench
  // drives. An even beat waits for its odd beat, idle cycles allowed, and
  // any other beat in between drops both.
  function automatic void judge_reply_beat(input int slot, input int address, input tb_reply reply);
    bit waiting_slot;
    bit completes;
    waiting_slot = (slot_state[slot] == SLOT_WAIT || slot_state[slot] == SLOT_REPLYING);
    completes = pair_open && address[0] && pair_slot == slot && pair_address == address - 1;
    if (pair_open && !completes) count_event(CNT_BEATS);
    pair_open = 1'b0;

    if (!waiting_slot || (address[0] && !completes)) begin
      count_event(CNT_BEATS);
      return;
    end
    if (!address[0]) begin
      slot_state[slot] = SLOT_REPLYING;
      pair_open    = 1'b1;
      pair_slot    = slot;
      pair_address = address;
      return;
    end
    slot_words[slot]++;
    if (slot_words[slot] == REPLY_WORDS) begin
      slot_frame[slot].reply = reply.llr;
      slot_state[slot] = SLOT_ANSWERED;
    end
  endfunction

  function automatic void judge_stop(input int slot);
    if (slot_state[slot] == SLOT_WAIT || slot_state[slot] == SLOT_WAIT_FINAL) frame_end(slot);
    else count_event(CNT_STOPS);
  endfunction

  function automatic int pick_reply();
    int ready [$];
    foreach (replies[i])
      if (replies[i].start_cycle <= cycle && !replies[i].done() && (interleave || ready.size() == 0))
        ready.push_back(i);
    if (ready.size() == 0) return -1;
    return ready[stimulus.below(ready.size())];
  endfunction

  function automatic void rx_link_step(input bit link_now);
    bit          beat_valid;
    logic [40:0] beat_data;
    int          beat_slot;
    bit          stop_valid;
    int          stop_slot;
    tb_reply     reply;
    int          word;
    int          index;
    int          pick;

    beat_valid = 1'b0;
    beat_data  = {stimulus.next(), 9'(stimulus.next())};
    beat_slot  = stimulus.below(2);
    stop_valid = 1'b0;
    stop_slot  = stimulus.below(2);
    reply      = odd_reply;

    if (link_now && !core_quiet) begin
      while (rx_arrivals.size() > 0 && rx_arrivals[0] <= cycle) begin
        void'(rx_arrivals.pop_front());
        rx_pool++;
      end

      // Reply beats: the odd beat of a word follows its even beat
      if (odd_pending) begin
        beat_slot = reply.slot;
        if (reply.break_step == 1) begin
          // the even beat of the next word cuts in, and both pairs drop
          word = reply.order[reply.next_word + 1];
          beat_valid = 1'b1;
          beat_data  = reply.beat(2 * word);
          reply.break_step = 2;
        end else if (reply.break_step == 2) begin
          word = reply.order[reply.next_word];
          beat_valid = 1'b1;
          beat_data  = reply.beat(2 * word + 1);
          reply.order.push_back(word);
          reply.order.push_back(reply.order[reply.next_word + 1]);
          reply.next_word += 2;
          reply.break_step = 3;
          odd_pending = 1'b0;
        end else if (!stimulus.chance(pair_gap)) begin
          word = reply.order[reply.next_word];
          beat_valid = 1'b1;
          beat_data  = reply.beat(2 * word + 1);
          reply.next_word++;
          odd_pending = 1'b0;
        end
      end else if (rx_pool >= 1 && stray_beats.size() > 0) begin
        beat_valid = 1'b1;
        beat_data  = stray_beats.pop_front();
        beat_slot  = stray_slots.pop_front();
      end else if (rx_pool >= 2) begin
        pick = pick_reply();
        if (pick >= 0) begin
          reply = replies[pick];
          beat_valid = 1'b1;
          beat_slot  = reply.slot;
          if (reply.action == ACT_ORPHAN && !reply.orphan_done && reply.next_word == REPLY_WORDS / 2) begin
            // odd beat alone, over a word already written
            beat_data = {stimulus.next(), 9'(2 * reply.order[0] + 1)};
            reply.orphan_done = 1'b1;
          end else begin
            word = reply.order[reply.next_word];
            beat_data = reply.beat(2 * word);
            odd_reply = reply;
            odd_pending = 1'b1;
            if (reply.action == ACT_BREAK && reply.break_step == 0 &&
                reply.next_word >= REPLY_WORDS / 4 && rx_pool >= 3)
              reply.break_step = 1;
            if (reply.next_word == 0 && reply.action == ACT_RACE) begin
              stop_valid = 1'b1;
              stop_slot  = reply.slot;
            end
            if (reply.next_word == 0 && reply.action == ACT_STOP_LATE)
              queue_stop(reply.slot, cycle + 2, 1'b1);
          end
        end
      end

      if (!stop_valid) begin
        index = -1;
        foreach (stops[i]) if (index < 0 && stops[i].due_cycle <= cycle) index = i;
        if (index >= 0) begin
          stop_valid = 1'b1;
          stop_slot  = stops[index].slot;
          if (stops[index].stale == 1'b0 && stops[index].frame_number >= 0 &&
              slot_state[stop_slot] != SLOT_FREE && plan_of(stops[index].frame_number,
              slot_frame[stop_slot].passes) == ACT_STOP_TWICE)
            queue_stop(stop_slot, cycle + 1, 1'b1);
          stops.delete(index);
        end
      end

      // stop reports for random slots, one a cycle
      if (!stop_valid && stop_flood > 0) begin
        stop_valid = 1'b1;
        stop_flood--;
      end

      if (beat_valid) begin
        rx_pool--;
        rx_beats_sent++;
        judge_reply_beat(beat_slot, int'(beat_data[8:0]), reply);
        last_progress = cycle;
      end
      if (stop_valid) begin
        judge_stop(stop_slot);
        last_progress = cycle;
      end
      foreach (replies[i]) if (replies[i].done()) begin
        replies.delete(i);
        break;
      end
    end else if (peer_down_left == 9) begin
      // a reply beat and a stop while the link is down, to be ignored
      beat_valid = 1'b1;
      stop_valid = 1'b1;
    end

    dec_rx_valid   = beat_valid;
    dec_rx_data    = beat_data;
    dec_rx_slot    = 1'(beat_slot);
    dec_stop_valid = stop_valid;
    dec_stop_slot  = 1'(stop_slot);
  endfunction

  // ------------------------------------------------------------------
  // Core-side step, once a cycle at the falling edge
  // ------------------------------------------------------------------

  // Outputs are read and inputs driven at the falling edge, so the
  // bench never races the design's rising edge in any simulator.
  always @(negedge core_clk) begin : core_step
    bit link_now;
    cycle = cycle + 1;

    if (core_release) begin
      core_release_time = $realtime;
      core_rst_n   = 1'b1;
      core_release = 1'b0;
      core_quiet   = 1'b0;
    end

    link_now = (dec_link_up === 1'b1) && (dec_peer_up === 1'b1) && !core_quiet;
    if (link_now && !link_seen) begin
      link_seen = 1'b1;
      link_up_cycle = cycle;
      link_reset_state();
    end else if (!link_now && link_seen) begin
      link_seen = 1'b0;
      link_went_down();
    end
    if (expect_link && link_out_q && dec_link_up !== 1'b1)
      fail("dec_link_up fell while the core was out of reset");
    link_out_q = (dec_link_up === 1'b1);

    // A sample slot freed by a frame's end shows on smp_ready once the
    // slot is released
    if (!core_quiet && expect_link && !frame_open && smp_ready !== 1'b1 && frames_held() < SAMPLE_SLOTS)
      ready_low_free++;
    else
      ready_low_free = 0;
    if (ready_low_free == RELEASE_CYCLES)
      fail($sformatf("smp_ready low for %0d cycles between frames with only %0d of %0d sample slots held",
                     RELEASE_CYCLES, frames_held(), SAMPLE_SLOTS));

    rx_credit_step(link_now);
    tx_link_step(link_now);
    rx_link_step(link_now);
    source_step(core_quiet);
    if (down_grace > 0) down_grace--;

    // Link reset of the decoder side
    if (link_drop_beats >= 0 && peer_down_left == 0 && link_now && pass_running_at(link_drop_beats)) begin
      peer_down_left  = 20;
      peer_hold       = link_drop_long;
      link_drop_beats = -1;
      link_drops++;
    end
    if (peer_down_left > 0 || peer_hold) begin
      if (peer_down_left > 0) peer_down_left--;
      dec_peer_up = 1'b0;
    end else begin
      dec_peer_up = peer_request;
    end

    // Watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed its limit of %0d cycles", cycle_limit));
      abort_run = 1'b1;
    end
    if ((waiting.size() > 0 || slot_state[0] != SLOT_FREE || slot_state[1] != SLOT_FREE) &&
        cycle - last_progress > STALL_LIMIT && !core_quiet) begin
      fail($sformatf("watchdog: no progress for %0d cycles with frames in flight", STALL_LIMIT));
      abort_run = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // STATUS bit 3
  // ------------------------------------------------------------------

  int reset_bit_reads  = 0;
  int reset_bit_high   = 0;
  int reset_bit_either = 0;

  // A read taken at an edge between the two bounds may show either value
  // (I 4.2), and is only counted.
  function automatic void check_reset_bit(input logic value, input int taken);
    int expected;
    expected = -1;
    if (core_low_seen) begin
      if (taken >= core_low_edge + RESET_BIT_LATE) expected = 1;
      else if (taken < core_low_edge + RESET_BIT_EARLY && taken >= core_high_edge + RESET_BIT_LATE) expected = 0;
    end else begin
      if (taken >= core_high_edge + RESET_BIT_LATE) expected = 0;
      else if (taken < core_high_edge + RESET_BIT_EARLY && taken >= core_low_edge + RESET_BIT_LATE) expected = 1;
    end
    reset_bit_reads++;
    if (value === 1'b1) reset_bit_high++;
    if (expected < 0) begin
      reset_bit_either++;
      note($sformatf("STATUS bit 3 read %b at pclk edge %0d, either allowed: core reset seen at edge %0d, release at edge %0d",
                     value, taken, core_low_edge, core_high_edge));
    end else if (value !== 1'(expected)) begin
      fail($sformatf("STATUS bit 3 read %b at pclk edge %0d, expected %0d: core reset seen at edge %0d, release at edge %0d",
                     value, taken, expected, core_low_edge, core_high_edge));
    end
  endfunction

  // ------------------------------------------------------------------
  // APB driver
  // ------------------------------------------------------------------

  bit apb_busy = 1'b0;
  int apb_after_reset = 0;
  int apb_setup_edge  = 0;
  int apb_ready_edge  = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    apb_setup_edge = pclk_edges + 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT && !abort_run) begin
      @(negedge pclk);
      waits++;
    end
    apb_ready_edge = pclk_edges;
    if (waits >= APB_TIMEOUT)
      fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address, waits));
    rdata = apb_prdata;
    error = apb_pslverr;

    // read data are taken at the edge that raised apb_pready
    if (!write && address[11:2] == REG_STATUS[11:2] && apb_pready === 1'b1)
      check_reset_bit(apb_prdata[3], pclk_edges);
    if (!write && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata unknown on a read of 0x%03h: %h", address, apb_prdata));
    if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown at apb_pready");
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = apb_random.chance(50);
    apb_paddr   = 12'(apb_random.next());
    apb_pwdata  = apb_random.next();
    if (apb_after_reset > 0) begin
      apb_after_reset--;
      limit_change_end();
    end
    apb_busy = 1'b0;
  endtask

  function automatic bit is_register(input logic [11:0] address);
    return address[11:2] <= REG_WORDS_DROPPED[11:2];
  endfunction

  // The first transfer after the APB reset waits for the handover of
  // the reset configuration, so only later ones must be free of waits.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit handover;
    handover = apb_after_reset > 0;
    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error !== !is_register(address))
      fail($sformatf("apb_pslverr %b on a read of 0x%03h", error, address));
    if (waits != 0 && !handover)
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int waits;
    logic [31:0] ignored;
    bit handover;
    handover = apb_after_reset > 0;
    apb_transfer(1'b1, address, data, ignored, error, waits);
    if (error !== !is_register(address))
      fail($sformatf("apb_pslverr %b on a write of 0x%03h", error, address));
    if (waits != 0 && !handover && address[11:2] != REG_CONFIG[11:2])
      fail($sformatf("write of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h): expected %h, read %h under mask %h", name, address, expected, data, mask));
  endtask

  // A CONFIG write while the core is in reset completes at once, and
  // the APB side sees the core reset about two pclk cycles late, so the
  // wait check spares writes that start within three of a core reset.
  task automatic write_config(input int value, output int waits);
    bit error;
    bit near_reset;
    logic [31:0] ignored;
    near_reset = (core_rst_n !== 1'b1) || ($realtime - core_release_time < 30.0 * 1ns);
    limit_change_begin(clamp_limit(value & 15));
    apb_transfer(1'b1, REG_CONFIG, 32'(value), ignored, error, waits);
    if (error !== 1'b0) fail("apb_pslverr on a CONFIG write");

    // The acknowledge crosses two synchronizers, so it cannot be back
    // within two pclk cycles of the access phase.
    if (waits < 2 && !near_reset)
      fail($sformatf("CONFIG write of %0d completed after %0d wait states, before the core could acknowledge it",
                     value, waits));
    limit_change_end();
    config_value = 32'(value);
    note($sformatf("CONFIG write of %0d took %0d wait states", value, waits));
  endtask

  task automatic set_limit(input int value);
    int waits;
    write_config(value, waits);
  endtask

  task automatic write_irq_enable(input logic [4:0] bits);
    apb_write(REG_IRQ_ENABLE, 32'(bits));
    irq_enable = bits;
  endtask

  // ------------------------------------------------------------------
  // Checks at quiet points
  // ------------------------------------------------------------------

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic check_counters_exact();
    logic [31:0] data;
    wait_pclk(40);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_FRAMES_DONE + 12'(4 * i), data);
      if (data !== 32'(saturated(count_total[i])))
        fail($sformatf("%s: expected %0d, read %0d", counter_name(i), saturated(count_total[i]), data));
    end
  endtask

  task automatic check_counter_live(input int index);
    logic [31:0] data;
    int          start;
    int          low;
    int          high;
    start = cycle;
    apb_read(REG_FRAMES_DONE + 12'(4 * index), data);
    low  = count_at(index, start - SNAPSHOT_CYCLES);
    high = count_at(index, cycle);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s read %0d while the count was between %0d and %0d",
                     counter_name(index), data, low, high));
  endtask

  task automatic check_irq();
    logic [31:0] data;
    bit          expected_pin;
    wait_pclk(40);
    apb_read(REG_IRQ_STATUS, data);
    if (data !== 32'(irq_expect))
      fail($sformatf("IRQ_STATUS: expected %05b, read %b", irq_expect, data));
    expected_pin = |(irq_expect & irq_enable);
    if (irq !== expected_pin)
      fail($sformatf("irq: expected %b with IRQ_STATUS %05b and IRQ_ENABLE %05b, seen %b",
                     expected_pin, irq_expect, irq_enable, irq));
  endtask

  task automatic clear_irq(input logic [4:0] bits);
    apb_write(REG_IRQ_STATUS, 32'(bits));
    irq_expect &= ~bits;
    wait_pclk(4);
    if (irq !== |(irq_expect & irq_enable))
      fail($sformatf("irq %b after clearing %05b, expected %b", irq, bits, |(irq_expect & irq_enable)));
  endtask

  task automatic check_status(input bit link);
    logic [31:0] data;
    wait_pclk(30);
    apb_read(REG_STATUS, data);
    if (data[1:0] !== {link, 1'b1} || data[2] !== 1'b0)
      fail($sformatf("STATUS: expected configuration 1, link %b, handover 0, read %b", link, data[2:0]));
  endtask

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic wait_link();
    int count;
    count = 0;
    while (!(link_seen && smp_ready === 1'b1) && count < 3000 && !abort_run) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= 3000) fail("dec_link_up and smp_ready did not rise within 3000 cycles of reset");
  endtask

  // Both resets low for a few cycles of each clock, then released
  task automatic bring_up(input int apb_hold);
    core_quiet  = 1'b1;
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    wait_pclk(RESET_EDGES + 1);
    core_checks = 1'b1;
    apb_checks  = 1'b1;
    wait_pclk(2);
    if (apb_hold == 0) begin
      presetn = 1'b1;
      apb_after_reset = 1;
      wait_pclk(1);
    end
    @(negedge core_clk);
    core_release = 1'b1;
    wait_core(2);
    peer_request = 1'b1;
    if (apb_hold > 0) begin
      // without the APB side the core has no configuration to start from
      repeat (apb_hold) begin
        @(negedge core_clk);
        if (smp_ready !== 1'b0 || dec_link_up !== 1'b0)
          fail($sformatf("smp_ready %b dec_link_up %b before the core has its configuration",
                         smp_ready, dec_link_up));
      end
      @(negedge pclk);
      presetn = 1'b1;
      apb_after_reset = 1;
    end
    wait_link();
    expect_link = 1'b1;
  endtask

  task automatic start_run();
    bring_up(0);
    apb_check(REG_ID, ID_VALUE, '1, "ID");
    apb_check(REG_CONFIG, CONFIG_RESET, '1, "CONFIG");
    check_status(1'b1);
  endtask

  task automatic wait_frames_done(input int count);
    while (frames_done < count && !abort_run) @(negedge core_clk);
  endtask

  task automatic wait_first_beat(input int seq);
    while (!seq_first_cycle.exists(seq) && !abort_run) @(negedge core_clk);
  endtask

  task automatic wait_seq_end(input int seq);
    while (!seq_end_cycle.exists(seq) && !abort_run) @(negedge core_clk);
  endtask

  task automatic wait_pass(input int seq, input int pass, input int beats);
    bit reached;
    reached = 1'b0;
    while (!reached && !abort_run) begin
      @(negedge core_clk);
      for (int s = 0; s < 2; s++)
        if (slot_state[s] != SLOT_FREE && slot_frame[s].seq == seq &&
            (slot_frame[s].passes > pass ||
             (slot_frame[s].passes == pass && (slot_beats[s] >= beats || slot_state[s] != SLOT_PASS))))
          reached = 1'b1;
      if (seq_end_cycle.exists(seq)) reached = 1'b1;
    end
  endtask

  task automatic wait_replying(input int words);
    bit reached;
    reached = 1'b0;
    while (!reached && !abort_run) begin
      @(negedge core_clk);
      for (int s = 0; s < 2; s++)
        if (slot_state[s] == SLOT_REPLYING && slot_words[s] >= words) reached = 1'b1;
    end
  endtask

  // Oldest complete or coming frame that has not started
  function automatic int next_unstarted();
    for (int seq = 0; seq < seq_count; seq++)
      if (!seq_first_cycle.exists(seq) && !seq_end_cycle.exists(seq)) return seq;
    return seq_count;
  endfunction

  // Once a limit has settled, the next frame to start must latch it
  task automatic expect_next_limit(input int value);
    int seq;
    wait_core(LIMIT_SETTLE);
    seq = next_unstarted();
    expect_limit[seq] = clamp_limit(value & 15);
    last_expected_seq = seq;
    note($sformatf("frame %0d must latch limit %0d", seq, expect_limit[seq]));
  endtask

  function automatic void expect_running_limits(input int value);
    for (int s = 0; s < 2; s++)
      if (slot_state[s] != SLOT_FREE) expect_limit[slot_frame[s].seq] = value;
  endfunction

  function automatic bit limits_pending();
    foreach (expect_limit[seq]) if (!seq_end_cycle.exists(seq)) return 1'b1;
    return 1'b0;
  endfunction

  // Frames lost in a core reset take their expected limits with them
  function automatic void forget_limits();
    int lost [$];
    foreach (expect_limit[seq]) if (!seq_end_cycle.exists(seq)) lost.push_back(seq);
    foreach (lost[i]) expect_limit.delete(lost[i]);
  endfunction

  // Stop the source and end every frame at its next answer
  task automatic drain();
    while (limits_pending() && !abort_run) @(negedge core_clk);
    source_on = 1'b0;
    while (frame_open && !abort_run) @(negedge core_clk);
    drain_mode = 1'b1;
    while ((waiting.size() > 0 || slot_state[0] != SLOT_FREE || slot_state[1] != SLOT_FREE ||
            stops.size() > 0) && !abort_run)
      @(negedge core_clk);
    wait_core(100);
    if (link_seen && rx_credits_seen - rx_beats_sent != RX_ENTRIES)
      fail($sformatf("dec_rx credits not all returned: %0d pulses for %0d beats",
                     rx_credits_seen, rx_beats_sent));
    drain_mode = 1'b0;
  endtask

  task automatic finish_checks();
    drain();
    check_counters_exact();
    check_irq();
  endtask

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  task automatic report_figures(input int skip_passes, input int first_codeword, input int codewords);
    int longest;
    int last_end;
    int mean;
    longest = 0;
    if (codeword_ends.size() <= first_codeword + codewords) begin
      fail($sformatf("only %0d codewords finished, the figures need %0d",
                     codeword_ends.size(), first_codeword + codewords + 1));
      return;
    end
    last_end = codeword_ends[first_codeword + codewords];
    for (int i = skip_passes + 1; i < pass_ends.size(); i++)
      if (pass_ends[i] <= last_end && pass_ends[i] - pass_ends[i - 1] > longest)
        longest = pass_ends[i] - pass_ends[i - 1];
    mean = (codeword_ends[first_codeword + codewords] - codeword_ends[first_codeword] + codewords / 2) /
           codewords;
    $display("FIGURE pass_cycles %0d", longest);
    $display("FIGURE codeword_cycles %0d", mean);
    if (longest > 608) note($sformatf("pass_cycles %0d is above the 608 bound", longest));
    if (mean > 7680)   note($sformatf("codeword_cycles %0d is above the 7680 bound", mean));
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Back-to-back frames on four channels at 12 iterations
  task automatic run_workload();
    cycle_limit = 90000;
    start_run();
    write_irq_enable(5'b00001);
    source_on = 1'b1;
    wait_frames_done(7);
    report_figures(4, 2, 4);
    check_counter_live(CNT_DONE);
    finish_checks();
  endtask

  // Stops at every point of the answer rules
  task automatic run_early_stop();
    cycle_limit = 70000;
    start_run();
    write_irq_enable(5'b01101);
    set_limit(4);

    // stale stops and a stray reply beat before any frame
    @(negedge core_clk);
    queue_stop(0, cycle + 8, 1'b1);
    queue_stop(1, cycle + 9, 1'b1);
    stray_beats.push_back({32'h5a5a_a5a5, 9'd6});
    stray_slots.push_back(1);
    wait_core(20);

    plan[plan_key(0, 1)] = ACT_STOP;
    plan[plan_key(1, 1)] = ACT_BREAK;
    plan[plan_key(1, 2)] = ACT_STOP;
    plan[plan_key(2, 1)] = ACT_RACE;
    plan[plan_key(2, 2)] = ACT_STOP_LATE;
    plan[plan_key(2, 3)] = ACT_ORPHAN;
    plan[plan_key(3, 1)] = ACT_STALE;
    plan[plan_key(3, 2)] = ACT_STOP_TWICE;
    expect_limit[2] = 4;
    source_on = 1'b1;

    wait_first_beat(3);
    set_limit(1);
    expect_next_limit(1);
    wait_frames_done(4);
    check_counter_live(CNT_STOPS);
    check_counter_live(CNT_BEATS);
    wait_frames_done(7);

    set_limit(6);
    early_stop = 1'b1;
    turn_max = 40;
    wait_frames_done(10);
    finish_checks();
    if (count_total[CNT_STOPS] != 6 || count_total[CNT_BEATS] != 6)
      fail($sformatf("the plan drops 6 stops and 6 reply beats, the bench judged %0d and %0d",
                     count_total[CNT_STOPS], count_total[CNT_BEATS]));
    clear_irq(5'b11111);
    check_irq();
  endtask

  // Credits withheld on dec_tx and slow dec_rx credits
  task automatic run_backpressure();
    cycle_limit = 80000;
    start_run();
    set_limit(3);
    tx_free_percent = 60;
    tx_withhold     = 4;
    rx_credit_delay = 12;
    source_gap      = 20;
    for (int i = 2; i < 8; i++) pause_plan[i] = 3;
    pair_gap        = 15;
    turn_max        = 150;
    final_max       = 60;
    interleave      = 1'b1;
    source_on       = 1'b1;
    wait_frames_done(5);
    finish_checks();
  endtask

  // One decoder entry only
  task automatic run_min_credit();
    cycle_limit = 60000;
    credits_n = 1;
    start_run();
    set_limit(2);
    source_on = 1'b1;
    wait_frames_done(2);
    finish_checks();
  endtask

  // Cut frames and words outside a frame
  task automatic run_cut_frame();
    int seq;
    cycle_limit = 80000;
    cut_plan[1]   = 1000;
    cut_plan[2]   = 2047;
    cut_plan[3]   = 1;
    stray_plan[4] = 5;
    stray_plan[6] = 3;
    desc_plan[4]  = 0;
    desc_plan[5]  = 1;
    start_run();
    write_irq_enable(5'b00010);
    set_limit(2);
    source_gap = 10;
    source_on  = 1'b1;
    source_frames = 8;
    wait_frames_done(5);
    check_counter_live(CNT_CUT);
    check_counter_live(CNT_WORDS);
    finish_checks();
    if (count_total[CNT_CUT] != 3 || count_total[CNT_WORDS] != 8)
      fail($sformatf("the plan cuts 3 frames and sends 8 stray words, the bench counted %0d and %0d",
                     count_total[CNT_CUT], count_total[CNT_WORDS]));
    clear_irq(5'b00010);
    check_irq();

    // From empty slots the third frame takes the last free sample slot.
    // It is cut once the first frame has ended at its fourth pass, so a
    // slot stays free for the frame that follows the cut.
    set_limit(12);
    seq = seq_count;
    plan[plan_key(seq, 4)] = ACT_STOP;
    cut_plan[frames_made + 2]  = 1500;
    cut_wait[frames_made + 2]  = seq;
    source_frames = frames_made + 4;
    source_on = 1'b1;
    wait_first_beat(seq + 2);
    wait_core(2 * RELEASE_CYCLES);
    finish_checks();
    if (count_total[CNT_CUT] != 4)
      fail($sformatf("the plan cuts 4 frames, the bench counted %0d", count_total[CNT_CUT]));
  endtask

  // Register map and limit changes in mid-frame
  task automatic run_apb_config();
    cycle_limit = 170000;
    start_run();

    // reset values and the map
    apb_check(REG_ID + 12'd3, ID_VALUE, '1, "ID at byte offset 3");
    apb_check(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS");
    apb_check(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE");
    for (int i = 0; i < COUNTERS; i++)
      apb_check(REG_FRAMES_DONE + 12'(4 * i), 0, '1, counter_name(i));
    apb_check(12'h02C, 0, '1, "unmapped 0x02C");
    apb_check(12'hFFC, 0, '1, "unmapped 0xFFC");
    apb_write(12'h100, '1);
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_STATUS, '1);
    apb_write(REG_FRAMES_DONE, '1);
    apb_check(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_check(REG_FRAMES_DONE, 0, '1, "FRAMES_DONE after a write");
    write_irq_enable(5'b10101);
    apb_check(REG_IRQ_ENABLE, 32'b10101, '1, "IRQ_ENABLE");
    write_irq_enable(5'b11111);
    apb_check(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after unmapped writes");
    check_irq();

    // a counter saturates at 65,535
    stop_flood = COUNTER_MAX + 5;
    while (stop_flood > 0 && !abort_run) @(negedge core_clk);
    check_counters_exact();
    check_irq();

    set_limit(4);
    apb_check(REG_CONFIG, 4, '1, "CONFIG");
    expect_next_limit(4);
    source_on = 1'b1;

    // a running frame keeps its limit, the next one takes the new value
    wait_first_beat(0);
    set_limit(2);
    apb_check(REG_CONFIG, 2, '1, "CONFIG");
    expect_next_limit(2);
    wait_first_beat(1);
    set_limit(6);
    expect_next_limit(6);
    wait_pass(last_expected_seq, 3, 1);
    set_limit(2);
    check_counter_live(CNT_DONE);

    // out-of-range limits clamp
    set_limit(0);
    apb_check(REG_CONFIG, 0, '1, "CONFIG holding 0");
    expect_next_limit(0);
    wait_first_beat(last_expected_seq);
    set_limit(15);
    apb_check(REG_CONFIG, 15, '1, "CONFIG holding 15");
    expect_next_limit(15);
    wait_first_beat(last_expected_seq);
    set_limit(3);
    repeat (6) begin
      check_counter_live(CNT_DONE);
      check_status(1'b1);
    end
    finish_checks();
    clear_irq(5'b00001);
    check_irq();
  endtask

  // Core reset alone in mid-traffic
  bit config_written = 1'b0;

  // What the core held is gone, and its counters restart
  function automatic void core_reset_begin();
    core_rst_n  = 1'b0;
    core_quiet  = 1'b1;
    expect_link = 1'b0;
    forget_limits();
    waiting.delete();
    frame_order.clear();
    clear_counts();
    complete_count = 0;
  endfunction

  task automatic core_reset_pulse(input int hold, input int limit_after);
    int          waits;
    int          offset;
    logic [31:0] data;
    offset = test_random.range(50, func_period_ps - 50);
    @(negedge core_clk);
    #(offset * 1ps);
    core_reset_begin();
    note($sformatf("core reset asserted %0d ps after a falling edge", offset));
    wait_core(hold);
    apb_read(REG_STATUS, data);
    apb_check(REG_CONFIG, config_value, '1, "CONFIG during core reset");
    apb_check(REG_IRQ_ENABLE, 32'(irq_enable), '1, "IRQ_ENABLE during core reset");
    apb_check(REG_ID, ID_VALUE, '1, "ID during core reset");
    @(negedge core_clk);
    core_release = 1'b1;
    wait (core_rst_n === 1'b1);
    config_written = 1'b0;
    fork
      begin
        write_config(limit_after, waits);
        note($sformatf("CONFIG write in the first cycle after core reset took %0d wait states", waits));
        config_written = 1'b1;
      end
    join_none
    wait_core(3);
    if (smp_ready !== 1'b0 || dec_link_up !== 1'b0)
      fail($sformatf("smp_ready %b dec_link_up %b three cycles after core reset",
                     smp_ready, dec_link_up));
    wait_link();
    expect_link = 1'b1;
    while (!config_written && !abort_run) @(negedge pclk);
  endtask

  // Handover cut short by a core reset, with the block drained
  //
  // Times count from the pclk falling edge N ahead of the cut write's
  // setup phase, so the write is decoded at N + 15 ns. The core reset
  // falls about 12 ns ahead of that, late enough for the write to be
  // taken and early enough for the APB side to see the reset while the
  // request is up. The release lets the core out about 6 ns after the
  // request rose, so the core takes the value from the cut request and
  // the APB side must still repeat the handover (I 4.3).
  localparam realtime CUT_ASSERT  = 2ns;
  localparam realtime CUT_RELEASE = 28ns;

  // The write after the STATUS read is decoded in the cycle in which the
  // repeated handover sees its acknowledge, and is taken once that
  // acknowledge has fallen and crossed back, 4 pclk cycles later.
  localparam int CUT_EXTRA_WAITS = 4;

  task automatic cut_handover(input int limit_cut, input int limit_after);
    int          lone_waits;
    int          waits;
    logic [31:0] data;
    realtime     start;

    write_config(limit_after, lone_waits);

    @(negedge pclk);
    start = $realtime;
    fork
      begin
        #(CUT_ASSERT);
        @(negedge core_clk);
        core_reset_begin();
        note($sformatf("core reset asserted %0.3f ns after the pclk edge ahead of a CONFIG write",
                       ($realtime - start) / 1ns));
        #(start + CUT_RELEASE - $realtime);
        core_release = 1'b1;
      end
    join_none
    write_config(limit_cut, waits);
    note($sformatf("CONFIG write cut short by a core reset took %0d wait states", waits));

    apb_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      errors++;
      $error("STATUS bit 2 after a handover cut by a core reset: expected 1 (repeated handover busy), seen %b",
             data[2]);
    end

    write_config(limit_after, waits);
    if (waits != lone_waits + CUT_EXTRA_WAITS) begin
      errors++;
      $error("CONFIG write behind a repeated handover: expected %0d wait states (%0d of a lone write and %0d of the repeat), seen %0d",
             lone_waits + CUT_EXTRA_WAITS, lone_waits, CUT_EXTRA_WAITS, waits);
    end

    wait_link();
    expect_link = 1'b1;
    check_status(1'b1);
  endtask

  // STATUS read every third pclk edge through an idle core reset, from
  // a chosen edge after it is asserted and after it is released, the
  // release's first read in its first pclk cycle
  task automatic idle_reset_reads(input int shift);
    int          offset;
    logic [31:0] data;
    offset = test_random.range(500, 9500);
    @(negedge pclk);
    #(offset * 1ps);
    core_reset_begin();
    note($sformatf("idle core reset asserted %0d ps after a pclk falling edge", offset));
    wait_pclk(shift);
    repeat (4) apb_read(REG_STATUS, data);
    @(negedge core_clk);
    core_release = 1'b1;
    wait (core_rst_n === 1'b1);
    wait_pclk(shift);
    repeat (4) apb_read(REG_STATUS, data);
    wait_link();
    expect_link = 1'b1;
  endtask

  task automatic run_core_reset();
    cycle_limit = 80000;
    start_run();
    write_irq_enable(5'b11111);
    set_limit(3);
    source_on = 1'b1;
    wait_frames_done(1);
    wait_pass(1, 2, 150);
    core_reset_pulse(40, 2);
    wait_pclk(60);
    for (int i = 0; i < COUNTERS; i++)
      apb_check(REG_FRAMES_DONE + 12'(4 * i), 0, '1, $sformatf("%s after core reset", counter_name(i)));
    expect_next_limit(2);
    wait_frames_done(frames_done + 1);
    wait_replying(100);
    core_reset_pulse(12, 3);
    expect_next_limit(3);
    wait_frames_done(frames_done + 3);
    finish_checks();

    for (int shift = 0; shift < 3; shift++) idle_reset_reads(shift);

    // a handover cut short, then one frame at the limit written behind it
    cut_handover(5, 2);
    expect_next_limit(2);
    source_on = 1'b1;
    wait_frames_done(frames_done + 1);
    finish_checks();
  endtask

  // APB reset alone in mid-traffic
  task automatic apb_reset_pulse(input bit write_after, input int limit_after);
    int          offset;
    int          waits;
    logic [31:0] data;
    bit          error;
    offset = test_random.range(500, 9500);
    @(negedge pclk);
    #(offset * 1ps);
    presetn = 1'b0;
    note($sformatf("APB reset asserted %0d ps after a pclk falling edge", offset));
    wait_pclk(2);

    // no transfer completes in reset
    apb_busy    = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready high in APB reset");
    end
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_busy     = 1'b0;
    wait_pclk(2);

    @(negedge pclk);
    presetn      = 1'b1;
    irq_expect   = '0;
    irq_enable   = '0;
    config_value = CONFIG_RESET;
    limit_change_begin(LIMIT_MAX);
    apb_after_reset = 1;
    if (write_after) begin
      write_config(limit_after, waits);
      note($sformatf("CONFIG write in the first cycle after APB reset took %0d wait states", waits));
      if (waits < 2)
        fail($sformatf("CONFIG write after APB reset completed after %0d wait states, ahead of the handover", waits));
    end else begin
      apb_transfer(1'b0, REG_ID, '0, data, error, waits);
      note($sformatf("ID read in the first cycle after APB reset took %0d wait states", waits));
      if (data !== ID_VALUE || error !== 1'b0)
        fail($sformatf("ID after APB reset: read %h, error %b", data, error));
    end
    apb_read(REG_STATUS, data);
  endtask

  task automatic run_apb_reset();
    int seq;
    cycle_limit = 90000;
    bring_up(300);
    apb_check(REG_ID, ID_VALUE, '1, "ID");
    write_irq_enable(5'b00001);
    set_limit(3);
    source_on = 1'b1;
    wait_frames_done(1);
    check_irq();
    wait_pass(2, 2, 100);
    expect_running_limits(3);

    // reset configuration from each frame's next first pass
    apb_reset_pulse(1'b0, 0);
    apb_check(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after APB reset");
    apb_check(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after APB reset");
    apb_check(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after APB reset");
    write_irq_enable(5'b00001);
    check_counter_live(CNT_DONE);
    expect_next_limit(LIMIT_MAX);
    seq = last_expected_seq;
    wait_pass(seq, 2, 100);

    // a CONFIG write in the first cycle after the release
    apb_reset_pulse(1'b1, 2);
    apb_check(REG_CONFIG, 2, '1, "CONFIG written after APB reset");
    expect_next_limit(2);
    finish_checks();

    apb_reset_pulses();
    apb_reset_snapshots();
  endtask

  // APB reset alone, one edge long or with the snapshot checked after it
  int  apb_release_edge = 0;
  real snapshot_age_max = 0.0;

  // What the APB side held is gone
  function automatic void apb_reset_begin();
    presetn      = 1'b0;
    irq_expect   = '0;
    irq_enable   = '0;
    config_value = CONFIG_RESET;
  endfunction

  function automatic void apb_reset_end();
    presetn          = 1'b1;
    apb_release_edge = pclk_edges + 1;
    limit_change_begin(LIMIT_MAX);
    apb_after_reset  = 1;
  endfunction

  // presetn low at exactly one pclk edge A, high again from R = A + 1.
  // A transfer that ends early leaves the previous handover running, so
  // each pulse waits for it to end.
  task automatic apb_reset_edge();
    wait_pclk(30);
    apb_reset_begin();
    @(negedge pclk);
    apb_reset_end();
  endtask

  // The first transfer after an APB reset completes behind the handover
  function automatic void check_handover(input string name);
    note($sformatf("%s decoded at R + %0d after an APB reset took %0d wait states",
                   name, apb_setup_edge - apb_release_edge, apb_ready_edge - apb_setup_edge));
    if (apb_ready_edge < apb_release_edge + HANDOVER_EDGES)
      fail($sformatf("%s decoded at R + %0d completed at R + %0d, before the reset handover can end at R + %0d",
                     name, apb_setup_edge - apb_release_edge, apb_ready_edge - apb_release_edge,
                     HANDOVER_EDGES));
  endfunction

  // irq falls at A + 2 and stays low until an interrupt is enabled again
  task automatic irq_edge_reset();
    int fall_edge;
    apb_reset_edge();
    fall_edge = apb_release_edge + 1;
    repeat (40) begin
      @(negedge pclk);
      if (pclk_edges < fall_edge && irq !== 1'b1)
        fail($sformatf("irq %b at pclk edge A + %0d of a one-edge APB reset, before the third edge",
                       irq, pclk_edges - fall_edge + 2));
      else if (pclk_edges >= fall_edge && irq !== 1'b0)
        fail($sformatf("irq %b at pclk edge A + %0d of a one-edge APB reset, after it fell at A + 2",
                       irq, pclk_edges - fall_edge + 2));
    end
  endtask

  // Core cycle of the given event of one counter, counted from 1
  function automatic int event_cycle_of(input int index, input int number);
    int seen;
    seen = 0;
    foreach (event_index[i])
      if (event_index[i] == index) begin
        seen++;
        if (seen == number) return event_cycle[i];
      end
    return -1;
  endfunction

  // The age of a WORDS_DROPPED value runs from the first counted word
  // that it leaves out to the falling edge at which the bench takes the
  // read data, half a cycle after the edge that raised apb_pready.
  function automatic void check_words_age(input logic [31:0] value, input string name);
    int  missing;
    real age;
    if (int'(value) > count_total[CNT_WORDS]) begin
      fail($sformatf("%s: WORDS_DROPPED read %0d, above the %0d words counted", name, value,
                     count_total[CNT_WORDS]));
      return;
    end
    missing = event_cycle_of(CNT_WORDS, int'(value) + 1);
    age = (missing < 0) ? 0.0 : real'(cycle - missing) * func_period_ps / 10000.0;
    if (age > snapshot_age_max) snapshot_age_max = age;
    note($sformatf("%s: WORDS_DROPPED read %0d of %0d, snapshot %0.1f pclk cycles old",
                   name, value, count_total[CNT_WORDS], age));
    if (age > SNAPSHOT_AGE)
      fail($sformatf("%s: WORDS_DROPPED read %0d, a snapshot %0.1f pclk cycles old, more than %0d",
                     name, value, age, SNAPSHOT_AGE));
  endfunction

  // WORDS_DROPPED read in the first cycle after an APB reset of the
  // given length, with a dropped stop report at event_at if above 0
  task automatic words_after_reset(input int hold, input int event_at);
    logic [31:0] data;
    bit          error;
    int          waits;
    string       name;
    name = $sformatf("first read after a %0d-cycle APB reset", hold);
    @(negedge pclk);
    apb_reset_begin();
    for (int i = 1; i <= hold; i++) begin
      @(negedge pclk);
      if (i == event_at) stop_flood = 1;
    end
    apb_reset_end();
    apb_transfer(1'b0, REG_WORDS_DROPPED, '0, data, error, waits);
    check_handover("WORDS_DROPPED read");
    if (error !== 1'b0) fail($sformatf("%s: apb_pslverr %b", name, error));
    check_words_age(data, name);

    // later reads at other points of the snapshot cycle
    for (int i = 1; i <= 3; i++) begin
      wait_pclk(test_random.range(0, 9));
      apb_read(REG_WORDS_DROPPED, data);
      check_words_age(data, $sformatf("read %0d after a %0d-cycle APB reset", i + 1, hold));
    end
  endtask

  // One-edge APB resets while a frame decodes, after the apb_reset run
  task automatic apb_reset_pulses();
    logic [31:0] data;
    int          waits;
    cycle_limit += 60000;

    // STOP_DROP set and enabled, then one frame decoding
    write_irq_enable(5'(1 << IRQ_STOP_DROP));
    stop_flood = 1;
    check_irq();
    source_frames = 1;
    source_on     = 1'b1;
    wait_first_beat(0);

    // irq through a one-edge reset
    irq_edge_reset();
    write_irq_enable(5'(1 << IRQ_STOP_DROP));
    check_irq();

    // writes decoded at R + 1
    apb_reset_edge();
    write_irq_enable(5'h1B);
    check_handover("IRQ_ENABLE write");
    apb_check(REG_IRQ_ENABLE, 32'h1B, '1, "IRQ_ENABLE written first after a one-edge APB reset");

    apb_reset_edge();
    write_config(5, waits);
    check_handover("CONFIG write");
    apb_check(REG_CONFIG, 5, '1, "CONFIG written first after a one-edge APB reset");

    // reads decoded at R + 1 to R + 3
    for (int setup = 1; setup <= 3; setup++) begin
      apb_reset_edge();
      wait_pclk(setup - 1);
      apb_read(REG_ID, data);
      check_handover("ID read");
      if (data !== ID_VALUE)
        fail($sformatf("ID read first after a one-edge APB reset: expected %h, read %h", ID_VALUE, data));
    end

    finish_checks();
  endtask

  // Counter and STATUS reads after APB resets of several lengths
  task automatic apb_reset_snapshots();
    logic [31:0] data;
    bit          error;
    int          waits;
    cycle_limit += 40000;

    // a word outside a frame in every core cycle
    stray_left = 1000000;
    wait_pclk(20);

    words_after_reset(21, 0);
    wait_pclk(20);
    words_after_reset(60, 0);
    wait_pclk(20);
    words_after_reset(120, 0);
    wait_pclk(20);

    // a stop report dropped in mid-reset sets STOP_DROP after it
    words_after_reset(200, 100);
    check_irq();
    write_irq_enable(5'(1 << IRQ_STOP_DROP));
    check_irq();

    // link down 20 cycles into a 120-cycle reset
    @(negedge pclk);
    apb_reset_begin();
    wait_pclk(20);
    peer_hold = 1'b1;
    wait_pclk(100);
    apb_reset_end();
    apb_transfer(1'b0, REG_STATUS, '0, data, error, waits);
    check_handover("STATUS read");
    if (data[1:0] !== 2'b01 || error !== 1'b0)
      fail($sformatf("STATUS read first after an APB reset, 100 pclk cycles after the link went down: bits 1:0 %b, expected 01, error %b",
                     data[1:0], error));
    peer_hold = 1'b0;
    wait_link();
    check_status(1'b1);

    stray_left = 1;
    while (stray_left > 0 && !abort_run) @(negedge core_clk);
    note($sformatf("largest snapshot age after an APB reset: %0.1f pclk cycles", snapshot_age_max));
    finish_checks();
  endtask

  // Decoder-side link reset in mid-pass
  task automatic run_link_reset();
    int seq;
    int slot;
    cycle_limit = 90000;
    start_run();
    write_irq_enable(5'b10000);
    set_limit(3);
    source_on = 1'b1;
    wait_frames_done(1);
    link_drop_seq   = 2;
    link_drop_beats = 200;
    while (link_drops < 1 && !abort_run) @(negedge core_clk);
    wait_link();
    wait_frames_done(frames_done + 1);

    // again while a slot holds its final stop report
    seq = next_unstarted();
    plan[plan_key(seq, 3)] = ACT_HOLD;
    hold_cycles     = 5000;
    link_drop_seq   = seq;
    link_drop_final = 1'b1;
    link_drop_beats = 100;
    while (link_drops < 2 && !abort_run) @(negedge core_clk);
    wait_link();
    wait_frames_done(frames_done + 1);

    // a long drop, so that two complete frames wait for the two slots
    link_drop_seq   = -1;
    link_drop_final = 1'b0;
    link_drop_long  = 1'b1;
    link_drop_beats = 300;
    while (link_drops < 3 && !abort_run) @(negedge core_clk);
    slot = last_pass_slot;
    while (waiting.size() < 2 && !abort_run) @(negedge core_clk);
    peer_hold = 1'b0;
    wait_link();
    seq = next_unstarted();
    wait_first_beat(seq);
    note($sformatf("after the long drop, slot %0d ran last and slot %0d runs first",
                   slot, last_pass_slot));
    wait_frames_done(frames_done + 2);
    finish_checks();
    check_irq();
    if (frames_aborted != 6) fail($sformatf("three link resets aborted %0d frames, not 6", frames_aborted));

    // From empty slots, three frames complete while the link is down and
    // start in the order they were completed once it is back.
    wait_core(RELEASE_CYCLES);
    peer_hold = 1'b1;
    while (link_seen && !abort_run) @(negedge core_clk);
    seq = seq_count;
    source_frames = frames_made + 3;
    source_on = 1'b1;
    while (waiting.size() < 3 && !abort_run) @(negedge core_clk);
    peer_hold = 1'b0;
    wait_first_beat(seq + 2);
    note($sformatf("three frames that waited for the link started at cycles %0d, %0d and %0d",
                   seq_first_cycle[seq], seq_first_cycle[seq + 1], seq_first_cycle[seq + 2]));
    finish_checks();
  endtask

  function automatic int longest_pass_gap();
    int longest;
    longest = 0;
    for (int i = 1; i < pass_ends.size(); i++)
      if (pass_ends[i] - pass_ends[i - 1] > longest) longest = pass_ends[i] - pass_ends[i - 1];
    return longest;
  endfunction

  // Replies later than 600 cycles
  task automatic run_slow_decoder();
    cycle_limit = 60000;
    start_run();
    set_limit(3);
    turn_min   = 650;
    turn_max   = 1400;
    pair_gap   = 10;
    final_max  = 800;
    interleave = 1'b1;
    source_on  = 1'b1;
    wait_frames_done(4);
    note($sformatf("longest interval between the last beats of two passes: %0d cycles", longest_pass_gap()));
    finish_checks();
  endtask

  // A slot waits for its final stop while the other slot works
  task automatic run_slot_reuse();
    int slot;
    cycle_limit = 60000;
    start_run();
    set_limit(2);
    plan[plan_key(0, 2)] = ACT_HOLD;
    hold_cycles = 6000;
    source_on = 1'b1;
    wait_pass(0, 2, PASS_BEATS);
    slot = 0;
    for (int s = 0; s < 2; s++)
      if (slot_state[s] != SLOT_FREE && slot_frame[s].seq == 0) slot = s;
    wait_core(1500);

    // a reply beat for a slot that waits for its final stop is dropped
    stray_beats.push_back({32'h0f0f_f0f0, 9'd10});
    stray_slots.push_back(slot);
    wait_seq_end(0);
    if (seq_done_rank[0] < 2)
      fail($sformatf("only %0d frames ended while frame 0 held its slot", seq_done_rank[0]));
    wait_frames_done(5);
    finish_checks();
    if (count_total[CNT_BEATS] != 1)
      fail($sformatf("one reply beat is sent to a slot waiting for its final stop, the bench counted %0d drops",
                     count_total[CNT_BEATS]));
  endtask

  // Shift mode, then back to functional use
  task automatic run_shift();
    int wait_count;
    cycle_limit = 40000;
    start_run();
    set_limit(1);
    source_on = 1'b1;
    source_frames = 2;
    wait_frames_done(2);
    drain();

    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    core_quiet  = 1'b1;
    expect_link = 1'b0;
    peer_request = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    set_core_period(10000);
    wait_core(3);
    // Once the chains are stitched the port flops shift chain data, so
    // shift mode gives the handshake outputs no value, only a known one.
    repeat (40) begin
      @(negedge core_clk);
      if ($isunknown({smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up, apb_pready, irq}))
        fail($sformatf("handshake output unknown in shift mode: smp_ready %b dec_tx_valid %b dec_rx_credit %b dec_link_up %b apb_pready %b irq %b",
                       smp_ready, dec_tx_valid, dec_rx_credit, dec_link_up, apb_pready, irq));
    end

    // In test mode the reset ports act without their synchronizers, so
    // the core leaves reset with its port and enters it at the next edge.
    scan_en = 1'b0;
    wait_core(2);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_count = 0;
    while (!(smp_ready === 1'b1 && dec_link_up === 1'b1) && wait_count < TEST_RELEASE) begin
      @(negedge core_clk);
      wait_count++;
    end
    if (wait_count >= TEST_RELEASE)
      fail($sformatf("smp_ready %b dec_link_up %b %0d cycles after a reset release in test mode",
                     smp_ready, dec_link_up, TEST_RELEASE));
    else
      note($sformatf("smp_ready and dec_link_up high %0d cycles after a reset release in test mode", wait_count));
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (smp_ready !== 1'b0 || dec_link_up !== 1'b0)
      fail($sformatf("smp_ready %b dec_link_up %b one core_clk edge into a core reset in test mode",
                     smp_ready, dec_link_up));
    presetn = 1'b0;
    wait_core(4);

    test_mode = 1'b0;
    set_core_period(func_period_ps);
    wait_core(4);

    forget_limits();
    waiting.delete();
    frame_order.clear();
    clear_counts();
    complete_count = 0;
    irq_expect = '0;
    irq_enable = '0;
    config_value = CONFIG_RESET;
    limit_mask = 1 << LIMIT_MAX;
    limit_final = LIMIT_MAX;
    start_run();
    set_limit(2);
    source_frames = frames_made + 2;
    source_on = 1'b1;
    wait_frames_done(frames_done + 2);
    finish_checks();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  task automatic end_run();
    if (run_ended) return;
    run_ended = 1'b1;
    note($sformatf("%s: %0d frames done, %0d aborted, %0d passes and %0d beats checked",
                   test_name, frames_done, frames_aborted, passes_checked, beats_checked));
    note($sformatf("STATUS bit 3 read %0d times, %0d of them 1, %0d at an edge that allows either",
                   reset_bit_reads, reset_bit_high, reset_bit_either));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "cpmd_tb failed");
    end
  endtask

  initial begin : watchdog
    wait (abort_run);
    @(negedge core_clk);
    end_run();
  end

  initial begin : main
    real period_ns;
    for (int s = 0; s < 2; s++) slot_clear(s);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      func_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      set_core_period(func_period_ps);
    end
    random   = new(64'(seed) * 64'd7919 + 64'd17);
    stimulus = new(64'(seed) * 64'd104729 + 64'd3);
    apb_random  = new(64'(seed) * 64'd1299709 + 64'd5);
    test_random = new(64'(seed) * 64'd15485863 + 64'd11);
    wavegen  = new(seed);
    note($sformatf("test %s, seed %0d, core_clk %0d ps", test_name, seed, func_period_ps));

    case (test_name)
      "workload":     run_workload();
      "early_stop":   run_early_stop();
      "backpressure": run_backpressure();
      "min_credit":   run_min_credit();
      "cut_frame":    run_cut_frame();
      "apb_config":   run_apb_config();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "link_reset":   run_link_reset();
      "slow_decoder": run_slow_decoder();
      "slot_reuse":   run_slot_reuse();
      "shift":        run_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
