// ====================================================================
// cpmd_scheduler_tb.sv  Unit testbench of the pass scheduler
// ====================================================================

module cpmd_scheduler_tb;
  import cpmd_pkg::*;

  localparam int ENGINE_CYCLES = 60;
  localparam int ENGINE_SKEW   = 2;
  localparam int TX_CYCLES     = 12;
  localparam int FLUSH_CYCLES  = 8;
  localparam int MAX_FRAMES    = 96;

  // ------------------------------------------------------------------
  // Clock and device under test
  // ------------------------------------------------------------------

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst;
  logic        stall;
  logic        cfg_valid;
  logic [3:0]  cfg_iter_limit;
  logic [2:0]  sslot_free;
  logic        wr_claim;
  logic [1:0]  wr_claim_slot;
  logic        wr_cut;
  logic        wr_done;
  logic [1:0]  wr_done_chan;
  logic [31:0] wr_done_desc;
  logic        pass_start;
  logic        pass_dslot;
  logic [1:0]  pass_sslot;
  logic        pass_first;
  logic        pass_final;
  logic [31:0] pass_desc;
  logic        pass_flush;
  logic [1:0]  slot_chan  [2];
  logic [3:0]  slot_tag   [2];
  logic        slot_first [2];
  logic        slot_final [2];
  logic [1:0]  slot_wait;
  logic [1:0]  slot_wait_final;
  logic [1:0]  bnd_clear;
  logic [1:0]  reest_busy;
  logic        engine_done [ENGINES];
  logic        tx_pass_done;
  logic        reply_done;
  logic        reply_done_slot;
  logic        stop_accept;
  logic        stop_accept_slot;
  logic        link_up;
  logic        link_down_event;
  logic        ev_frame_done;
  logic        ev_frame_abort;

  cpmd_scheduler u_dut (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall),
    .cfg_valid        (cfg_valid),
    .cfg_iter_limit   (cfg_iter_limit),
    .sslot_free       (sslot_free),
    .wr_claim         (wr_claim),
    .wr_claim_slot    (wr_claim_slot),
    .wr_cut           (wr_cut),
    .wr_done          (wr_done),
    .wr_done_chan     (wr_done_chan),
    .wr_done_desc     (wr_done_desc),
    .pass_start       (pass_start),
    .pass_dslot       (pass_dslot),
    .pass_sslot       (pass_sslot),
    .pass_first       (pass_first),
    .pass_final       (pass_final),
    .pass_desc        (pass_desc),
    .pass_flush       (pass_flush),
    .slot_chan        (slot_chan),
    .slot_tag         (slot_tag),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_wait        (slot_wait),
    .slot_wait_final  (slot_wait_final),
    .bnd_clear        (bnd_clear),
    .reest_busy       (reest_busy),
    .engine_done      (engine_done),
    .tx_pass_done     (tx_pass_done),
    .reply_done       (reply_done),
    .reply_done_slot  (reply_done_slot),
    .stop_accept      (stop_accept),
    .stop_accept_slot (stop_accept_slot),
    .link_up          (link_up),
    .link_down_event  (link_down_event),
    .ev_frame_done    (ev_frame_done),
    .ev_frame_abort   (ev_frame_abort)
  );

  // ------------------------------------------------------------------
  // Link and stall
  // ------------------------------------------------------------------

  // link_down_event as the exchange unit forms it
  logic link_was_up;

  always @(posedge clk)
    link_was_up <= ~rst & link_up;

  assign link_down_event = link_was_up & ~link_up;

  // ------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------

  typedef enum int {
    F_FILL,
    F_READY,
    F_RUN,
    F_END,
    F_DONE,
    F_CUT,
    F_ABORT
  } frame_state_t;

  frame_state_t f_state      [MAX_FRAMES];
  logic [1:0]   f_chan       [MAX_FRAMES];
  logic [31:0]  f_desc       [MAX_FRAMES];
  logic [3:0]   f_tag        [MAX_FRAMES];
  int           f_sslot      [MAX_FRAMES];
  int           f_dslot      [MAX_FRAMES];
  int           f_order      [MAX_FRAMES];
  int           f_passes     [MAX_FRAMES];
  int           f_limit      [MAX_FRAMES];
  int           f_stop_at    [MAX_FRAMES];
  bit           f_last_final [MAX_FRAMES];
  int           sslot_frame  [3];
  int           frames_made;
  int           frames_ready;
  int           errors;

  function automatic int clamp_limit(input logic [3:0] value);
    if (value == 4'd0)
      return 1;
    if (value > 4'd12)
      return 12;
    return int'(value);
  endfunction

  function automatic bit frame_alive(input int f);
    return f_state[f] == F_FILL || f_state[f] == F_READY
        || f_state[f] == F_RUN || f_state[f] == F_END;
  endfunction

  // ------------------------------------------------------------------
  // Writer stand-in
  // ------------------------------------------------------------------

  // Requests are taken in order: claim the lowest free slot, fill for a
  // while, then end the frame or cut it. A slot is claimed only after
  // the checks have seen its release.
  logic [1:0]  req_chan     [MAX_FRAMES];
  logic [31:0] req_desc     [MAX_FRAMES];
  int          req_fill     [MAX_FRAMES];
  int          req_stop_at  [MAX_FRAMES];
  bit          req_cut      [MAX_FRAMES];
  int          req_count;
  int          req_next;

  task automatic request(input logic [1:0] chan, input logic [31:0] desc,
                         input int fill, input int stop_at, input bit cut_it);
    req_chan[req_count]    = chan;
    req_desc[req_count]    = desc;
    req_fill[req_count]    = fill;
    req_stop_at[req_count] = stop_at;
    req_cut[req_count]     = cut_it;
    req_count++;
  endtask

  initial begin
    int         f;
    logic [1:0] slot;
    logic [2:0] usable;

    wr_claim      = 1'b0;
    wr_claim_slot = 2'd0;
    wr_cut        = 1'b0;
    wr_done       = 1'b0;
    wr_done_chan  = 2'd0;
    wr_done_desc  = 32'd0;
    forever begin
      @(negedge clk);
      for (int s = 0; s < 3; s++)
        usable[s] = sslot_free[s] && sslot_frame[s] < 0;
      if (!rst && req_next < req_count && usable != 3'b000) begin
        slot = usable[0] ? 2'd0 : usable[1] ? 2'd1 : 2'd2;
        f    = frames_made;
        frames_made++;
        f_state[f]      = F_FILL;
        f_chan[f]       = req_chan[req_next];
        f_desc[f]       = req_desc[req_next];
        f_stop_at[f]    = req_stop_at[req_next];
        f_sslot[f]      = int'(slot);
        f_dslot[f]      = -1;
        f_passes[f]     = 0;
        f_limit[f]      = 0;
        f_last_final[f] = 1'b0;
        sslot_frame[slot] = f;
        wr_claim      = 1'b1;
        wr_claim_slot = slot;
        @(negedge clk);
        wr_claim = 1'b0;
        if (sslot_free[slot]) begin
          $error("sample slot %0d still free after its claim", slot);
          errors++;
        end
        repeat (req_fill[req_next]) @(negedge clk);
        if (req_cut[req_next]) begin
          f_state[f] = F_CUT;
          wr_cut = 1'b1;
          @(negedge clk);
          wr_cut = 1'b0;
        end else begin
          f_state[f]   = F_READY;
          f_tag[f]     = 4'(frames_ready);
          f_order[f]   = frames_ready;
          frames_ready++;
          wr_done      = 1'b1;
          wr_done_chan = f_chan[f];
          wr_done_desc = f_desc[f];
          @(negedge clk);
          wr_done = 1'b0;
        end
        req_next++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Engines, exchange, re-estimator and decoder
  // ------------------------------------------------------------------

  typedef enum int {
    T_EMPTY,
    T_HOLD,
    T_RUN,
    T_WAIT,
    T_END
  } tb_slot_t;

  tb_slot_t d_state     [2];
  int       d_frame     [2];
  int       d_answer_at [2];
  bit       d_answered  [2];
  int       d_hold_since [2];

  bit       eng_busy;
  int       eng_count   [ENGINES];
  bit       eng_seen    [ENGINES];
  int       eng_dslot;
  bit       eng_final;
  int       eng_idle_at;

  int       tx_n;
  int       tx_dslot    [4];
  bit       tx_final    [4];
  int       tx_count    [4];
  int       tx_sent_dslot;
  bit       tx_sent_final;

  bit       reest_on    [2];
  int       reest_until [2];
  int       reest_max;
  int       answer_min;
  int       answer_span;

  int       cycle;
  int       last_dslot;
  int       passes;
  int       alternations;
  int       reest_waits;
  int       both_ready;
  int       stall_pct;
  int       burst_pct;
  int       burst_left;
  int       flush_left;
  int       link_fall_at;
  bit       link_prev;
  logic [1:0] reest_prev;
  logic [2:0] free_prev;
  int       got_done;
  int       got_abort;
  int       exp_done;
  int       exp_abort;
  int       first_after_link;

  // A slot can run from its reply and the end of its estimate update
  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int ready_at(input int k);
    return max2(d_hold_since[k], reest_until[k] + 1);
  endfunction

  // One block for the stand-ins and the checks, so that their order
  // within a cycle is fixed. DUT outputs are read as they were before
  // the edge.
  always @(posedge clk) begin
    int  d;
    int  f;
    int  o;
    int  older_waiting;
    int  others_held;
    bit  exp_first;
    bit  exp_final;
    bit  stop_now;
    bit  stop_used;
    bit  reply_used;
    logic [31:0] exp_desc;

    engine_done[0] <= 1'b0;
    engine_done[1] <= 1'b0;
    tx_pass_done   <= 1'b0;
    reply_done     <= 1'b0;
    stop_accept    <= 1'b0;
    cycle++;

    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        d_state[k]     = T_EMPTY;
        d_frame[k]     = -1;
        d_answer_at[k] = -1;
        d_answered[k]  = 1'b0;
        reest_on[k]    = 1'b0;
      end
      eng_busy   = 1'b0;
      tx_n       = 0;
      flush_left = 0;
      link_prev  = 1'b0;
      reest_busy <= 2'b00;
      stall      <= 1'b0;
      burst_left  = 0;
    end else begin

      // ---- flags against the model's slot states
      if (pass_flush != (flush_left > 0)) begin
        $error("pass_flush %0d, expected %0d", pass_flush, flush_left > 0);
        errors++;
      end
      if (flush_left > 0)
        flush_left--;
      for (int k = 0; k < 2; k++) begin
        if (slot_wait[k] != (d_state[k] == T_WAIT)) begin
          $error("slot_wait[%0d] is %0d, expected %0d", k, slot_wait[k], d_state[k] == T_WAIT);
          errors++;
        end
        if (slot_wait_final[k] != (slot_wait[k] && d_frame[k] >= 0 && f_last_final[d_frame[k]])) begin
          $error("slot_wait_final[%0d] wrong", k);
          errors++;
        end
      end
      got_done  += int'(ev_frame_done);
      got_abort += int'(ev_frame_abort);

      // ---- link falls
      if (!link_up && link_prev) begin
        flush_left   = FLUSH_CYCLES;
        link_fall_at = cycle;
        eng_busy     = 1'b0;
        tx_n         = 0;
        for (int k = 0; k < 2; k++) begin
          if (d_frame[k] >= 0 && f_state[d_frame[k]] == F_RUN) begin
            f_state[d_frame[k]] = F_ABORT;
            exp_abort++;
          end
          if (d_state[k] != T_END) begin
            d_state[k] = T_EMPTY;
            d_frame[k] = -1;
          end
          d_answer_at[k] = -1;
          d_answered[k]  = 1'b0;
          reest_on[k]    = 1'b0;
        end
        first_after_link = 1;
      end
      link_prev = link_up;

      // ---- answers taken by the scheduler at this edge
      if (reply_done && link_up) begin
        d = int'(reply_done_slot);
        d_state[d]      = T_HOLD;
        d_hold_since[d] = cycle;
        d_answer_at[d]  = -1;
        d_answered[d]   = 1'b0;
      end
      if (stop_accept && link_up) begin
        d = int'(stop_accept_slot);
        d_state[d]     = T_END;
        d_answer_at[d] = -1;
        d_answered[d]  = 1'b0;
        f_state[d_frame[d]] = F_END;
        exp_done++;
      end

      // ---- last beat of a pass
      if (tx_pass_done && link_up) begin
        d = tx_sent_dslot;
        if (d_state[d] != T_RUN) begin
          $error("tx_pass_done for slot %0d, which is not running", d);
          errors++;
        end
        d_state[d] = T_WAIT;
        if (slot_final[d] != tx_sent_final) begin
          $error("slot_final[%0d] changed during its pass", d);
          errors++;
        end
      end

      // ---- sample slot released
      for (int s = 0; s < 3; s++) begin
        if (sslot_free[s] && !free_prev[s] && sslot_frame[s] >= 0) begin
          f = sslot_frame[s];
          if (f_state[f] == F_END) begin
            d = f_dslot[f];
            if (reest_prev[d]) begin
              $error("sample slot %0d released while its estimate update ran", s);
              errors++;
            end
            if (eng_busy && eng_dslot == d) begin
              $error("sample slot %0d released while the engines read it", s);
              errors++;
            end
            f_state[f] = F_DONE;
            d_state[d] = T_EMPTY;
            d_frame[d] = -1;
          end else if (f_state[f] == F_READY && cycle - link_fall_at <= 2) begin
            f_state[f] = F_ABORT;
            exp_abort++;
          end else if (f_state[f] != F_CUT && f_state[f] != F_ABORT) begin
            $error("sample slot %0d of frame %0d released early", s, f);
            errors++;
          end
          sslot_frame[s] = -1;
        end
      end
      free_prev  = sslot_free;
      reest_prev = reest_busy;

      // ---- engines
      if (eng_busy && !stall) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (!eng_seen[e]) begin
            eng_count[e]++;
            if (eng_count[e] == ENGINE_CYCLES + e * ENGINE_SKEW) begin
              engine_done[e] <= 1'b1;
              eng_seen[e] = 1'b1;
            end
          end
        end
        if (eng_seen[0] && eng_seen[1]) begin
          eng_busy    = 1'b0;
          eng_idle_at = cycle + 1;
          tx_dslot[tx_n] = eng_dslot;
          tx_final[tx_n] = eng_final;
          tx_count[tx_n] = TX_CYCLES;
          tx_n++;
          reest_until[eng_dslot] = eng_final ? cycle : cycle + 5 + int'($urandom % reest_max);
          if (int'($urandom % 100) < burst_pct)
            burst_left = 60 + int'($urandom % 100);
        end
      end

      // ---- exchange, last beats in pass order, the FIFO drains on stall
      if (tx_n > 0) begin
        tx_count[0]--;
        if (tx_count[0] == 0) begin
          tx_pass_done <= 1'b1;
          tx_sent_dslot = tx_dslot[0];
          tx_sent_final = tx_final[0];
          for (int k = 0; k < 3; k++) begin
            tx_dslot[k] = tx_dslot[k + 1];
            tx_final[k] = tx_final[k + 1];
            tx_count[k] = tx_count[k + 1];
          end
          tx_n--;
        end
      end

      // ---- pass start
      if (pass_start) begin
        d = int'(pass_dslot);
        f = sslot_frame[pass_sslot];
        passes++;
        if (stall || !cfg_valid || !link_up || pass_flush) begin
          $error("pass_start while stalled, unconfigured, down or flushing");
          errors++;
        end
        if (eng_busy) begin
          $error("pass_start while the engines run a pass");
          errors++;
        end
        if (f < 0 || !(f_state[f] == F_READY || f_state[f] == F_RUN)) begin
          $error("pass_start on sample slot %0d, which holds no frame", pass_sslot);
          errors++;
        end else begin
          exp_first = (f_passes[f] == 0);
          if (exp_first) begin
            older_waiting = 0;
            others_held   = 0;
            for (int g = 0; g < frames_made; g++) begin
              if (g != f && (f_state[g] == F_RUN || f_state[g] == F_END))
                others_held++;
              else if (g != f && f_state[g] == F_READY && f_order[g] < f_order[f])
                older_waiting++;
            end
            if (others_held + older_waiting > 1) begin
              $error("frame %0d started before an older frame", f);
              errors++;
            end
            if (d_state[d] != T_EMPTY) begin
              $error("first pass into decoding slot %0d, which is held", d);
              errors++;
            end
            f_limit[f] = clamp_limit(cfg_iter_limit);
            f_state[f] = F_RUN;
            f_dslot[f] = d;
            d_frame[d] = f;
          end else if (d_frame[d] != f || d_state[d] != T_HOLD) begin
            $error("pass on decoding slot %0d without its reply", d);
            errors++;
          end
          if (first_after_link == 1 && !exp_first) begin
            $error("first pass after the link came back is not a first pass");
            errors++;
          end
          first_after_link = 0;

          // the slot that did not run last goes first
          o = 1 - d;
          if (!exp_first && last_dslot == d && d_state[o] == T_HOLD
              && ready_at(o) + 2 <= max2(ready_at(d), eng_idle_at)) begin
            $error("slot %0d ran twice while slot %0d could run", d, o);
            errors++;
          end
          if (!exp_first && d_state[o] == T_HOLD && ready_at(o) + 2 <= cycle)
            both_ready++;
          if (last_dslot >= 0 && last_dslot != d)
            alternations++;
          last_dslot = d;

          f_passes[f]++;
          exp_final = (f_passes[f] >= f_limit[f]);
          exp_desc  = {1'b0, (f_desc[f][30:23] == 8'd0) ? 8'd1 : f_desc[f][30:23],
                       f_desc[f][22:0]};
          if (pass_first != exp_first || pass_final != exp_final) begin
            $error("frame %0d pass %0d: first %0d final %0d, expected %0d %0d", f,
                   f_passes[f], pass_first, pass_final, exp_first, exp_final);
            errors++;
          end
          if (slot_first[d] != exp_first || slot_final[d] != exp_final) begin
            $error("slot_first or slot_final of slot %0d wrong", d);
            errors++;
          end
          if (pass_desc != exp_desc) begin
            $error("pass_desc %h, expected %h", pass_desc, exp_desc);
            errors++;
          end
          if (slot_tag[d] != f_tag[f] || slot_chan[d] != f_chan[f]) begin
            $error("slot_tag or slot_chan of slot %0d wrong", d);
            errors++;
          end
          if (bnd_clear != (exp_first ? 2'(1 << d) : 2'b00)) begin
            $error("bnd_clear %b on a pass of slot %0d", bnd_clear, d);
            errors++;
          end
          if (reest_busy[d]) begin
            $error("pass on slot %0d while its estimate update runs", d);
            errors++;
          end
          if (!exp_first && reest_until[d] >= d_hold_since[d])
            reest_waits++;

          f_last_final[f] = exp_final;
          d_state[d]      = T_RUN;
          eng_busy        = 1'b1;
          eng_dslot       = d;
          eng_final       = exp_final;
          for (int e = 0; e < ENGINES; e++) begin
            eng_count[e] = 0;
            eng_seen[e]  = 1'b0;
          end
          reest_on[d]    = 1'b1;
          reest_until[d] = 1 << 30;
        end
      end else if (bnd_clear != 2'b00) begin
        $error("bnd_clear without a first pass");
        errors++;
      end

      // ---- stall, cycle by cycle or a burst that holds back the next pass
      if (burst_left > 0)
        burst_left--;
      stall <= burst_left > 0 || int'($urandom % 100) < stall_pct;

      // ---- re-estimator
      for (int k = 0; k < 2; k++)
        if (reest_on[k] && cycle >= reest_until[k])
          reest_on[k] = 1'b0;
      reest_busy <= {reest_on[1], reest_on[0]};

      // ---- decoder answers, one reply and one stop a cycle
      stop_used  = 1'b0;
      reply_used = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (d_state[k] == T_WAIT && d_answer_at[k] < 0)
          d_answer_at[k] = cycle + answer_min + int'($urandom % answer_span);
        if (d_state[k] == T_WAIT && !d_answered[k] && d_answer_at[k] >= 0
            && cycle >= d_answer_at[k] && link_up) begin
          f = d_frame[k];
          stop_now = f_last_final[f] || (f_stop_at[f] > 0 && f_passes[f] >= f_stop_at[f]);
          if (stop_now && !stop_used) begin
            stop_accept      <= 1'b1;
            stop_accept_slot <= 1'(k);
            stop_used     = 1'b1;
            d_answered[k] = 1'b1;
          end else if (!stop_now && !reply_used) begin
            reply_done      <= 1'b1;
            reply_done_slot <= 1'(k);
            reply_used    = 1'b1;
            d_answered[k] = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Scenario
  // ------------------------------------------------------------------

  task automatic settle(input string phase);
    int  waited;
    bit  busy;
    waited = 0;
    busy   = 1'b1;
    while (busy && waited < 200000) begin
      @(posedge clk);
      waited++;
      busy = req_next < req_count;
      for (int f = 0; f < frames_made; f++)
        if (frame_alive(f))
          busy = 1'b1;
    end
    repeat (20) @(posedge clk);
    if (busy) begin
      $error("%s: frames still open", phase);
      errors++;
    end
    if (got_done != exp_done || got_abort != exp_abort) begin
      $error("%s: frames done %0d/%0d, aborted %0d/%0d", phase,
             got_done, exp_done, got_abort, exp_abort);
      errors++;
    end
    $display("%s: frames %0d, passes %0d, alternations %0d, done %0d, aborted %0d",
             phase, frames_made, passes, alternations, got_done, got_abort);
  endtask

  function automatic logic [31:0] make_desc(input int index);
    return {1'($urandom), 8'(index * 37 + 1), 23'($urandom)};
  endfunction

  int frame_a;
  int frame_b;

  initial begin
    errors           = 0;
    req_count        = 0;
    req_next         = 0;
    frames_made      = 0;
    frames_ready     = 0;
    cycle            = 0;
    passes           = 0;
    alternations     = 0;
    reest_waits      = 0;
    both_ready       = 0;
    last_dslot       = -1;
    got_done         = 0;
    got_abort        = 0;
    exp_done         = 0;
    exp_abort        = 0;
    first_after_link = 0;
    link_fall_at     = -100;
    free_prev        = 3'b111;
    reest_prev       = 2'b00;
    for (int s = 0; s < 3; s++)
      sslot_frame[s] = -1;
    stall_pct      = 0;
    burst_pct      = 0;
    reest_max      = 40;
    answer_min     = 20;
    answer_span    = 60;
    rst            = 1'b1;
    cfg_valid      = 1'b0;
    cfg_iter_limit = 4'd4;
    link_up        = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // nothing runs before the link and the configuration
    request(2'd1, make_desc(0), 30, 0, 1'b0);
    request(2'd2, make_desc(1), 30, 0, 1'b0);
    repeat (200) @(posedge clk);
    @(negedge clk);
    link_up = 1'b1;
    repeat (100) @(posedge clk);
    if (passes != 0) begin
      $error("pass started before the configuration");
      errors++;
    end
    @(negedge clk);
    cfg_valid = 1'b1;
    settle("start");

    // steady traffic with early stops, stalls and slow estimates
    stall_pct = 20;
    reest_max = 150;
    for (int k = 0; k < 10; k++)
      request(2'($urandom), make_desc(k), 20 + $urandom % 80, $urandom % 4, 1'b0);
    settle("steady");
    if (reest_waits == 0) begin
      $error("no pass waited for its estimate update");
      errors++;
    end

    // fast answers and stall bursts, both slots ready at once
    stall_pct      = 0;
    burst_pct      = 50;
    answer_min     = 2;
    answer_span    = 4;
    reest_max      = 10;
    @(negedge clk);
    cfg_iter_limit = 4'd12;
    for (int k = 0; k < 8; k++)
      request(2'($urandom), make_desc(10 + k), 10, 0, 1'b0);
    settle("bursts");
    burst_pct      = 0;
    answer_min     = 20;
    answer_span    = 60;
    if (both_ready == 0) begin
      $error("both slots were never ready at once");
      errors++;
    end

    // limit latched at the first pass
    stall_pct = 0;
    reest_max = 40;
    @(negedge clk);
    cfg_iter_limit = 4'd5;
    frame_a = frames_made;
    request(2'd0, make_desc(20), 10, 0, 1'b0);
    while (frames_made <= frame_a || f_passes[frame_a] < 2)
      @(posedge clk);
    @(negedge clk);
    cfg_iter_limit = 4'd2;
    frame_b = frames_made;
    request(2'd3, make_desc(21), 10, 0, 1'b0);
    settle("limit");
    if (f_passes[frame_a] != 5 || f_passes[frame_b] != 2) begin
      $error("limits not latched: %0d and %0d passes", f_passes[frame_a], f_passes[frame_b]);
      errors++;
    end

    // limits clamped, zero amplitude, cut frame
    @(negedge clk);
    cfg_iter_limit = 4'd0;
    frame_a = frames_made;
    request(2'd1, 32'h8000_0012, 10, 0, 1'b0);
    settle("limit 0");
    @(negedge clk);
    cfg_iter_limit = 4'd15;
    frame_b = frames_made;
    request(2'd2, make_desc(22), 10, 0, 1'b0);
    request(2'd0, make_desc(23), 10, 0, 1'b1);
    settle("limit 15");
    if (f_passes[frame_a] != 1 || f_passes[frame_b] != 12) begin
      $error("limits not clamped: %0d and %0d passes", f_passes[frame_a], f_passes[frame_b]);
      errors++;
    end

    // link down with two frames decoding and one ready
    @(negedge clk);
    cfg_iter_limit = 4'd12;
    frame_a = frames_made;
    for (int k = 0; k < 3; k++)
      request(2'(k), make_desc(30 + k), 10, 0, 1'b0);
    while (frames_made < frame_a + 3 || f_state[frame_a + 2] != F_READY
           || f_passes[frame_a + 1] < 2)
      @(posedge clk);
    repeat (ENGINE_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    link_up = 1'b0;
    request(2'd3, make_desc(33), 10, 0, 1'b0);
    request(2'd0, make_desc(34), 10, 0, 1'b0);
    repeat (300) @(posedge clk);
    if (f_state[frame_a] != F_ABORT || f_state[frame_a + 1] != F_ABORT
        || f_state[frame_a + 2] != F_READY) begin
      $error("link down did not abort exactly the decoding frames");
      errors++;
    end
    @(negedge clk);
    link_up = 1'b1;
    settle("link down");

    // link drops for two cycles in mid-pass
    stall_pct = 10;
    frame_a = frames_made;
    request(2'd1, make_desc(40), 10, 0, 1'b0);
    request(2'd2, make_desc(41), 10, 3, 1'b0);
    while (frames_made < frame_a + 1 || f_passes[frame_a] < 3)
      @(posedge clk);
    repeat (ENGINE_CYCLES / 3) @(posedge clk);
    @(negedge clk);
    link_up = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    link_up = 1'b1;
    request(2'd3, make_desc(42), 10, 2, 1'b0);
    settle("link bounce");

    $display("passes %0d, alternations %0d, held for estimates %0d, both slots ready %0d",
             passes, alternations, reest_waits, both_ready);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("%0d errors", errors);
    $finish;
  end

endmodule
