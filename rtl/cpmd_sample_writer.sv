// ====================================================================
// cpmd_sample_writer.sv  Sample port, word packing and slot claims
// ====================================================================

module cpmd_sample_writer
  import cpmd_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_ports,
  input  logic         rst,
  input  logic         cfg_valid,
  output logic         clock_enable,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [31:0]  smp_data,
  input  logic         smp_first,
  input  logic [1:0]   smp_chan,
  input  logic [31:0]  smp_desc,

  input  logic [2:0]   sslot_free,
  output logic         claim,
  output logic [1:0]   claim_slot,
  output logic         cut,
  output logic         done,
  output logic [1:0]   done_chan,
  output logic [31:0]  done_desc,

  output logic         mem_we,
  output logic [1:0]   mem_slot,
  output logic         mem_half,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_data,

  output logic         ev_frame_cut,
  output logic         ev_word_drop
);

  localparam int          FRAME_WORDS = 2 * SYMBOLS;
  localparam logic [10:0] LAST_WORD   = 11'(FRAME_WORDS - 1);

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  // The capture flops take no reset, so that nothing stands between a
  // pin and its flop. A captured word counts only with ready_shown,
  // which is reset.
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic [1:0]  in_chan;
  logic [31:0] in_desc;
  logic        ready_shown;

  always_ff @(posedge clk) begin
    in_valid <= smp_valid;
    in_first <= smp_first;
    in_data  <= smp_data;
    in_chan  <= smp_chan;
    in_desc  <= smp_desc;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_shown <= 1'b0;
    else
      ready_shown <= smp_ready;
  end

  // ------------------------------------------------------------------
  // Word decode
  // ------------------------------------------------------------------

  logic        frame_open;
  logic [1:0]  frame_slot;
  logic [10:0] word_count;

  logic        accept;
  logic        take_first;
  logic        take_cut;
  logic        take_word;
  logic        take_drop;
  logic        take_last;
  logic        take_lane3;

  assign accept     = in_valid & ready_shown;
  assign take_first = accept & in_first;
  assign take_cut   = take_first & frame_open;
  assign take_word  = accept & ~in_first & frame_open;
  assign take_drop  = accept & ~in_first & ~frame_open;
  assign take_last  = take_word & (word_count == LAST_WORD);
  assign take_lane3 = take_word & (word_count[1:0] == 2'd3);

  assign clock_enable = take_first | take_word;

  // ------------------------------------------------------------------
  // Slot choice
  // ------------------------------------------------------------------

  // A cut slot may be claimed again at once. A claim that sslot_free
  // does not show yet needs no mask, because the frame it opened is
  // open for 2,047 more words.
  logic [2:0] cut_mask;
  logic [2:0] free_pick;
  logic [1:0] new_slot;

  assign cut_mask  = take_cut ? 3'(1 << frame_slot) : 3'b000;
  assign free_pick = sslot_free | cut_mask;

  always_comb begin
    if (free_pick[0])
      new_slot = 2'd0;
    else if (free_pick[1])
      new_slot = 2'd1;
    else
      new_slot = 2'd2;
  end

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------

  logic        open_next;
  logic [10:0] count_next;

  always_comb begin
    open_next  = frame_open;
    count_next = word_count;
    if (take_first) begin
      open_next  = 1'b1;
      count_next = 11'd1;
    end else if (take_word) begin
      open_next  = ~take_last;
      count_next = word_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_slot <= 2'd0;
      word_count <= 11'd0;
    end else begin
      frame_open <= open_next;
      word_count <= count_next;
      if (take_first)
        frame_slot <= new_slot;
    end
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // The word now at the pins is seen only next cycle. While it could
  // be the last of the frame and no slot is free, ready drops for the
  // next cycle, so that no first word can follow it unseen. Ready is
  // then low for single cycles inside a frame of 2,047 words.
  logic        at_last;
  logic        ready_next;

  assign at_last    = open_next & (count_next == LAST_WORD);
  assign ready_next = ~rst & cfg_valid
                    & ((open_next & ~(at_last & smp_ready)) | (|sslot_free));

  always_ff @(posedge clk) begin
    if (rst_ports)
      smp_ready <= 1'b0;
    else
      smp_ready <= ready_next;
  end

  // ------------------------------------------------------------------
  // Slot requests and events
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      claim        <= 1'b0;
      claim_slot   <= 2'd0;
      cut          <= 1'b0;
      done         <= 1'b0;
      mem_we       <= 1'b0;
      ev_word_drop <= 1'b0;
    end else begin
      claim        <= take_first;
      cut          <= take_cut;
      done         <= take_last;
      mem_we       <= take_lane3;
      ev_word_drop <= take_drop;
      if (take_first)
        claim_slot <= new_slot;
    end
  end

  assign ev_frame_cut = cut;

  // ------------------------------------------------------------------
  // Packing and write port
  // ------------------------------------------------------------------

  // Each lane is written by its own condition, with no variable part
  // select, because the flattened form of a variable select reads out
  // of range in two-state simulation.
  always_ff @(posedge gated_clk) begin
    if (take_first | (take_word & (word_count[1:0] == 2'd0)))
      mem_data[31:0] <= in_data;
    if (take_word & (word_count[1:0] == 2'd1))
      mem_data[63:32] <= in_data;
    if (take_word & (word_count[1:0] == 2'd2))
      mem_data[95:64] <= in_data;
    if (take_word & (word_count[1:0] == 2'd3))
      mem_data[127:96] <= in_data;

    if (take_lane3) begin
      mem_slot <= frame_slot;
      mem_half <= word_count[10];
      mem_addr <= word_count[9:2];
    end

    if (take_first) begin
      done_chan <= in_chan;
      done_desc <= in_desc;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_first_has_slot: assert property (
    @(posedge clk) disable iff (rst) take_first |-> |free_pick
  ) else $error("first word taken with no free sample slot");

endmodule
