// ====================================================================
// cpmd_rx_link.sv  Reply beats, stop reports and dec_rx credits
// ====================================================================

module cpmd_rx_link
  import cpmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_ports,
  input  logic                 rst,
  input  logic                 link_up,
  input  logic                 link_seen,

  input  logic [1:0]           slot_wait,
  input  logic [1:0]           slot_wait_final,
  output logic                 reply_done,
  output logic                 reply_done_slot,
  output logic                 stop_accept,
  output logic                 stop_accept_slot,

  output logic                 ap_we,
  output logic                 ap_we_slot,
  output logic                 ap_we_half,
  output logic [6:0]           ap_we_addr,
  output logic [63:0]          ap_we_data,

  output logic                 ev_stop_drop,
  output logic                 ev_beat_drop,

  input  logic                 dec_rx_valid,
  input  logic [LINK_BITS-1:0] dec_rx_data,
  input  logic                 dec_rx_slot,
  output logic                 dec_rx_credit,
  input  logic                 dec_stop_valid,
  input  logic                 dec_stop_slot
);

  function automatic logic [7:0] flip(input logic [7:0] llr, input logic r);
    if (!r)
      flip = llr;
    else if (llr == 8'h80)
      flip = 8'h7F;
    else
      flip = ~llr + 8'd1;
  endfunction

  // ------------------------------------------------------------------
  // Port capture
  // ------------------------------------------------------------------

  // No reset on the capture flops, so that nothing stands between a pin
  // and its flop. Their outputs count only with link_seen.
  logic                 port_valid;
  logic [LINK_BITS-1:0] port_data;
  logic                 port_slot;
  logic                 port_stop;
  logic                 port_stop_slot;

  always_ff @(posedge clk) begin
    port_valid     <= dec_rx_valid;
    port_data      <= dec_rx_data;
    port_slot      <= dec_rx_slot;
    port_stop      <= dec_stop_valid;
    port_stop_slot <= dec_stop_slot;
  end

  // ------------------------------------------------------------------
  // Input stage and randomizer bits
  // ------------------------------------------------------------------

  logic                 in_valid;
  logic [LINK_BITS-1:0] in_data;
  logic                 in_slot;
  logic [3:0]           in_pn;
  logic                 in_stop;
  logic                 in_stop_slot;
  logic [3:0]           port_pn;

  cpmd_pn_table #(
    .GROUP (4)
  ) u_pn (
    .index (port_data[8:0]),
    .bits  (port_pn)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_stop  <= 1'b0;
    end else begin
      in_valid <= port_valid & link_seen;
      in_stop  <= port_stop & link_seen;
    end
  end

  always_ff @(posedge clk) begin
    in_data      <= port_data;
    in_slot      <= port_slot;
    in_pn        <= port_pn;
    in_stop_slot <= port_stop_slot;
  end

  // ------------------------------------------------------------------
  // Answer state per slot
  // ------------------------------------------------------------------

  logic       beat;
  logic       stop;
  logic [8:0] words      [2];
  logic [1:0] stop_taken;
  logic [1:0] reply_seen;
  logic [1:0] answered;
  logic [1:0] reply_open;
  logic       beat_open;
  logic [1:0] beat_counts;
  logic       stop_ok;
  logic       write;

  assign beat = in_valid & link_up;
  assign stop = in_stop & link_up;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign answered[s]    = stop_taken[s] | words[s][8];
    assign reply_open[s]  = slot_wait[s] & ~slot_wait_final[s] & ~answered[s];
    assign beat_counts[s] = beat & (in_slot == 1'(s)) & reply_open[s];

    // The state of an answer is cleared while its slot does not wait,
    // so the scheduler must hold slot_wait low for a cycle between two
    // answers of one slot.
    always_ff @(posedge clk) begin
      if (rst || !slot_wait[s]) begin
        words[s]      <= '0;
        stop_taken[s] <= 1'b0;
        reply_seen[s] <= 1'b0;
      end else begin
        if (write && in_slot == 1'(s))
          words[s] <= words[s] + 9'd1;
        if (stop_ok && in_stop_slot == 1'(s))
          stop_taken[s] <= 1'b1;
        if (beat_counts[s])
          reply_seen[s] <= 1'b1;
      end
    end
  end

  assign beat_open = reply_open[in_slot];

  // ------------------------------------------------------------------
  // Stop reports
  // ------------------------------------------------------------------

  // A reply beat of the same answer in the same cycle wins over the stop.
  assign stop_ok = stop
                 & slot_wait[in_stop_slot]
                 & ~answered[in_stop_slot]
                 & ~reply_seen[in_stop_slot]
                 & ~beat_counts[in_stop_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_accept  <= 1'b0;
      ev_stop_drop <= 1'b0;
    end else begin
      stop_accept  <= stop_ok;
      ev_stop_drop <= stop & ~stop_ok;
    end
  end

  always_ff @(posedge clk) begin
    stop_accept_slot <= in_stop_slot;
  end

  // ------------------------------------------------------------------
  // Beat pairing
  // ------------------------------------------------------------------

  // An even beat opens a pair, and the next beat on the link must be
  // its odd partner. Idle cycles between the two are allowed.
  logic       beat_odd;
  logic       pair_open;
  logic       pair_slot;
  logic [7:0] pair_word;
  logic       partner;
  logic       keep_even;

  assign beat_odd  = in_data[0];
  assign partner   = pair_open & (pair_slot == in_slot) & (pair_word == in_data[8:1]);
  assign write     = beat & beat_odd & beat_open & partner;
  assign keep_even = beat & ~beat_odd & beat_open;

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      pair_open <= 1'b0;
    end else if (beat) begin
      pair_open <= keep_even;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_even) begin
      pair_slot <= in_slot;
      pair_word <= in_data[8:1];
    end
  end

  // ------------------------------------------------------------------
  // Drop count
  // ------------------------------------------------------------------

  // A beat can drop both itself and the even beat it breaks. A second
  // drop is carried to the next cycle, which never has two of its own,
  // because the first drop left no pair open.
  logic       drop_held;
  logic       drop_beat;
  logic [1:0] drops;
  logic       drop_carry;

  assign drop_held = pair_open & beat & ~write;
  assign drop_beat = beat & ~write & ~keep_even;
  assign drops     = 2'(drop_held) + 2'(drop_beat) + 2'(drop_carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_beat_drop <= 1'b0;
      drop_carry   <= 1'b0;
    end else begin
      ev_beat_drop <= drops != 2'd0;
      drop_carry   <= drops[1];
    end
  end

  // ------------------------------------------------------------------
  // Re-randomization and a-priori write
  // ------------------------------------------------------------------

  logic [31:0] in_llr;
  logic [31:0] held_llr;

  for (genvar j = 0; j < 4; j++) begin : g_flip
    assign in_llr[8*j +: 8] = flip(in_data[9 + 8*j +: 8], in_pn[j]);
  end

  always_ff @(posedge clk) begin
    if (keep_even)
      held_llr <= in_llr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ap_we      <= 1'b0;
      reply_done <= 1'b0;
    end else begin
      ap_we      <= write;
      reply_done <= write & (words[in_slot] == 9'(BEATS / 2 - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      ap_we_slot      <= in_slot;
      ap_we_half      <= in_data[8];
      ap_we_addr      <= in_data[7:1];
      ap_we_data      <= {in_llr, held_llr};
      reply_done_slot <= in_slot;
    end
  end

  // ------------------------------------------------------------------
  // Receive credits
  // ------------------------------------------------------------------

  // The a-priori write never waits, so every beat is decided in the
  // input stage the cycle after its capture and no queue is kept behind
  // the port. Its entry is free once it is decided. Owed counts the
  // free entries not yet announced, all eight while the link is down.
  logic [3:0] owed;
  logic       credit_now;

  assign credit_now = link_up & ((owed != 4'd0) | beat);

  always_ff @(posedge clk) begin
    if (rst || !link_up)
      owed <= 4'(RX_ENTRIES);
    else
      owed <= owed + 4'(beat) - 4'(credit_now);
  end

  always_ff @(posedge clk) begin
    if (rst_ports)
      dec_rx_credit <= 1'b0;
    else
      dec_rx_credit <= credit_now;
  end

endmodule
