// ====================================================================
// cpmd_tx_link.sv  Output FIFO, credits and stall of dec_tx
// ====================================================================

module cpmd_tx_link
  import cpmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_ports,
  input  logic                 rst,
  input  logic                 link_up,
  input  logic                 link_seen,
  input  logic                 hold,

  input  logic                 beat_valid [ENGINES],
  input  logic                 beat_slot  [ENGINES],
  input  logic [LINK_BITS-1:0] beat_data  [ENGINES],
  output logic                 stall,

  input  logic [1:0]           slot_chan  [2],
  input  logic [3:0]           slot_tag   [2],
  input  logic                 slot_first [2],
  input  logic                 slot_final [2],
  output logic                 tx_pass_done,

  output logic                 dec_tx_valid,
  output logic [LINK_BITS-1:0] dec_tx_data,
  output logic                 dec_tx_slot,
  output logic [1:0]           dec_tx_chan,
  output logic [3:0]           dec_tx_frame,
  output logic                 dec_tx_first,
  output logic                 dec_tx_last,
  input  logic                 dec_tx_credit
);

  // The lanes are gated up to their pairing register, which writes the
  // FIFO directly, so no beat is in flight between the gate and the FIFO
  // and a stopped lane keeps its beat. The stall is registered from the
  // fill, so one more beat can enter while it rises. DEPTH is therefore
  // HIGH_WATER plus 0 + 1 beats. Sixteen entries let the decoder withhold
  // credits for 15 cycles before the pass stops. Eleven credit bits hold
  // a decoder receiver of up to 2,047 entries.
  localparam int DEPTH       = 16;
  localparam int HIGH_WATER  = DEPTH - 1;
  localparam int CREDIT_BITS = 11;

  // ------------------------------------------------------------------
  // Credit capture and count
  // ------------------------------------------------------------------

  // No reset on the capture flop, so that nothing stands between the
  // pin and the flop. A pulse counts only if the link was up on both
  // sides when it left the decoder (link_seen).
  logic                   credit_in;
  logic                   credit_gain;
  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;
  logic                   pop;

  always_ff @(posedge clk) begin
    credit_in <= dec_tx_credit;
  end

  assign credit_gain = credit_in & link_seen;

  // has_credit is kept in a flop to take the count off the pop path.
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      credits    <= '0;
      has_credit <= 1'b0;
    end else if (credit_gain && !pop) begin
      credits    <= credits + 1'b1;
      has_credit <= 1'b1;
    end else if (pop && !credit_gain) begin
      credits    <= credits - 1'b1;
      has_credit <= credits != CREDIT_BITS'(1);
    end
  end

  // ------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------

  logic [LINK_BITS:0] entry [DEPTH];
  logic [3:0]         write_ptr;
  logic [3:0]         read_ptr;
  logic [4:0]         fill;
  logic [4:0]         fill_next;
  logic               filled;
  logic               push;
  logic [LINK_BITS:0] push_entry;
  logic [LINK_BITS:0] head;
  logic               clear_fifo;

  assign clear_fifo = hold | ~link_up;
  assign push       = (beat_valid[0] | beat_valid[1]) & ~stall & ~clear_fifo;
  assign pop        = filled & has_credit & ~clear_fifo;
  assign push_entry = beat_valid[0] ? {beat_slot[0], beat_data[0]} : {beat_slot[1], beat_data[1]};
  assign head       = entry[read_ptr];
  assign fill_next  = fill + 5'(push) - 5'(pop);

  // The entries are on the lanes' gate, which is open in every push
  // cycle, because push needs a lane's beat_valid. Pointers, fill and
  // pass count stay on clk, because a pop can fall in a stall.
  always_ff @(posedge gated_clk) begin
    if (push)
      entry[write_ptr] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_fifo) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      filled    <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr  <= read_ptr + 4'(pop);
      fill      <= fill_next;
      filled    <= fill_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= fill >= 5'(HIGH_WATER);
  end

  // ------------------------------------------------------------------
  // Pass count
  // ------------------------------------------------------------------

  logic       head_slot;
  logic [8:0] sent [2];

  assign head_slot = head[LINK_BITS];

  always_ff @(posedge clk) begin
    if (rst || clear_fifo) begin
      sent[0]      <= '0;
      sent[1]      <= '0;
      tx_pass_done <= 1'b0;
    end else begin
      tx_pass_done <= pop & (sent[head_slot] == 9'(BEATS - 1));
      if (pop)
        sent[head_slot] <= sent[head_slot] + 9'd1;
    end
  end

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_ports)
      dec_tx_valid <= 1'b0;
    else
      dec_tx_valid <= pop;
  end

  // The beat fields follow the head whether or not it leaves, which
  // keeps the wide pop net off their enables. They count only with
  // dec_tx_valid.
  always_ff @(posedge clk) begin
    dec_tx_data  <= head[LINK_BITS-1:0];
    dec_tx_slot  <= head_slot;
    dec_tx_chan  <= slot_chan[head_slot];
    dec_tx_frame <= slot_tag[head_slot];
    dec_tx_first <= slot_first[head_slot];
    dec_tx_last  <= slot_final[head_slot];
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // The schedule puts engine 1 two cycles behind engine 0, so only one
  // lane offers a beat in any cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid[0] && beat_valid[1]))
        else $error("both lanes offer a beat in one cycle");
      assert (!(push && fill == 5'(DEPTH)))
        else $error("output FIFO overflow");
    end
  end

endmodule
