// ====================================================================
// cpmd_exchange_tb.sv  Unit testbench of the exchange unit and links
// ====================================================================

module cpmd_exchange_tb;

  import cpmd_pkg::*;

  localparam int CODE_BITS = 2 * SYMBOLS;
  localparam int WORDS     = BEATS / 2;

  // ------------------------------------------------------------------
  // Clock, resets and clock gate
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic gate_enable = 1'b1;
  logic gated_clk;
  logic rst_ports;
  logic rst;
  logic cfg_valid;
  logic flush;
  logic stall;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Enable taken while the clock is low, as the gate cell does
  always @(negedge clk) gate_enable <= ~stall | rst | flush;

  assign gated_clk = clk & gate_enable;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic        step_valid  [ENGINES];
  logic        step_slot   [ENGINES];
  logic [9:0]  step_symbol [ENGINES];
  logic [12:0] step_app_hi [ENGINES];
  logic [12:0] step_app_lo [ENGINES];
  logic [7:0]  step_la_hi  [ENGINES];
  logic [7:0]  step_la_lo  [ENGINES];
  logic [1:0]  slot_chan   [2];
  logic [3:0]  slot_tag    [2];
  logic        slot_first  [2];
  logic        slot_final  [2];
  logic [1:0]  slot_wait;
  logic [1:0]  slot_wait_final;
  logic        tx_pass_done;
  logic        reply_done;
  logic        reply_done_slot;
  logic        stop_accept;
  logic        stop_accept_slot;
  logic        link_up;
  logic        link_down_event;
  logic        ap_we;
  logic        ap_we_slot;
  logic        ap_we_half;
  logic [6:0]  ap_we_addr;
  logic [63:0] ap_we_data;
  logic        ev_stop_drop;
  logic        ev_beat_drop;
  logic        dec_link_up;
  logic        dec_peer_up;
  logic        dec_tx_valid;
  logic [40:0] dec_tx_data;
  logic        dec_tx_slot;
  logic [1:0]  dec_tx_chan;
  logic [3:0]  dec_tx_frame;
  logic        dec_tx_first;
  logic        dec_tx_last;
  logic        dec_tx_credit;
  logic        dec_rx_valid;
  logic [40:0] dec_rx_data;
  logic        dec_rx_slot;
  logic        dec_rx_credit;
  logic        dec_stop_valid;
  logic        dec_stop_slot;

  cpmd_exchange dut (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_ports        (rst_ports),
    .rst              (rst),
    .cfg_valid        (cfg_valid),
    .flush            (flush),
    .stall            (stall),
    .step_valid       (step_valid),
    .step_slot        (step_slot),
    .step_symbol      (step_symbol),
    .step_app_hi      (step_app_hi),
    .step_app_lo      (step_app_lo),
    .step_la_hi       (step_la_hi),
    .step_la_lo       (step_la_lo),
    .slot_chan        (slot_chan),
    .slot_tag         (slot_tag),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_wait        (slot_wait),
    .slot_wait_final  (slot_wait_final),
    .tx_pass_done     (tx_pass_done),
    .reply_done       (reply_done),
    .reply_done_slot  (reply_done_slot),
    .stop_accept      (stop_accept),
    .stop_accept_slot (stop_accept_slot),
    .link_up          (link_up),
    .link_down_event  (link_down_event),
    .ap_we            (ap_we),
    .ap_we_slot       (ap_we_slot),
    .ap_we_half       (ap_we_half),
    .ap_we_addr       (ap_we_addr),
    .ap_we_data       (ap_we_data),
    .ev_stop_drop     (ev_stop_drop),
    .ev_beat_drop     (ev_beat_drop),
    .dec_link_up      (dec_link_up),
    .dec_peer_up      (dec_peer_up),
    .dec_tx_valid     (dec_tx_valid),
    .dec_tx_data      (dec_tx_data),
    .dec_tx_slot      (dec_tx_slot),
    .dec_tx_chan      (dec_tx_chan),
    .dec_tx_frame     (dec_tx_frame),
    .dec_tx_first     (dec_tx_first),
    .dec_tx_last      (dec_tx_last),
    .dec_tx_credit    (dec_tx_credit),
    .dec_rx_valid     (dec_rx_valid),
    .dec_rx_data      (dec_rx_data),
    .dec_rx_slot      (dec_rx_slot),
    .dec_rx_credit    (dec_rx_credit),
    .dec_stop_valid   (dec_stop_valid),
    .dec_stop_slot    (dec_stop_slot)
  );

  // ------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------

  bit pn [CODE_BITS];
  int errors = 0;

  function automatic void make_pn();
    bit [7:0] state;
    bit       feedback;
    state = 8'hFF;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (i % 255 == 0)
        state = 8'hFF;
      pn[i]    = state[7];
      feedback = state[7] ^ state[4] ^ state[2] ^ state[0];
      state    = {state[6:0], feedback};
    end
  endfunction

  function automatic int sat8(input int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  function automatic int rnd(input int x, input int k);
    return (x + (1 << (k - 1))) >>> k;
  endfunction

  function automatic logic [7:0] flip(input logic [7:0] llr, input bit r);
    int x;
    x = int'(signed'(llr));
    return r ? 8'(sat8(-x)) : llr;
  endfunction

  function automatic logic [7:0] llr_out(input int app, input int la, input bit r);
    return flip(8'(sat8(rnd(3 * (app - la), 2))), r);
  endfunction

  function automatic logic [7:0] random_llr();
    int choice;
    choice = $urandom_range(0, 7);
    if (choice == 0)
      return 8'h80;
    if (choice == 1)
      return 8'h7F;
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic int pick_app();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 5)
      return $urandom_range(0, 700) - 350;
    if (choice < 7)
      return $urandom_range(0, 8191) - 4096;
    return ($urandom_range(0, 1) == 1) ? 4095 - $urandom_range(0, 3) : -4096 + $urandom_range(0, 3);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("%0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Knobs and figures
  // ------------------------------------------------------------------

  int tx_entries       = 16;
  int release_percent  = 90;
  int credit_percent   = 90;
  int withhold_percent = 0;
  int fault_percent    = 4;
  int flush_latency    = 2;
  int frames_target    = 0;
  bit junk             = 1'b0;

  int stall_cycles     = 0;
  int beats_sent       = 0;
  int latency_min      = 1000000;
  int latency_max      = 0;
  int passes_run       = 0;
  int replies_done     = 0;
  int stops_taken      = 0;
  int link_downs       = 0;
  int injected [string];

  always @(posedge clk) begin
    if (stall)
      stall_cycles <= stall_cycles + 1;
    if (cycle == 3000000) begin
      $error("watchdog: the sequence did not end");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Scheduler stand-in
  // ------------------------------------------------------------------

  typedef enum int {IDLE, READY, RUNNING, WAITING} phase_t;

  phase_t      phase       [2];
  int          pass_count  [2];
  int          pass_limit  [2];
  int          ready_at    [2];
  int          release_at  [2];
  bit          frame_ends  [2];
  int          running [$];
  int          frames_started = 0;
  int          frames_done    = 0;
  int          frames_aborted = 0;
  int          flush_from     = -1;
  int          flush_to       = -1;
  int          quiet_from     = -1;
  int          quiet_to       = -1;
  int          forget_at      = -1;
  bit          flush_request  = 1'b0;
  bit          last_slot      = 1'b1;

  // Engine start handshake and per-slot step tables
  int          starts_asked = 0;
  int          starts_taken = 0;
  bit          engine_active;
  logic        engine_slot;
  logic [12:0] table_app_hi [2][SYMBOLS];
  logic [12:0] table_app_lo [2][SYMBOLS];
  logic [7:0]  table_la_hi  [2][SYMBOLS];
  logic [7:0]  table_la_lo  [2][SYMBOLS];
  logic [40:0] expect_beat  [2][BEATS];
  int          emitted_at   [2][BEATS];
  bit          pass_live    [2];

  function automatic bit slot_closed(input int slot);
    return phase[slot] == IDLE || phase[slot] == READY;
  endfunction

  task automatic prepare_pass(input int slot);
    int         hi;
    int         lo;
    int         la_hi;
    int         la_lo;
    logic [7:0] odd_hi;
    logic [7:0] odd_lo;
    for (int n = SYMBOLS - 1; n >= 0; n--) begin
      hi    = pick_app();
      lo    = pick_app();
      la_hi = $urandom_range(0, 255) - 128;
      la_lo = $urandom_range(0, 255) - 128;
      table_app_hi[slot][n] = 13'(hi);
      table_app_lo[slot][n] = 13'(lo);
      table_la_hi[slot][n]  = 8'(la_hi);
      table_la_lo[slot][n]  = 8'(la_lo);
      if (n % 2 == 1) begin
        odd_hi = llr_out(hi, la_hi, pn[2 * n]);
        odd_lo = llr_out(lo, la_lo, pn[2 * n + 1]);
      end else begin
        expect_beat[slot][n / 2] = {odd_lo, odd_hi,
                                    llr_out(lo, la_lo, pn[2 * n + 1]),
                                    llr_out(hi, la_hi, pn[2 * n]),
                                    9'(n / 2)};
      end
    end
  endtask

  task automatic abort_frames();
    for (int s = 0; s < 2; s++) begin
      if (phase[s] != IDLE)
        frames_aborted = frames_aborted + 1;
      phase[s]      = IDLE;
      release_at[s] = -1;
      pass_live[s]  = 1'b0;
    end
    running.delete();
    slot_wait       <= 2'b00;
    slot_wait_final <= 2'b00;
  endtask

  task automatic scheduler_reset();
    for (int s = 0; s < 2; s++) begin
      if (phase[s] != IDLE)
        frames_aborted = frames_aborted + 1;
      phase[s]      = IDLE;
      release_at[s] = -1;
      pass_live[s]  = 1'b0;
    end
    running.delete();
    slot_wait       <= 2'b00;
    slot_wait_final <= 2'b00;
    flush           <= 1'b0;
    flush_from       = -1;
    flush_to         = -1;
  endtask

  always @(posedge clk) begin
    int s;
    if (rst) begin
      scheduler_reset();
    end else begin

      // Link loss, every frame aborted and a flush after a delay
      if (link_down_event) begin
        link_downs = link_downs + 1;
        abort_frames();
        flush_from = cycle + flush_latency;
        flush_to   = flush_from + $urandom_range(4, 10);
        quiet_from = cycle + 1;
        quiet_to   = flush_to;
      end
      // A flush with the link up, and the abort at its end
      if (flush_request) begin
        flush_request = 1'b0;
        flush_from    = cycle + 1;
        flush_to      = flush_from + $urandom_range(4, 10);
        quiet_from    = flush_from + 1;
        quiet_to      = flush_to;
        forget_at     = flush_to;
      end
      if (cycle == forget_at)
        abort_frames();
      flush <= cycle + 1 >= flush_from && cycle + 1 < flush_to;

      // Last beat of the oldest running pass
      if (tx_pass_done) begin
        if (running.size() == 0) begin
          fail("tx_pass_done with no pass running");
        end else begin
          s = running.pop_front();
          phase[s] = WAITING;
          slot_wait[s]       <= 1'b1;
          slot_wait_final[s] <= pass_count[s] >= pass_limit[s];
        end
      end

      // Answers, taken after a delay of a few cycles
      if (reply_done) begin
        s = int'(reply_done_slot);
        if (phase[s] != WAITING || pass_count[s] >= pass_limit[s])
          fail($sformatf("reply_done for slot %0d that waits for no reply", s));
        release_at[s] = cycle + $urandom_range(1, 4);
        frame_ends[s] = 1'b0;
        replies_done  = replies_done + 1;
      end
      if (stop_accept) begin
        s = int'(stop_accept_slot);
        if (phase[s] != WAITING)
          fail($sformatf("stop_accept for slot %0d that waits for nothing", s));
        release_at[s] = cycle + $urandom_range(1, 4);
        frame_ends[s] = 1'b1;
        stops_taken   = stops_taken + 1;
      end
      for (int t = 0; t < 2; t++) begin
        if (release_at[t] >= 0 && cycle >= release_at[t]) begin
          release_at[t] = -1;
          slot_wait[t]  <= 1'b0;
          if (frame_ends[t]) begin
            phase[t]    = IDLE;
            frames_done = frames_done + 1;
          end else begin
            phase[t]      = READY;
            pass_count[t] = pass_count[t] + 1;
            ready_at[t]   = cycle + $urandom_range(2, 40);
          end
        end
      end

      // New frames
      for (int t = 0; t < 2; t++) begin
        if (phase[t] == IDLE && frames_started < frames_target && link_up && flush_to < cycle) begin
          phase[t]      = READY;
          pass_count[t] = 1;
          pass_limit[t] = $urandom_range(1, 4);
          ready_at[t]   = cycle + $urandom_range(0, 30);
          slot_tag[t]   <= 4'(frames_started);
          slot_chan[t]  <= 2'($urandom_range(0, 3));
          frames_started = frames_started + 1;
        end
      end

      // Pass start when the engines are free
      if (starts_asked == starts_taken && !engine_active && link_up && flush_to < cycle) begin
        s = -1;
        for (int k = 0; k < 2; k++) begin
          int t;
          t = (int'(last_slot) + 1 + k) % 2;
          if (s < 0 && phase[t] == READY && cycle >= ready_at[t])
            s = t;
        end
        if (s >= 0) begin
          last_slot = 1'(s);
          phase[s]  = RUNNING;
          prepare_pass(s);
          pass_live[s]  = 1'b1;
          slot_first[s] <= pass_count[s] == 1;
          slot_final[s] <= pass_count[s] >= pass_limit[s];
          engine_slot   <= 1'(s);
          starts_asked   = starts_asked + 1;
          running.push_back(s);
          passes_run     = passes_run + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Engine stand-in
  // ------------------------------------------------------------------

  // Each engine runs its windows in ascending order and their symbols
  // in descending order, its two streams alternating. Engine 1 runs two
  // cycles behind engine 0.
  logic step_raw [ENGINES];
  int   engine_cycle;

  for (genvar e = 0; e < ENGINES; e++) begin : g_step
    assign step_valid[e] = step_raw[e] & ~stall;
  end

  always @(posedge gated_clk) begin
    int local_cycle;
    int n;
    if (rst || flush) begin
      engine_active <= 1'b0;
      step_raw[0]   <= 1'b0;
      step_raw[1]   <= 1'b0;
      starts_taken  <= starts_asked;
    end else if (!engine_active) begin
      step_raw[0] <= 1'b0;
      step_raw[1] <= 1'b0;
      if (starts_asked != starts_taken) begin
        starts_taken  <= starts_asked;
        engine_active <= 1'b1;
        engine_cycle  <= 0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        local_cycle = engine_cycle - 2 * e;
        if (local_cycle >= 0 && local_cycle < 512) begin
          n = 512 * e + 256 * (local_cycle % 2) + 32 * (local_cycle / 64) + 31 - (local_cycle % 64) / 2;
          step_raw[e]    <= 1'b1;
          step_slot[e]   <= engine_slot;
          step_symbol[e] <= 10'(n);
          step_app_hi[e] <= table_app_hi[engine_slot][n];
          step_app_lo[e] <= table_app_lo[engine_slot][n];
          step_la_hi[e]  <= table_la_hi[engine_slot][n];
          step_la_lo[e]  <= table_la_lo[engine_slot][n];
          if (n % 2 == 0)
            emitted_at[engine_slot][n / 2] = cycle + 1;
        end else begin
          step_raw[e] <= 1'b0;
        end
      end
      engine_cycle <= engine_cycle + 1;
      if (engine_cycle == 513)
        engine_active <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Link state seen from both sides
  // ------------------------------------------------------------------

  logic peer_drive;
  logic decoder_link;
  logic peer_before;
  logic shown_before;
  logic link_before;
  logic cfg_before;
  logic rst_before;
  logic rst_ports_before;
  logic expect_link_up;
  logic expect_link_seen;

  assign dec_peer_up      = peer_drive;
  assign decoder_link     = dec_peer_up & dec_link_up;
  assign expect_link_up   = dec_link_up & peer_before;
  assign expect_link_seen = expect_link_up & shown_before;

  always @(posedge clk) begin
    peer_before      <= dec_peer_up;
    shown_before     <= dec_link_up;
    link_before      <= link_up;
    cfg_before       <= cfg_valid;
    rst_before       <= rst;
    rst_ports_before <= rst_ports;
    if (!rst && link_up !== expect_link_up)
      fail("link_up is not dec_link_up and the captured dec_peer_up");
    if (!rst && link_down_event !== (link_before & ~link_up))
      fail("link_down_event is not the fall of link_up");
    if (cycle > 0 && dec_link_up !== (!rst_ports_before && !rst_before && cfg_before))
      fail("dec_link_up is not a flop of reset and cfg_valid");
  end

  // ------------------------------------------------------------------
  // Decoder stand-in, transmit direction
  // ------------------------------------------------------------------

  int  tx_queue;
  int  tx_capacity;
  int  tx_announce;
  int  tx_held;
  int  received   [2];
  bit  seen       [2][BEATS];
  bit  withholding;

  typedef enum int {BEAT, STOP, IDLE_CYCLE, BEAT_AND_STOP, OTHER_BEAT, OTHER_STOP} kind_t;

  typedef struct {
    kind_t       kind;
    int          slot;
    logic [40:0] data;
  } item_t;

  item_t       rx_items [$];
  logic [63:0] reply_sent   [2][WORDS];
  logic [63:0] reply_word   [2][WORDS];
  bit          word_written [2][WORDS];

  function automatic logic [40:0] reply_beat(input int slot, input int address);
    logic [31:0] llr;
    llr = (address % 2 == 1) ? reply_sent[slot][address / 2][63:32] : reply_sent[slot][address / 2][31:0];
    return {llr, 9'(address)};
  endfunction

  function automatic item_t make_item(input kind_t kind, input int slot, input logic [40:0] data);
    item_t item;
    item.kind = kind;
    item.slot = slot;
    item.data = data;
    return item;
  endfunction

  // A stray beat, never the partner of the word to avoid
  function automatic logic [40:0] junk_beat(input bit odd, input int avoid = -1);
    logic [40:0] data;
    data = {$urandom(), 9'($urandom_range(0, 511))};
    data[0] = odd;
    if (int'(data[8:1]) == avoid)
      data[8:1] = data[8:1] + 8'd1;
    return data;
  endfunction

  task automatic count(input string name);
    if (injected.exists(name))
      injected[name] = injected[name] + 1;
    else
      injected[name] = 1;
  endtask

  task automatic queue_idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      rx_items.push_back(make_item(IDLE_CYCLE, 0, '0));
  endtask

  task automatic queue_stop(input int slot);
    queue_idle($urandom_range(0, 40));
    rx_items.push_back(make_item(STOP, slot, '0));
    if ($urandom_range(0, 99) < 30) begin
      rx_items.push_back(make_item(STOP, slot, '0));
      count("stop repeated");
    end
  endtask

  // A whole reply in random word order, with faults between pairs
  task automatic queue_reply(input int slot);
    int order [$];
    int word;
    int other;
    int first;
    int fault;
    logic [63:0] value;
    logic [40:0] stray;
    other = 1 - slot;
    for (int m = 0; m < WORDS; m++) begin
      for (int j = 0; j < 8; j++)
        value[8 * j +: 8] = random_llr();
      reply_sent[slot][m] = value;
      for (int j = 0; j < 8; j++)
        value[8 * j +: 8] = flip(value[8 * j +: 8], pn[8 * m + j]);
      reply_word[slot][m]   = value;
      word_written[slot][m] = 1'b0;
      order.push_back(m);
    end
    order.shuffle();
    queue_idle($urandom_range(0, 20));
    first = 1;
    while (order.size() > 0) begin
      word = order.pop_front();
      fault = ($urandom_range(0, 99) < fault_percent) ? $urandom_range(1, 8) : 0;
      case (fault)
        1: begin
          rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b1)));
          count("odd beat alone");
        end
        2: begin
          rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b0)));
          count("even beat alone");
        end
        3: begin
          stray = junk_beat(1'b0);
          rx_items.push_back(make_item(BEAT, slot, stray));
          rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b1, int'(stray[8:1]))));
          count("even beat and a stray odd beat");
        end
        4: begin
          rx_items.push_back(make_item(OTHER_BEAT, other, junk_beat($urandom_range(0, 1) == 1)));
          count("beat for a slot that waits for nothing");
        end
        5: begin
          rx_items.push_back(make_item(OTHER_STOP, other, '0));
          count("stop for a slot that waits for nothing");
        end
        6: begin
          if (first == 0) begin
            rx_items.push_back(make_item(STOP, slot, '0));
            count("stop after reply beats");
          end
        end
        7: begin
          rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word)));
          rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b1, word)));
          rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word + 1)));
          order.push_back(word);
          count("pair split by another beat");
          first = 0;
          continue;
        end
        default: begin
        end
      endcase
      if (first == 1 && $urandom_range(0, 99) < 25) begin
        rx_items.push_back(make_item(BEAT_AND_STOP, slot, reply_beat(slot, 2 * word)));
        count("stop with the first reply beat");
      end else begin
        rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word)));
      end
      first = 0;
      if ($urandom_range(0, 99) < 5) begin
        queue_idle($urandom_range(1, 3));
        count("gap inside a pair");
      end
      rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word + 1)));
    end
    if ($urandom_range(0, 99) < 30) begin
      word = $urandom_range(0, WORDS - 1);
      rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word)));
      rx_items.push_back(make_item(BEAT, slot, reply_beat(slot, 2 * word + 1)));
      count("pair after the whole reply");
    end
  endtask

  task automatic answer(input int slot, input bit final_pass);
    if (final_pass) begin
      if ($urandom_range(0, 99) < 20) begin
        rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b0)));
        rx_items.push_back(make_item(BEAT, slot, junk_beat(1'b1)));
        count("reply beats to a final pass");
      end
      queue_stop(slot);
    end else if ($urandom_range(0, 99) < 25) begin
      queue_stop(slot);
      count("stop for a pass that is not final");
    end else begin
      queue_reply(slot);
    end
  endtask

  always @(posedge clk) begin
    int  slot;
    int  address;
    bit  completes;
    if (rst || !decoder_link) begin
      tx_queue    = 0;
      tx_capacity = tx_entries;
      tx_announce = tx_entries;
      tx_held     = 0;
      received[0] = 0;
      received[1] = 0;
      for (int a = 0; a < BEATS; a++) begin
        seen[0][a] = 1'b0;
        seen[1][a] = 1'b0;
      end
      dec_tx_credit <= junk && !rst;
      rx_items.delete();
    end else begin
      completes = 1'b0;
      if (cycle == forget_at) begin
        received[0] = 0;
        received[1] = 0;
        for (int a = 0; a < BEATS; a++) begin
          seen[0][a] = 1'b0;
          seen[1][a] = 1'b0;
        end
        rx_items.delete();
      end
      if (dec_tx_valid) begin
        slot    = int'(dec_tx_slot);
        address = int'(dec_tx_data[8:0]);
        beats_sent = beats_sent + 1;
        if (tx_held == 0)
          fail("beat sent without a credit");
        tx_held  = tx_held - 1;
        tx_queue = tx_queue + 1;
        if (!pass_live[slot])
          fail($sformatf("beat %0d for slot %0d, which runs no pass", address, slot));
        if (seen[slot][address])
          fail($sformatf("beat %0d of slot %0d repeated", address, slot));
        seen[slot][address] = 1'b1;
        if (dec_tx_data !== expect_beat[slot][address])
          fail($sformatf("beat %0d of slot %0d is %h, expected %h", address, slot, dec_tx_data,
                         expect_beat[slot][address]));
        if (dec_tx_chan !== slot_chan[slot] || dec_tx_frame !== slot_tag[slot] ||
            dec_tx_first !== slot_first[slot] || dec_tx_last !== slot_final[slot])
          fail($sformatf("tags of beat %0d of slot %0d", address, slot));
        if (cycle - emitted_at[slot][address] < latency_min)
          latency_min = cycle - emitted_at[slot][address];
        if (cycle - emitted_at[slot][address] > latency_max)
          latency_max = cycle - emitted_at[slot][address];
        received[slot] = received[slot] + 1;
        if (received[slot] == BEATS) begin
          completes      = 1'b1;
          received[slot] = 0;
          for (int a = 0; a < BEATS; a++)
            seen[slot][a] = 1'b0;
          answer(slot, dec_tx_last);
        end
      end
      if (tx_pass_done !== completes)
        fail("tx_pass_done is not the last beat of a pass");

      // Entries free at random, credits go back one a cycle
      if (tx_queue > tx_capacity)
        fail("decoder receiver overrun");
      if (withhold_percent == 0)
        withholding = 1'b0;
      else if ($urandom_range(0, 99) < withhold_percent / 20)
        withholding = !withholding;
      if (tx_queue > 0 && !withholding && $urandom_range(0, 99) < release_percent) begin
        tx_queue    = tx_queue - 1;
        tx_announce = tx_announce + 1;
      end
      if (tx_announce > 0 && $urandom_range(0, 99) < credit_percent) begin
        dec_tx_credit <= 1'b1;
        tx_announce    = tx_announce - 1;
        tx_held        = tx_held + 1;
      end else begin
        dec_tx_credit <= 1'b0;
      end
    end
  end

  // Beats must stay off the link from the link loss to the flush end
  always @(posedge clk) begin
    if (!rst && dec_tx_valid && cycle >= quiet_from && cycle <= quiet_to)
      fail("beat sent between the link loss and the end of the flush");
  end

  // ------------------------------------------------------------------
  // Decoder stand-in, receive direction
  // ------------------------------------------------------------------

  int rx_held;
  int rx_announced;
  int rx_sent_history [3];
  int rx_hold_until;
  int rx_first_credit;
  int rx_last_credit;
  bit rx_counting;

  always @(posedge clk) begin
    item_t item;
    bit    sent;
    dec_rx_valid   <= 1'b0;
    dec_stop_valid <= 1'b0;
    if (rst || !decoder_link) begin
      rx_held         = 0;
      rx_announced    = 0;
      rx_sent_history = '{0, 0, 0};
      rx_hold_until   = cycle + 12;
      rx_counting     = 1'b1;
      rx_first_credit = -1;
      rx_last_credit  = -1;
      if (junk && !rst) begin
        dec_rx_valid   <= 1'b1;
        dec_rx_data    <= junk_beat($urandom_range(0, 1) == 1);
        dec_rx_slot    <= 1'($urandom_range(0, 1));
        dec_stop_valid <= 1'b1;
        dec_stop_slot  <= 1'($urandom_range(0, 1));
      end
    end else begin

      // Credits, never more than eight ahead of the beats sent
      if (dec_rx_credit) begin
        rx_held      = rx_held + 1;
        rx_announced = rx_announced + 1;
        if (rx_first_credit < 0)
          rx_first_credit = cycle;
        rx_last_credit = cycle;
      end
      if (rx_announced > RX_ENTRIES + rx_sent_history[2])
        fail("more receive credits than free entries");
      if (rx_counting && cycle == rx_hold_until) begin
        rx_counting = 1'b0;
        if (rx_announced != RX_ENTRIES || rx_last_credit - rx_first_credit != RX_ENTRIES - 1)
          fail($sformatf("%0d receive credits at link up, not %0d in a row", rx_announced, RX_ENTRIES));
      end

      sent = 1'b0;
      if (cycle >= rx_hold_until && rx_items.size() > 0) begin
        item = rx_items[0];
        case (item.kind)
          IDLE_CYCLE: begin
            void'(rx_items.pop_front());
          end
          STOP: begin
            dec_stop_valid <= 1'b1;
            dec_stop_slot  <= 1'(item.slot);
            void'(rx_items.pop_front());
          end
          OTHER_STOP: begin
            if (slot_closed(item.slot)) begin
              dec_stop_valid <= 1'b1;
              dec_stop_slot  <= 1'(item.slot);
            end
            void'(rx_items.pop_front());
          end
          default: begin
            if (rx_held > 0) begin
              if (item.kind != OTHER_BEAT || slot_closed(item.slot)) begin
                dec_rx_valid <= 1'b1;
                dec_rx_data  <= item.data;
                dec_rx_slot  <= 1'(item.slot);
                rx_held       = rx_held - 1;
                sent          = 1'b1;
              end
              if (item.kind == BEAT_AND_STOP) begin
                dec_stop_valid <= 1'b1;
                dec_stop_slot  <= 1'(item.slot);
              end
              void'(rx_items.pop_front());
            end
          end
        endcase
      end
      rx_sent_history[2] = rx_sent_history[1];
      rx_sent_history[1] = rx_sent_history[0];
      rx_sent_history[0] = rx_sent_history[0] + int'(sent);
    end
  end

  // ------------------------------------------------------------------
  // A-priori memory image
  // ------------------------------------------------------------------

  logic [63:0] image [2][WORDS];

  always @(posedge clk) begin
    int slot;
    int word;
    if (!rst && ap_we) begin
      slot = int'(ap_we_slot);
      word = 128 * int'(ap_we_half) + int'(ap_we_addr);
      if (!slot_wait[slot] || slot_wait_final[slot])
        fail($sformatf("a-priori write to slot %0d, which waits for no reply", slot));
      image[slot][word]        = ap_we_data;
      word_written[slot][word] = 1'b1;
    end
    if (!rst && reply_done) begin
      slot = int'(reply_done_slot);
      for (int m = 0; m < WORDS; m++) begin
        if (!word_written[slot][m] || image[slot][m] !== reply_word[slot][m]) begin
          fail($sformatf("a-priori word %0d of slot %0d is %h, expected %h", m, slot,
                         image[slot][m], reply_word[slot][m]));
          break;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Answer rules, predicted from the pins
  // ------------------------------------------------------------------

  // A pin value is captured, checked against the link and decided two
  // cycles later, and the decision shows in the next cycle.
  typedef struct packed {
    logic        valid;
    logic [40:0] data;
    logic        slot;
    logic        stop;
    logic        stop_slot;
  } pins_t;

  pins_t       pin_history [2];
  logic        seen_history [2];
  bit          model_on;
  bit          model_pair;
  int          model_pair_slot;
  int          model_pair_word;
  logic [31:0] model_held;
  int          model_words [2];
  bit          model_stopped [2];
  bit          model_replied [2];
  int          model_drops;
  int          device_drops;
  int          drops_total = 0;
  bit          want_we;
  logic [72:0] want_write;
  bit          want_done;
  logic        want_done_slot;
  bit          want_accept;
  logic        want_accept_slot;
  bit          want_stop_drop;
  int          stop_drops;

  function automatic logic [31:0] rerandomize(input logic [40:0] data);
    logic [31:0] llr;
    for (int j = 0; j < 4; j++)
      llr[8 * j +: 8] = flip(data[9 + 8 * j +: 8], pn[4 * int'(data[8:0]) + j]);
    return llr;
  endfunction

  always @(posedge clk) begin
    pins_t pins;
    bit    beat;
    bit    stop;
    bit    open_slot [2];
    bit    beat_counts;
    bit    accepted;
    int    s;
    int    t;
    int    word;

    // Compare the last prediction
    device_drops = device_drops + int'(ev_beat_drop === 1'b1);
    drops_total  = drops_total + int'(ev_beat_drop === 1'b1);
    if (model_on && !rst && !rst_ports) begin
      if (ap_we !== want_we)
        fail($sformatf("ap_we is %b, expected %b", ap_we, want_we));
      else if (want_we && {ap_we_slot, ap_we_half, ap_we_addr, ap_we_data} !== want_write)
        fail("a-priori write address or data");
      if (reply_done !== want_done || (want_done && reply_done_slot !== want_done_slot))
        fail("reply_done");
      if (stop_accept !== want_accept || (want_accept && stop_accept_slot !== want_accept_slot))
        fail($sformatf("stop_accept is %b, expected %b", stop_accept, want_accept));
      if (ev_stop_drop !== want_stop_drop)
        fail($sformatf("ev_stop_drop is %b, expected %b", ev_stop_drop, want_stop_drop));
      if (model_drops - device_drops < 0 || model_drops - device_drops > 1)
        fail($sformatf("%0d beat drops counted, %0d expected", device_drops, model_drops));
    end

    if (rst || rst_ports) begin
      model_on        = 1'b0;
      model_pair      = 1'b0;
      model_words     = '{0, 0};
      model_stopped   = '{0, 0};
      model_replied   = '{0, 0};
      model_drops     = 0;
      device_drops    = 0;
      pin_history[0]  = '0;
      pin_history[1]  = '0;
      seen_history[0] = 1'b0;
      seen_history[1] = 1'b0;
    end else begin
      model_on       = 1'b1;
      pins           = pin_history[1];
      beat           = pins.valid & seen_history[0] & link_up;
      stop           = pins.stop & seen_history[0] & link_up;
      want_we        = 1'b0;
      want_done      = 1'b0;
      want_accept    = 1'b0;
      want_stop_drop = 1'b0;
      for (int k = 0; k < 2; k++)
        open_slot[k] = slot_wait[k] & ~slot_wait_final[k] & ~model_stopped[k] & (model_words[k] < WORDS);
      s    = int'(pins.slot);
      t    = int'(pins.stop_slot);
      word = int'(pins.data[8:1]);
      beat_counts = beat && open_slot[s];

      // Stop for a waiting slot with no reply beat of its answer
      if (stop) begin
        accepted = slot_wait[t] && !model_stopped[t] && model_words[t] < WORDS &&
                   !model_replied[t] && !(beat_counts && s == t);
        want_accept      = accepted;
        want_accept_slot = 1'(t);
        want_stop_drop   = !accepted;
        stop_drops       = stop_drops + int'(!accepted);
        if (accepted)
          model_stopped[t] = 1'b1;
      end

      // Beats of one word back to back, even first
      if (beat) begin
        if (pins.data[0] && model_pair && model_pair_slot == s && model_pair_word == word && open_slot[s]) begin
          want_we        = 1'b1;
          want_write     = {pins.slot, pins.data[8], pins.data[7:1], rerandomize(pins.data), model_held};
          model_words[s] = model_words[s] + 1;
          if (model_words[s] == WORDS) begin
            want_done      = 1'b1;
            want_done_slot = pins.slot;
          end
          model_pair = 1'b0;
        end else begin
          model_drops = model_drops + int'(model_pair);
          if (!pins.data[0] && open_slot[s]) begin
            model_pair      = 1'b1;
            model_pair_slot = s;
            model_pair_word = word;
            model_held      = rerandomize(pins.data);
          end else begin
            model_pair  = 1'b0;
            model_drops = model_drops + 1;
          end
        end
        if (beat_counts)
          model_replied[s] = 1'b1;
      end

      if (!link_up)
        model_pair = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (!slot_wait[k]) begin
          model_words[k]   = 0;
          model_stopped[k] = 1'b0;
          model_replied[k] = 1'b0;
        end
      end

      pin_history[1]  = pin_history[0];
      pin_history[0]  = {dec_rx_valid, dec_rx_data, dec_rx_slot, dec_stop_valid, dec_stop_slot};
      seen_history[1] = seen_history[0];
      seen_history[0] = expect_link_seen;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // The sequence moves between clock edges, so that the device and the
  // stand-ins read its changes at the same edge in every simulator.

  task automatic run_frames(input int frames, input int limit_cycles);
    int start;
    start = cycle;
    frames_target = frames_target + frames;
    while ((frames_done + frames_aborted < frames_target || phase[0] != IDLE || phase[1] != IDLE) &&
           cycle - start < limit_cycles)
      @(negedge clk);
    if (cycle - start >= limit_cycles)
      fail($sformatf("frames stuck: %0d started, %0d done, %0d aborted", frames_started, frames_done,
                     frames_aborted));
    frames_target = frames_started;
  endtask

  // Flush with the link up, once the running pass is partly sent
  task automatic plain_flush();
    while (!(phase[0] == RUNNING || phase[1] == RUNNING) || received[engine_slot] < 100)
      @(negedge clk);
    repeat ($urandom_range(0, 200)) @(negedge clk);
    flush_request = 1'b1;
    repeat (40) @(negedge clk);
  endtask

  // A new decoder receiver size takes effect when the link comes up
  task automatic bounce();
    peer_drive = 1'b0;
    repeat (5) @(negedge clk);
    peer_drive = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  // Drop the link once the running pass is partly sent
  task automatic link_loss(input bit own_side, input int down_cycles, input int latency);
    int start;
    start = cycle;
    while (!(phase[0] == RUNNING || phase[1] == RUNNING) || received[engine_slot] < 100) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("no pass to break");
        return;
      end
    end
    repeat ($urandom_range(0, 200)) @(negedge clk);
    flush_latency = latency;
    if (own_side)
      cfg_valid = 1'b0;
    else
      peer_drive = 1'b0;

    // Junk on the inputs while the link is down. On this side it runs
    // up to the cycle before dec_link_up rises, on the peer's side it
    // stops ahead of dec_peer_up.
    if (down_cycles > 0) begin
      repeat (2) @(negedge clk);
      junk = 1'b1;
      repeat (down_cycles) @(negedge clk);
      if (!own_side) begin
        junk = 1'b0;
        repeat (2) @(negedge clk);
      end
    end else begin

      // The shortest loss. This side's flop may drop for one cycle, but
      // the peer must stay down for two to cover the capture of its pin.
      repeat (own_side ? 1 : 2) @(negedge clk);
    end
    cfg_valid  = 1'b1;
    peer_drive = 1'b1;
    junk       = 1'b0;
    repeat (40) @(negedge clk);
    flush_latency = 2;
  endtask

  initial begin
    make_pn();
    rst_ports      = 1'b1;
    rst            = 1'b1;
    cfg_valid      = 1'b0;
    peer_drive     = 1'b0;
    flush          = 1'b0;
    dec_tx_credit  = 1'b0;
    dec_rx_valid   = 1'b0;
    dec_stop_valid = 1'b0;
    step_raw[0]    = 1'b0;
    step_raw[1]    = 1'b0;
    stop_drops     = 0;
    withholding    = 1'b0;
    for (int s = 0; s < 2; s++) begin
      phase[s]      = IDLE;
      release_at[s] = -1;
      slot_chan[s]  = '0;
      slot_tag[s]   = '0;
      slot_first[s] = 1'b0;
      slot_final[s] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_ports = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    if (dec_link_up !== 1'b0)
      fail("dec_link_up high without a configuration");
    cfg_valid = 1'b1;
    repeat (5) @(negedge clk);
    peer_drive = 1'b1;
    repeat (5) @(negedge clk);

    // Plenty of credits
    run_frames(8, 60000);
    $display("FIGURE latency_min %0d", latency_min);
    if (latency_min > 3 + 1 + 5)
      fail($sformatf("step to link latency %0d", latency_min));

    // One decoder entry, slow return
    tx_entries      = 1;
    release_percent = 30;
    credit_percent  = 60;
    bounce();
    run_frames(3, 200000);

    // Credits withheld in bursts
    tx_entries       = 6;
    release_percent  = 80;
    withhold_percent = 60;
    bounce();
    run_frames(5, 200000);
    withhold_percent = 0;
    tx_entries       = 16;
    release_percent  = 90;
    credit_percent   = 90;
    bounce();

    // Link losses in mid-pass, from the peer and from this side
    frames_target = frames_started + 100;
    link_loss(1'b0, 20, 2);
    link_loss(1'b0, 0, 1);
    link_loss(1'b0, 0, 12);
    link_loss(1'b1, 10, 3);
    link_loss(1'b1, 0, 9);
    link_loss(1'b0, 60, 1);
    tx_entries      = 4;
    release_percent = 50;
    bounce();
    repeat (4) plain_flush();
    link_loss(1'b1, 10, 2);
    link_loss(1'b1, 10, 2);
    tx_entries      = 16;
    release_percent = 90;
    bounce();
    frames_target = frames_started;
    run_frames(0, 100000);
    run_frames(4, 100000);

    // Core reset in mid-pass
    frames_target = frames_started + 1;
    while (!(phase[0] == RUNNING || phase[1] == RUNNING) || received[engine_slot] < 50)
      @(negedge clk);
    repeat ($urandom_range(0, 100)) @(negedge clk);
    rst_ports = 1'b1;
    @(negedge clk);
    if (dec_tx_valid !== 1'b0 || dec_rx_credit !== 1'b0 || dec_link_up !== 1'b0)
      fail("port flops not cleared at the first edge of reset");
    rst = 1'b1;
    repeat (4) @(negedge clk);
    frames_target = frames_started;
    rst_ports = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    run_frames(3, 100000);
    repeat (100) @(negedge clk);

    if (device_drops != model_drops)
      fail($sformatf("%0d beat drops counted, %0d expected", device_drops, model_drops));
    if (rx_held != RX_ENTRIES)
      fail($sformatf("decoder holds %0d receive credits when idle", rx_held));

    $display("FIGURE passes %0d", passes_run);
    $display("FIGURE beats_sent %0d", beats_sent);
    $display("FIGURE replies %0d", replies_done);
    $display("FIGURE stops_accepted %0d", stops_taken);
    $display("FIGURE stops_dropped %0d", stop_drops);
    $display("FIGURE beats_dropped %0d", drops_total);
    $display("FIGURE link_downs %0d", link_downs);
    $display("FIGURE frames_done %0d", frames_done);
    $display("FIGURE frames_aborted %0d", frames_aborted);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE latency_max %0d", latency_max);
    foreach (injected[name])
      $display("injected %0d %0s", injected[name], name);
    if (errors != 0)
      $error("%0d errors", errors);
    else
      $display("UNIT PASS");
    $finish;
  end

endmodule
