// ====================================================================
// cpmd_sample_writer_tb.sv  Unit testbench of the sample writer
// ====================================================================

module cpmd_sample_writer_tb;
  import cpmd_pkg::*;

  localparam int FRAME_WORDS = 2 * SYMBOLS;

  // ------------------------------------------------------------------
  // Clock, reset and gate
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_ports;
  logic rst;
  logic cfg_valid;

  always #5 clk = ~clk;

  logic clock_enable;
  logic gate_on;
  logic gated_clk;

  // Enable sampled while the clock is low, as the cell's latch does
  always @(negedge clk)
    gate_on <= clock_enable | rst;

  assign gated_clk = clk & gate_on;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [31:0]  smp_data;
  logic         smp_first;
  logic [1:0]   smp_chan;
  logic [31:0]  smp_desc;
  logic [2:0]   sslot_free;
  logic         claim;
  logic [1:0]   claim_slot;
  logic         cut;
  logic         done;
  logic [1:0]   done_chan;
  logic [31:0]  done_desc;
  logic         mem_we;
  logic [1:0]   mem_slot;
  logic         mem_half;
  logic [7:0]   mem_addr;
  logic [127:0] mem_data;
  logic         ev_frame_cut;
  logic         ev_word_drop;

  cpmd_sample_writer u_dut (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_ports    (rst_ports),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .clock_enable (clock_enable),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_first    (smp_first),
    .smp_chan     (smp_chan),
    .smp_desc     (smp_desc),
    .sslot_free   (sslot_free),
    .claim        (claim),
    .claim_slot   (claim_slot),
    .cut          (cut),
    .done         (done),
    .done_chan    (done_chan),
    .done_desc    (done_desc),
    .mem_we       (mem_we),
    .mem_slot     (mem_slot),
    .mem_half     (mem_half),
    .mem_addr     (mem_addr),
    .mem_data     (mem_data),
    .ev_frame_cut (ev_frame_cut),
    .ev_word_drop (ev_word_drop)
  );

  // ------------------------------------------------------------------
  // Sample slots
  // ------------------------------------------------------------------

  // Stand-in for the scheduler's slot states. A ready slot is released
  // after release_delay cycles unless hold_slots is set.
  typedef enum logic [1:0] {M_FREE, M_FILL, M_READY} slot_state_t;

  slot_state_t slot_state [3];
  int          ready_age  [3];
  bit          hold_slots;
  int          release_delay;
  int          errors;

  for (genvar s = 0; s < 3; s++) begin : g_free
    assign sslot_free[s] = (slot_state[s] == M_FREE);
  end

  logic [1:0] fill_slot;

  always_comb begin
    fill_slot = 2'd3;
    for (int s = 0; s < 3; s++)
      if (slot_state[s] == M_FILL)
        fill_slot = 2'(s);
  end

  // A cut slot counts as free for the claim that comes with the cut
  logic [1:0] lowest_free;

  always_comb begin
    lowest_free = 2'd3;
    for (int s = 2; s >= 0; s--)
      if (slot_state[s] == M_FREE || (cut && slot_state[s] == M_FILL))
        lowest_free = 2'(s);
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        slot_state[s] <= M_FREE;
        ready_age[s]  <= 0;
      end
    end else begin
      if (claim && claim_slot != lowest_free) begin
        $error("claim of slot %0d, lowest free is %0d", claim_slot, lowest_free);
        errors++;
      end
      for (int s = 0; s < 3; s++) begin
        ready_age[s] <= (slot_state[s] == M_READY) ? ready_age[s] + 1 : 0;
        if (claim && claim_slot == 2'(s))
          slot_state[s] <= M_FILL;
        else if (slot_state[s] == M_FILL && done)
          slot_state[s] <= M_READY;
        else if (slot_state[s] == M_FILL && cut)
          slot_state[s] <= M_FREE;
        else if (slot_state[s] == M_READY && !hold_slots
                 && ready_age[s] >= release_delay)
          slot_state[s] <= M_FREE;
      end
    end
  end

  // ------------------------------------------------------------------
  // Source
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  pause;
    logic        first;
    logic [31:0] data;
    logic [1:0]  chan;
    logic [31:0] desc;
  } word_t;

  word_t source [$];
  int    valid_pct;

  task automatic push_frame(input int words, input logic [1:0] chan,
                            input logic [31:0] desc, input int last_pause = 0);
    word_t w;
    for (int k = 0; k < words; k++) begin
      w.pause = (k == words - 1) ? 8'(last_pause) : 8'd0;
      w.first = (k == 0);
      w.data  = $urandom;
      w.chan  = chan;
      w.desc  = desc;
      source.push_back(w);
    end
  endtask

  task automatic push_stray(input int words);
    word_t w;
    for (int k = 0; k < words; k++) begin
      w.pause = 8'd0;
      w.first = 1'b0;
      w.data  = $urandom;
      w.chan  = 2'($urandom);
      w.desc  = $urandom;
      source.push_back(w);
    end
  endtask

  // A word stays on the pins until it is taken, and the next one is
  // taken from the queue only then. A word with a pause is offered
  // that many cycles late.
  word_t shown;
  bit    held;
  int    pause_left;

  always @(posedge clk) begin
    if (!smp_valid || smp_ready) begin
      if (!held && source.size() != 0 && ($urandom % 100) < valid_pct) begin
        shown      = source.pop_front();
        held       = 1'b1;
        pause_left = int'(shown.pause);
      end
      if (held && pause_left == 0) begin
        held = 1'b0;
        smp_valid <= 1'b1;
        smp_first <= shown.first;
        smp_data  <= shown.data;
        smp_chan  <= shown.chan;
        smp_desc  <= shown.desc;
      end else begin
        if (pause_left > 0)
          pause_left--;
        smp_valid <= 1'b0;
        smp_first <= 1'($urandom);
        smp_data  <= $urandom;
        smp_chan  <= 2'($urandom);
        smp_desc  <= $urandom;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pin model
  // ------------------------------------------------------------------

  bit          pin_open;
  int          pin_count;
  logic [31:0] pin_words  [FRAME_WORDS];
  logic [1:0]  pin_chan;
  logic [31:0] pin_desc;
  logic [31:0] done_words [FRAME_WORDS];
  logic [1:0]  done_chan_exp;
  logic [31:0] done_desc_exp;
  int          exp_done;
  int          exp_cut;
  int          exp_drop;
  int          transfers;

  bit          prev_open;
  int          prev_count;
  bit          ready_owed;

  always @(posedge clk) begin
    prev_open  = pin_open;
    prev_count = pin_count;
    ready_owed = prev_open && prev_count <= FRAME_WORDS - 2
                 && !rst && !rst_ports && cfg_valid;
    if (rst || rst_ports) begin
      pin_open  = 1'b0;
      pin_count = 0;
    end else if (smp_valid && smp_ready) begin
      transfers++;
      if (smp_first) begin
        if (pin_open)
          exp_cut++;
        pin_open     = 1'b1;
        pin_count    = 1;
        pin_words[0] = smp_data;
        pin_chan     = smp_chan;
        pin_desc     = smp_desc;
      end else if (pin_open) begin
        pin_words[pin_count] = smp_data;
        pin_count++;
        if (pin_count == FRAME_WORDS) begin
          pin_open      = 1'b0;
          pin_count     = 0;
          done_words    = pin_words;
          done_chan_exp = pin_chan;
          done_desc_exp = pin_desc;
          exp_done++;
        end
      end else begin
        exp_drop++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ready rules
  // ------------------------------------------------------------------

  bit reset_seen;
  int low_while_free;
  int low_at_last;
  bit low_inside;

  always @(posedge clk)
    reset_seen <= rst || rst_ports || !cfg_valid;

  always @(negedge clk) begin
    if (reset_seen && smp_ready) begin
      $error("smp_ready high in reset or without configuration");
      errors++;
    end
    if (ready_owed && !smp_ready) begin
      $error("smp_ready low while a frame is open, %0d words", prev_count);
      errors++;
    end
    if (pin_open && !smp_ready && !reset_seen) begin
      low_at_last++;
      if (low_inside) begin
        $error("smp_ready low for two cycles inside a frame");
        errors++;
      end
    end
    low_inside = pin_open && !smp_ready && !reset_seen;
    if (!smp_ready && !reset_seen && !pin_open && sslot_free != 3'b000)
      low_while_free++;
    else
      low_while_free = 0;
    if (low_while_free > 3) begin
      $error("smp_ready low between frames with a free slot");
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // Write port and events
  // ------------------------------------------------------------------

  logic [127:0] shadow [3][512];
  int           got_done;
  int           got_cut;
  int           got_drop;

  always @(posedge clk) begin
    if (!rst && mem_we)
      shadow[mem_slot][{mem_half, mem_addr}] = mem_data;
    if (!rst && done) begin
      got_done++;
      if (fill_slot == 2'd3) begin
        $error("done with no filling slot");
        errors++;
      end else begin
        for (int m = 0; m < 512; m++) begin
          if (shadow[fill_slot][m] != {done_words[4*m+3], done_words[4*m+2],
                                       done_words[4*m+1], done_words[4*m]}) begin
            $error("slot %0d word %0d written wrong", fill_slot, m);
            errors++;
            break;
          end
        end
      end
      if (done_chan != done_chan_exp || done_desc != done_desc_exp) begin
        $error("done_chan or done_desc wrong");
        errors++;
      end
    end
    if (!rst && cut)
      got_cut++;
    if (!rst && ev_word_drop)
      got_drop++;
    if (!rst && cut != ev_frame_cut) begin
      $error("cut and ev_frame_cut differ");
      errors++;
    end
    if (!rst && cut && !claim) begin
      $error("cut without a new claim");
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // Scenario
  // ------------------------------------------------------------------

  task automatic drain(input int extra);
    while (source.size() != 0 || smp_valid || held)
      @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  // The configuration is lost one cycle after the logic reset starts
  task automatic apply_reset();
    @(negedge clk);
    rst_ports = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_ports = 1'b0;
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic check_counts(input string phase);
    if (got_done != exp_done || got_cut != exp_cut || got_drop != exp_drop) begin
      $error("%s: done %0d/%0d, cut %0d/%0d, dropped %0d/%0d", phase,
             got_done, exp_done, got_cut, exp_cut, got_drop, exp_drop);
      errors++;
    end
    $display("%s: transfers %0d, done %0d, cut %0d, dropped %0d",
             phase, transfers, got_done, got_cut, got_drop);
  endtask

  int stuck;

  initial begin
    errors        = 0;
    rst_ports     = 1'b0;
    rst           = 1'b0;
    cfg_valid     = 1'b0;
    hold_slots    = 1'b0;
    release_delay = 5;
    valid_pct     = 100;

    apply_reset();

    // configuration arrives late
    push_frame(FRAME_WORDS, 2'd1, 32'h1234_5678);
    repeat (20) @(negedge clk);
    if (transfers != 0) begin
      $error("words taken before the configuration");
      errors++;
    end
    cfg_valid = 1'b1;

    // full frames, cuts and stray words at full rate
    push_frame(FRAME_WORDS, 2'd2, 32'h0000_0000);
    push_stray(3);
    push_frame(FRAME_WORDS, 2'd3, 32'hFFFF_FFFF);
    push_frame(500, 2'd0, 32'hDEAD_BEEF);
    push_frame(1, 2'd1, 32'h0BAD_F00D);
    push_frame(FRAME_WORDS - 1, 2'd2, 32'h5555_AAAA);
    push_frame(FRAME_WORDS, 2'd0, 32'hA5A5_5A5A);
    push_stray(1);
    push_frame(FRAME_WORDS, 2'd1, 32'h0F0F_F0F0);
    drain(20);
    check_counts("full rate");

    // random gaps
    valid_pct     = 60;
    release_delay = 40;
    for (int f = 0; f < 4; f++) begin
      push_stray($urandom % 4);
      push_frame(($urandom % 3 == 0) ? $urandom % FRAME_WORDS + 1 : FRAME_WORDS,
                 2'($urandom), $urandom);
    end
    push_frame(FRAME_WORDS, 2'd3, 32'h7777_0000);
    drain(100);
    check_counts("gaps");

    // every slot taken, the next frame offered at once and with gaps
    for (int pass = 0; pass < 3; pass++) begin
      valid_pct  = (pass == 1) ? 50 : 100;
      hold_slots = 1'b1;
      repeat (release_delay + 10) @(negedge clk);
      hold_slots = 1'b0;
      repeat (release_delay + 10) @(negedge clk);
      hold_slots = 1'b1;
      for (int f = 0; f < 4; f++)
        push_frame(FRAME_WORDS, 2'(f), 32'(f) << 23, (pass == 2 && f == 2) ? 7 : 0);
      stuck = 0;
      while (source.size() >= FRAME_WORDS || stuck < 200) begin
        @(negedge clk);
        if (source.size() == FRAME_WORDS - 1)
          stuck++;
      end
      if (source.size() != FRAME_WORDS - 1 || !smp_first || smp_ready) begin
        $error("fourth frame taken with every slot held");
        errors++;
      end
      hold_slots = 1'b0;
      drain(100);
      check_counts("held");
    end
    valid_pct = 100;

    // reset in mid-frame, words kept coming
    push_frame(FRAME_WORDS, 2'd2, 32'h1111_2222);
    repeat (700) @(negedge clk);
    valid_pct = 0;
    repeat (3) @(negedge clk);
    apply_reset();
    source.delete();
    valid_pct = 100;
    repeat (5) @(negedge clk);
    cfg_valid = 1'b1;
    push_frame(FRAME_WORDS, 2'd3, 32'h3333_4444);
    push_frame(10, 2'd0, 32'h5555_6666);
    push_frame(FRAME_WORDS, 2'd1, 32'h7777_8888);
    drain(100);
    check_counts("reset");

    $display("ready low inside a frame: %0d cycles", low_at_last);
    if (low_at_last == 0) begin
      $error("the last word was never held back with every slot taken");
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("%0d errors", errors);
    $finish;
  end

  initial begin
    repeat (2_000_000) @(posedge clk);
    $error("timeout");
    $finish;
  end

endmodule
