// ====================================================================
// cpmd_scheduler.sv  Sample slots, decoding slots and pass control
// ====================================================================

module cpmd_scheduler
  import cpmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_iter_limit,

  output logic [2:0]  sslot_free,
  input  logic        wr_claim,
  input  logic [1:0]  wr_claim_slot,
  input  logic        wr_cut,
  input  logic        wr_done,
  input  logic [1:0]  wr_done_chan,
  input  logic [31:0] wr_done_desc,

  output logic        pass_start,
  output logic        pass_dslot,
  output logic [1:0]  pass_sslot,
  output logic        pass_first,
  output logic        pass_final,
  output logic [31:0] pass_desc,
  output logic        pass_flush,

  output logic [1:0]  slot_chan  [2],
  output logic [3:0]  slot_tag   [2],
  output logic        slot_first [2],
  output logic        slot_final [2],
  output logic [1:0]  slot_wait,
  output logic [1:0]  slot_wait_final,
  output logic [1:0]  bnd_clear,
  input  logic [1:0]  reest_busy,

  input  logic        engine_done [ENGINES],
  output logic        engine_wake [ENGINES],
  input  logic        tx_pass_done,
  input  logic        reply_done,
  input  logic        reply_done_slot,
  input  logic        stop_accept,
  input  logic        stop_accept_slot,
  input  logic        link_up,
  input  logic        link_down_event,

  output logic        ev_frame_done,
  output logic        ev_frame_abort
);

  localparam int         SSLOTS    = 3;
  localparam int         DSLOTS    = 2;
  localparam logic [3:0] ITER_MAX  = 4'd12;
  localparam logic [2:0] FLUSH_END = 3'd7;

  typedef enum logic [1:0] {
    S_FREE,
    S_FILL,
    S_READY,
    S_DECODE
  } sslot_state_t;

  // D_HOLD holds a frame whose next pass may start, D_END a frame
  // whose stop has come but whose slots are not yet released.
  typedef enum logic [2:0] {
    D_FREE,
    D_HOLD,
    D_RUN,
    D_WAIT,
    D_END
  } dslot_state_t;

  sslot_state_t sstate [SSLOTS];
  dslot_state_t dstate [DSLOTS];

  // ------------------------------------------------------------------
  // Link state and flush
  // ------------------------------------------------------------------

  logic       link_down;
  logic       link_down_q;
  logic       flush_begin;
  logic [2:0] flush_left;

  assign link_down   = link_down_event | ~link_up;
  assign flush_begin = link_down & ~link_down_q;

  // The flush timer also counts in stalled cycles, because the flush is
  // what empties the stages that raise the stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_down_q <= 1'b1;
      pass_flush  <= 1'b0;
      flush_left  <= 3'd0;
    end else begin
      link_down_q <= link_down;
      if (flush_begin) begin
        pass_flush <= 1'b1;
        flush_left <= FLUSH_END;
      end else if (pass_flush) begin
        if (flush_left == 3'd0)
          pass_flush <= 1'b0;
        else
          flush_left <= flush_left - 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame records, one a sample slot
  // ------------------------------------------------------------------

  logic [1:0]  rec_chan [SSLOTS];
  logic [30:0] rec_desc [SSLOTS];
  logic [3:0]  rec_tag  [SSLOTS];
  logic [3:0]  frame_count;
  logic [7:0]  done_amp;

  assign done_amp = (wr_done_desc[30:23] == 8'd0) ? 8'd1 : wr_done_desc[30:23];

  always_ff @(posedge clk) begin
    if (rst)
      frame_count <= 4'd0;
    else if (wr_done)
      frame_count <= frame_count + 4'd1;
  end

  for (genvar s = 0; s < SSLOTS; s++) begin : g_record
    always_ff @(posedge clk) begin
      if (wr_done && sstate[s] == S_FILL) begin
        rec_chan[s] <= wr_done_chan;
        rec_desc[s] <= {done_amp, wr_done_desc[22:0]};
        rec_tag[s]  <= frame_count;
      end
    end
  end

  // ------------------------------------------------------------------
  // Oldest ready frame
  // ------------------------------------------------------------------

  // older_xy is high when slot x became ready before slot y. A slot
  // that becomes ready is younger than every other.
  logic [SSLOTS-1:0] ready_mask;
  logic [SSLOTS-1:0] oldest;
  logic              older_01;
  logic              older_02;
  logic              older_12;
  logic [1:0]        fill_slot;

  for (genvar s = 0; s < SSLOTS; s++) begin : g_ready
    assign ready_mask[s] = (sstate[s] == S_READY);
  end

  assign oldest[0] = ready_mask[0]
                   & ~(ready_mask[1] & ~older_01)
                   & ~(ready_mask[2] & ~older_02);
  assign oldest[1] = ready_mask[1]
                   & ~(ready_mask[0] & older_01)
                   & ~(ready_mask[2] & ~older_12);
  assign oldest[2] = ready_mask[2]
                   & ~(ready_mask[0] & older_02)
                   & ~(ready_mask[1] & older_12);

  always_comb begin
    if (sstate[0] == S_FILL)
      fill_slot = 2'd0;
    else if (sstate[1] == S_FILL)
      fill_slot = 2'd1;
    else
      fill_slot = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older_01 <= 1'b0;
      older_02 <= 1'b0;
      older_12 <= 1'b0;
    end else if (wr_done) begin
      case (fill_slot)
        2'd0: begin
          older_01 <= 1'b0;
          older_02 <= 1'b0;
        end
        2'd1: begin
          older_01 <= 1'b1;
          older_12 <= 1'b0;
        end
        default: begin
          older_02 <= 1'b1;
          older_12 <= 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Frame to decoding slot
  // ------------------------------------------------------------------

  logic       assign_go;
  logic       assign_dslot;
  logic [1:0] assign_sslot;
  logic [1:0] dslot_free;

  for (genvar d = 0; d < DSLOTS; d++) begin : g_dfree
    assign dslot_free[d] = (dstate[d] == D_FREE);
  end

  assign assign_go    = ~link_down & (|ready_mask) & (|dslot_free);
  assign assign_dslot = ~dslot_free[0];

  always_comb begin
    if (oldest[0])
      assign_sslot = 2'd0;
    else if (oldest[1])
      assign_sslot = 2'd1;
    else
      assign_sslot = 2'd2;
  end

  // ------------------------------------------------------------------
  // Pass choice
  // ------------------------------------------------------------------

  logic [1:0]         dsslot [DSLOTS];
  logic               dfirst [DSLOTS];
  logic [3:0]         dcount [DSLOTS];
  logic [3:0]         dlimit [DSLOTS];
  logic               engines_busy;
  logic [ENGINES-1:0] engine_seen;
  logic [ENGINES-1:0] engine_now;
  logic               engines_free;
  logic               run_dslot;
  logic               last_run;
  logic               pass_pending;

  logic [1:0]         can_run;
  logic               go;
  logic               go_dslot;
  logic               go_first;
  logic [3:0]         cfg_limit;
  logic [3:0]         go_limit;
  logic [3:0]         go_count;
  logic               go_final;
  logic [1:0]         go_sslot;

  for (genvar d = 0; d < DSLOTS; d++) begin : g_can_run
    assign can_run[d] = (dstate[d] == D_HOLD) & ~reest_busy[d];
  end

  // The next pass is chosen in the cycle of the last engine_done
  assign engines_free = ~engines_busy | (&(engine_seen | engine_now));

  assign go = cfg_valid & ~link_down & ~pass_flush & ~stall
            & engines_free & (|can_run);

  // When both slots can run, the one that did not run last goes first
  assign go_dslot = (&can_run) ? ~last_run : can_run[1];

  always_comb begin
    if (cfg_iter_limit == 4'd0)
      cfg_limit = 4'd1;
    else if (cfg_iter_limit > ITER_MAX)
      cfg_limit = ITER_MAX;
    else
      cfg_limit = cfg_iter_limit;
  end

  assign go_first = dfirst[go_dslot];
  assign go_sslot = dsslot[go_dslot];
  assign go_limit = go_first ? cfg_limit : dlimit[go_dslot];
  assign go_count = go_first ? 4'd1 : dcount[go_dslot] + 4'd1;
  assign go_final = (go_count >= go_limit);

  // ------------------------------------------------------------------
  // Pass start
  // ------------------------------------------------------------------

  // A chosen pass is held until a cycle with stall low, because the
  // engines see pass_start only through their stalled clock gates.
  assign pass_start = pass_pending & ~stall;

  always_ff @(posedge clk) begin
    if (rst)
      pass_pending <= 1'b0;
    else if (link_down || go)
      pass_pending <= go;
    else if (pass_start)
      pass_pending <= 1'b0;
  end

  // The reserved descriptor bit goes out as 0
  logic [30:0] pass_fields;

  always_ff @(posedge clk) begin
    if (go) begin
      pass_dslot <= go_dslot;
      pass_sslot <= go_sslot;
      pass_first <= go_first;
      pass_final <= go_final;
      case (go_sslot)
        2'd0:    pass_fields <= rec_desc[0];
        2'd1:    pass_fields <= rec_desc[1];
        default: pass_fields <= rec_desc[2];
      endcase
    end
  end

  assign pass_desc = {1'b0, pass_fields};

  for (genvar d = 0; d < DSLOTS; d++) begin : g_clear
    assign bnd_clear[d] = pass_start & pass_first & (pass_dslot == 1'(d));
  end

  // ------------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------------

  // Done pulses of the running pass

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_now[e] = engine_done[e];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engines_busy <= 1'b0;
      engine_seen  <= '0;
      run_dslot    <= 1'b0;
      last_run     <= 1'b1;
    end else if (link_down || pass_flush) begin
      engines_busy <= 1'b0;
      engine_seen  <= '0;
    end else if (go) begin
      engines_busy <= 1'b1;
      engine_seen  <= '0;
      run_dslot    <= go_dslot;
      last_run     <= go_dslot;
    end else if (engines_busy) begin
      engine_seen <= engine_seen | engine_now;
      if (&(engine_seen | engine_now))
        engines_busy <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Last beats
  // ------------------------------------------------------------------

  // Two passes can be on the link at once, one for each slot, and
  // tx_pass_done carries no slot. The passes end in the order they
  // started, so tx_head names the slot whose last beat comes next.
  logic       tx_head;
  logic       tx_end;
  logic [1:0] run_after;

  assign tx_end = tx_pass_done & ~pass_flush & (dstate[tx_head] == D_RUN);

  for (genvar d = 0; d < DSLOTS; d++) begin : g_run_after
    assign run_after[d] = (dstate[d] == D_RUN) & ~(tx_end & (tx_head == 1'(d)));
  end

  always_ff @(posedge clk) begin
    if (rst)
      tx_head <= 1'b0;
    else if (go && run_after == 2'b00)
      tx_head <= go_dslot;
    else if (tx_end)
      tx_head <= ~tx_head;
  end

  // ------------------------------------------------------------------
  // Decoding slots
  // ------------------------------------------------------------------

  logic [1:0] answer_reply;
  logic [1:0] answer_stop;
  logic [1:0] release_ok;
  logic [1:0] abort_frame;

  for (genvar d = 0; d < DSLOTS; d++) begin : g_dslot
    assign answer_reply[d] = reply_done & (reply_done_slot == 1'(d))
                           & slot_wait[d] & ~slot_final[d];
    assign answer_stop[d]  = stop_accept & (stop_accept_slot == 1'(d))
                           & slot_wait[d] & ~link_down;
    assign release_ok[d]   = (dstate[d] == D_END) & ~reest_busy[d]
                           & ~(engines_busy & (run_dslot == 1'(d)));
    assign abort_frame[d]  = link_down & (dstate[d] != D_FREE)
                           & (dstate[d] != D_END);

    assign slot_wait[d]       = (dstate[d] == D_WAIT);
    assign slot_wait_final[d] = slot_wait[d] & slot_final[d];

    always_ff @(posedge clk) begin
      if (rst) begin
        dstate[d] <= D_FREE;
      end else if (link_down) begin
        dstate[d] <= D_FREE;
      end else begin
        case (dstate[d])
          D_FREE:
            if (assign_go && assign_dslot == 1'(d))
              dstate[d] <= D_HOLD;
          D_HOLD:
            if (go && go_dslot == 1'(d))
              dstate[d] <= D_RUN;
          D_RUN:
            if (tx_end && tx_head == 1'(d))
              dstate[d] <= D_WAIT;
          D_WAIT:
            if (answer_reply[d])
              dstate[d] <= D_HOLD;
            else if (answer_stop[d])
              dstate[d] <= D_END;
          D_END:
            if (release_ok[d])
              dstate[d] <= D_FREE;
          default:
            dstate[d] <= D_FREE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        dfirst[d]     <= 1'b1;
        dcount[d]     <= 4'd0;
        dlimit[d]     <= 4'd1;
        slot_first[d] <= 1'b0;
        slot_final[d] <= 1'b0;
        slot_chan[d]  <= 2'd0;
        slot_tag[d]   <= 4'd0;
        dsslot[d]     <= 2'd0;
      end else if (assign_go && assign_dslot == 1'(d)) begin
        dfirst[d]     <= 1'b1;
        dsslot[d]     <= assign_sslot;
        case (assign_sslot)
          2'd0: begin
            slot_chan[d] <= rec_chan[0];
            slot_tag[d]  <= rec_tag[0];
          end
          2'd1: begin
            slot_chan[d] <= rec_chan[1];
            slot_tag[d]  <= rec_tag[1];
          end
          default: begin
            slot_chan[d] <= rec_chan[2];
            slot_tag[d]  <= rec_tag[2];
          end
        endcase
      end else if (go && go_dslot == 1'(d)) begin
        dfirst[d]     <= 1'b0;
        dcount[d]     <= go_count;
        dlimit[d]     <= go_limit;
        slot_first[d] <= go_first;
        slot_final[d] <= go_final;
      end
    end
  end

  // ------------------------------------------------------------------
  // Engine clock requests
  // ------------------------------------------------------------------

  // An engine's request rises in the first cycle that a decoding slot
  // is in D_HOLD, at least one cycle before the pass_start that
  // follows, and falls after the engine's own done pulse. pass_near
  // takes every way into D_HOLD as well as the slots already there, so
  // the register is up in every cycle of that state.
  logic [DSLOTS-1:0] slot_hold;
  logic              pass_near;

  for (genvar d = 0; d < DSLOTS; d++) begin : g_hold
    assign slot_hold[d] = (dstate[d] == D_HOLD);
  end

  assign pass_near = (|slot_hold) | assign_go | (|answer_reply) | pass_pending;

  for (genvar e = 0; e < ENGINES; e++) begin : g_wake
    always_ff @(posedge clk) begin
      if (rst || link_down)
        engine_wake[e] <= 1'b0;
      else
        engine_wake[e] <= pass_near | (engine_wake[e] & ~engine_now[e]);
    end
  end

  // ------------------------------------------------------------------
  // Sample slots
  // ------------------------------------------------------------------

  logic [SSLOTS-1:0] sslot_release;

  for (genvar s = 0; s < SSLOTS; s++) begin : g_sslot
    assign sslot_release[s] =
        ((release_ok[0] | (link_down & dstate[0] != D_FREE)) & (dsslot[0] == 2'(s)))
      | ((release_ok[1] | (link_down & dstate[1] != D_FREE)) & (dsslot[1] == 2'(s)));

    assign sslot_free[s] = (sstate[s] == S_FREE);

    always_ff @(posedge clk) begin
      if (rst)
        sstate[s] <= S_FREE;
      else if (wr_claim && wr_claim_slot == 2'(s))
        sstate[s] <= S_FILL;
      else if (sstate[s] == S_FILL && wr_done)
        sstate[s] <= S_READY;
      else if (sstate[s] == S_FILL && wr_cut)
        sstate[s] <= S_FREE;
      else if (sstate[s] == S_DECODE && sslot_release[s])
        sstate[s] <= S_FREE;
      else if (assign_go && assign_sslot == 2'(s))
        sstate[s] <= S_DECODE;
    end
  end

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  // Two frames aborted in one cycle give two pulses in turn.
  logic [1:0] abort_pending;
  logic [1:0] abort_total;

  assign abort_total = abort_pending + 2'(abort_frame[0]) + 2'(abort_frame[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame_done  <= 1'b0;
      ev_frame_abort <= 1'b0;
      abort_pending  <= 2'd0;
    end else begin
      ev_frame_done  <= |answer_stop;
      ev_frame_abort <= (abort_total != 2'd0);
      abort_pending  <= (abort_total != 2'd0) ? abort_total - 2'd1 : 2'd0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_one_pass: assert property (
    @(posedge clk) disable iff (rst) go |-> engines_free && !pass_pending
  ) else $error("pass chosen while another is on the engines");

  a_engine_done: assert property (
    @(posedge clk) disable iff (rst || pass_flush || link_down)
      (engine_now != '0) |-> engines_busy && !pass_pending
  ) else $error("engine_done without a pass on the engines");

  a_start_unstalled: assert property (
    @(posedge clk) disable iff (rst) pass_start |-> !stall
  ) else $error("pass_start in a stalled cycle");

  a_tx_done: assert property (
    @(posedge clk) disable iff (rst || pass_flush || link_down)
      tx_pass_done |-> dstate[tx_head] == D_RUN
  ) else $error("tx_pass_done with no pass on the link");

  a_claim_free: assert property (
    @(posedge clk) disable iff (rst)
      wr_claim |-> sstate[wr_claim_slot] == S_FREE
                   || (wr_cut && sstate[wr_claim_slot] == S_FILL)
  ) else $error("claim of a sample slot that is not free");

  a_done_fill: assert property (
    @(posedge clk) disable iff (rst) wr_done |-> sstate[fill_slot] == S_FILL
  ) else $error("frame done with no filling sample slot");

  for (genvar d = 0; d < DSLOTS; d++) begin : g_check
    a_wait_not_run: assert property (
      @(posedge clk) disable iff (rst)
        slot_wait[d] |-> !(engines_busy && run_dslot == 1'(d))
                         && !(pass_pending && pass_dslot == 1'(d))
    ) else $error("decoding slot waits and runs at once");

    a_sslot_held: assert property (
      @(posedge clk) disable iff (rst)
        dstate[d] != D_FREE |-> sstate[dsslot[d]] == S_DECODE
    ) else $error("decoding slot holds a released sample slot");

    a_answer_waits: assert property (
      @(posedge clk) disable iff (rst || link_down)
        (reply_done && reply_done_slot == 1'(d))
          |-> slot_wait[d] && !slot_final[d]
    ) else $error("reply_done for a slot that waits for no reply");
  end

  a_oldest_one: assert property (
    @(posedge clk) disable iff (rst) (ready_mask != '0) |-> $onehot(oldest)
  ) else $error("no single oldest ready frame");

  a_two_slots: assert property (
    @(posedge clk) disable iff (rst)
      dstate[0] != D_FREE && dstate[1] != D_FREE |-> dsslot[0] != dsslot[1]
  ) else $error("two decoding slots hold one sample slot");

endmodule
