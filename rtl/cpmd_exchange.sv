// ====================================================================
// cpmd_exchange.sv  Exchange unit and both decoder links
// ====================================================================

module cpmd_exchange
  import cpmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  output logic                 lanes_busy,
  input  logic                 rst_ports,
  input  logic                 rst,
  input  logic                 cfg_valid,
  input  logic                 flush,
  output logic                 stall,

  input  logic                 step_valid  [ENGINES],
  input  logic                 step_slot   [ENGINES],
  input  logic [9:0]           step_symbol [ENGINES],
  input  logic [12:0]          step_app_hi [ENGINES],
  input  logic [12:0]          step_app_lo [ENGINES],
  input  logic [7:0]           step_la_hi  [ENGINES],
  input  logic [7:0]           step_la_lo  [ENGINES],

  input  logic [1:0]           slot_chan       [2],
  input  logic [3:0]           slot_tag        [2],
  input  logic                 slot_first      [2],
  input  logic                 slot_final      [2],
  input  logic [1:0]           slot_wait,
  input  logic [1:0]           slot_wait_final,
  output logic                 tx_pass_done,
  output logic                 reply_done,
  output logic                 reply_done_slot,
  output logic                 stop_accept,
  output logic                 stop_accept_slot,
  output logic                 link_up,
  output logic                 link_down_event,

  output logic                 ap_we,
  output logic                 ap_we_slot,
  output logic                 ap_we_half,
  output logic [6:0]           ap_we_addr,
  output logic [63:0]          ap_we_data,

  output logic                 ev_stop_drop,
  output logic                 ev_beat_drop,

  output logic                 dec_link_up,
  input  logic                 dec_peer_up,

  output logic                 dec_tx_valid,
  output logic [LINK_BITS-1:0] dec_tx_data,
  output logic                 dec_tx_slot,
  output logic [1:0]           dec_tx_chan,
  output logic [3:0]           dec_tx_frame,
  output logic                 dec_tx_first,
  output logic                 dec_tx_last,
  input  logic                 dec_tx_credit,

  input  logic                 dec_rx_valid,
  input  logic [LINK_BITS-1:0] dec_rx_data,
  input  logic                 dec_rx_slot,
  output logic                 dec_rx_credit,
  input  logic                 dec_stop_valid,
  input  logic                 dec_stop_slot
);

  // ------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------

  logic peer_up;
  logic link_local;
  logic link_shown;
  logic link_seen;
  logic link_was_up;
  logic purge;
  logic tx_hold;
  logic lane_clear;

  always_ff @(posedge clk) begin
    peer_up <= dec_peer_up;
  end

  // link_local is a copy of the port flop for the logic inside, so that
  // dec_link_up drives nothing but its pin. The two are equal from reset
  // on, and synthesis must keep both.
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      dec_link_up <= 1'b0;
      link_local  <= 1'b0;
    end else begin
      dec_link_up <= ~rst & cfg_valid;
      link_local  <= ~rst & cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      link_shown <= 1'b0;
    else
      link_shown <= link_local;
  end

  assign link_up = link_local & peer_up;

  // A captured input left the peer one cycle ago, so it counts only if
  // the link was up on both sides in that cycle as well as now.
  assign link_seen = link_up & link_shown;

  always_ff @(posedge clk) begin
    if (rst)
      link_was_up <= 1'b0;
    else
      link_was_up <= link_up;
  end

  assign link_down_event = link_was_up & ~link_up;

  // A link that comes back before the scheduler's flush could send the
  // tail of the aborted pass. Purge holds the transmit side empty from
  // the fall of the link until the flush arrives.
  always_ff @(posedge clk) begin
    if (rst)
      purge <= 1'b0;
    else if (link_down_event)
      purge <= 1'b1;
    else if (flush)
      purge <= 1'b0;
  end

  assign tx_hold    = flush | purge;
  assign lane_clear = rst | tx_hold | ~link_up;

  // ------------------------------------------------------------------
  // Transmit lanes, one an engine
  // ------------------------------------------------------------------

  logic                 beat_valid [ENGINES];
  logic                 beat_slot  [ENGINES];
  logic [LINK_BITS-1:0] beat_data  [ENGINES];
  logic                 lane_busy  [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    cpmd_tx_lane u_lane (
      .gated_clk   (gated_clk),
      .clear       (lane_clear),
      .step_valid  (step_valid[e]),
      .step_slot   (step_slot[e]),
      .step_symbol (step_symbol[e]),
      .step_app_hi (step_app_hi[e]),
      .step_app_lo (step_app_lo[e]),
      .step_la_hi  (step_la_hi[e]),
      .step_la_lo  (step_la_lo[e]),
      .beat_valid  (beat_valid[e]),
      .beat_slot   (beat_slot[e]),
      .beat_data   (beat_data[e]),
      .busy        (lane_busy[e])
    );
  end

  // Clock request of the lanes and the FIFO entries. A step reaches a
  // lane only while some engine has its own request up, and that opens
  // the gate at the top long before the first step, so the register
  // here only has to follow steps already inside.
  logic lanes_next;

  always_comb begin
    lanes_next = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      lanes_next = lanes_next | step_valid[e] | lane_busy[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lanes_busy <= 1'b0;
    else
      lanes_busy <= lanes_next;
  end

  // ------------------------------------------------------------------
  // Transmit link
  // ------------------------------------------------------------------

  cpmd_tx_link u_tx_link (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_ports     (rst_ports),
    .rst           (rst),
    .link_up       (link_up),
    .link_seen     (link_seen),
    .hold          (tx_hold),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .stall         (stall),
    .slot_chan     (slot_chan),
    .slot_tag      (slot_tag),
    .slot_first    (slot_first),
    .slot_final    (slot_final),
    .tx_pass_done  (tx_pass_done),
    .dec_tx_valid  (dec_tx_valid),
    .dec_tx_data   (dec_tx_data),
    .dec_tx_slot   (dec_tx_slot),
    .dec_tx_chan   (dec_tx_chan),
    .dec_tx_frame  (dec_tx_frame),
    .dec_tx_first  (dec_tx_first),
    .dec_tx_last   (dec_tx_last),
    .dec_tx_credit (dec_tx_credit)
  );

  // ------------------------------------------------------------------
  // Receive link
  // ------------------------------------------------------------------

  cpmd_rx_link u_rx_link (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .rst              (rst),
    .link_up          (link_up),
    .link_seen        (link_seen),
    .slot_wait        (slot_wait),
    .slot_wait_final  (slot_wait_final),
    .reply_done       (reply_done),
    .reply_done_slot  (reply_done_slot),
    .stop_accept      (stop_accept),
    .stop_accept_slot (stop_accept_slot),
    .ap_we            (ap_we),
    .ap_we_slot       (ap_we_slot),
    .ap_we_half       (ap_we_half),
    .ap_we_addr       (ap_we_addr),
    .ap_we_data       (ap_we_data),
    .ev_stop_drop     (ev_stop_drop),
    .ev_beat_drop     (ev_beat_drop),
    .dec_rx_valid     (dec_rx_valid),
    .dec_rx_data      (dec_rx_data),
    .dec_rx_slot      (dec_rx_slot),
    .dec_rx_credit    (dec_rx_credit),
    .dec_stop_valid   (dec_stop_valid),
    .dec_stop_slot    (dec_stop_slot)
  );

endmodule
