// ====================================================================
// cpmd.sv  Iterative multi-h CPM detector, block top
// ====================================================================

module cpmd
  import cpmd_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_first,
  input  logic [1:0]  smp_chan,
  input  logic [31:0] smp_desc,

  output logic        dec_link_up,
  input  logic        dec_peer_up,

  output logic        dec_tx_valid,
  output logic [40:0] dec_tx_data,
  output logic        dec_tx_slot,
  output logic [1:0]  dec_tx_chan,
  output logic [3:0]  dec_tx_frame,
  output logic        dec_tx_first,
  output logic        dec_tx_last,
  input  logic        dec_tx_credit,

  input  logic        dec_rx_valid,
  input  logic [40:0] dec_rx_data,
  input  logic        dec_rx_slot,
  output logic        dec_rx_credit,
  input  logic        dec_stop_valid,
  input  logic        dec_stop_slot,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets and clock gates
  // ------------------------------------------------------------------

  logic core_rst_ports;
  logic core_rst;

  cpmd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_ports  (core_rst_ports),
    .rst_logic  (core_rst)
  );

  logic stall;
  logic pass_flush;
  logic engine_clk [ENGINES];
  logic reest_clk;
  logic xtx_clk;
  logic writer_clk;
  logic writer_enable;

  // Each unit gate closes while the link stalls and while its unit is
  // idle. The idle requests are flops in the scheduler, the exchange
  // unit and the re-estimator, so each enable is only a few gates deep
  // behind them, because it is timed to the early clock pin of its gate.
  logic       engine_wake        [ENGINES];
  logic       engine_gate_enable [ENGINES];
  logic [1:0] reest_busy;
  logic       lanes_busy;
  logic       engines_awake;
  logic       reest_gate_enable;
  logic       xtx_gate_enable;
  logic       writer_gate_enable;

  always_comb begin
    engines_awake = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      engines_awake = engines_awake | engine_wake[e];
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gate
    assign engine_gate_enable[e] = core_rst | pass_flush | (engine_wake[e] & ~stall);

    cpmd_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (engine_gate_enable[e]),
      .test_en    (scan_en),
      .gated_clk  (engine_clk[e])
    );
  end

  assign reest_gate_enable  = core_rst | pass_flush | ((reest_busy[0] | reest_busy[1]) & ~stall);
  assign xtx_gate_enable    = core_rst | pass_flush | ((engines_awake | lanes_busy) & ~stall);
  assign writer_gate_enable = core_rst | writer_enable;

  cpmd_clock_gate u_reest_gate (
    .clk        (core_clk),
    .enable     (reest_gate_enable),
    .test_en    (scan_en),
    .gated_clk  (reest_clk)
  );

  cpmd_clock_gate u_xtx_gate (
    .clk        (core_clk),
    .enable     (xtx_gate_enable),
    .test_en    (scan_en),
    .gated_clk  (xtx_clk)
  );

  cpmd_clock_gate u_writer_gate (
    .clk        (core_clk),
    .enable     (writer_gate_enable),
    .test_en    (scan_en),
    .gated_clk  (writer_clk)
  );

  // ------------------------------------------------------------------
  // Control and configuration
  // ------------------------------------------------------------------

  logic       cfg_valid;
  logic [3:0] cfg_iter_limit;
  logic       link_up;
  logic       ev_frame_done;
  logic       ev_frame_cut;
  logic       ev_stop_drop;
  logic       ev_beat_drop;
  logic       ev_frame_abort;
  logic       ev_word_drop;

  cpmd_control u_control (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_valid      (cfg_valid),
    .cfg_iter_limit (cfg_iter_limit),
    .link_up        (link_up),
    .ev_frame_done  (ev_frame_done),
    .ev_frame_cut   (ev_frame_cut),
    .ev_stop_drop   (ev_stop_drop),
    .ev_beat_drop   (ev_beat_drop),
    .ev_frame_abort (ev_frame_abort),
    .ev_word_drop   (ev_word_drop)
  );

  // ------------------------------------------------------------------
  // Sample writer and sample memories
  // ------------------------------------------------------------------

  logic [2:0]   sslot_free;
  logic         wr_claim;
  logic [1:0]   wr_claim_slot;
  logic         wr_cut;
  logic         wr_done;
  logic [1:0]   wr_done_chan;
  logic [31:0]  wr_done_desc;
  logic         smp_we;
  logic [1:0]   smp_we_slot;
  logic         smp_we_half;
  logic [7:0]   smp_we_addr;
  logic [127:0] smp_we_data;

  cpmd_sample_writer u_writer (
    .clk            (core_clk),
    .gated_clk      (writer_clk),
    .rst_ports      (core_rst_ports),
    .rst            (core_rst),
    .cfg_valid      (cfg_valid),
    .clock_enable   (writer_enable),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_chan       (smp_chan),
    .smp_desc       (smp_desc),
    .sslot_free     (sslot_free),
    .claim          (wr_claim),
    .claim_slot     (wr_claim_slot),
    .cut            (wr_cut),
    .done           (wr_done),
    .done_chan      (wr_done_chan),
    .done_desc      (wr_done_desc),
    .mem_we         (smp_we),
    .mem_slot       (smp_we_slot),
    .mem_half       (smp_we_half),
    .mem_addr       (smp_we_addr),
    .mem_data       (smp_we_data),
    .ev_frame_cut   (ev_frame_cut),
    .ev_word_drop   (ev_word_drop)
  );

  logic         smp_rd_en   [ENGINES];
  logic [1:0]   smp_rd_slot [ENGINES];
  logic [7:0]   smp_rd_addr [ENGINES];
  logic [127:0] smp_rd_data [ENGINES];

  cpmd_sample_store u_sample_store (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .we             (smp_we),
    .we_slot        (smp_we_slot),
    .we_half        (smp_we_half),
    .we_addr        (smp_we_addr),
    .we_data        (smp_we_data),
    .rd_en          (smp_rd_en),
    .rd_slot        (smp_rd_slot),
    .rd_addr        (smp_rd_addr),
    .rd_data        (smp_rd_data)
  );

  // ------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------

  logic        pass_start;
  logic        pass_dslot;
  logic [1:0]  pass_sslot;
  logic        pass_first;
  logic        pass_final;
  logic [31:0] pass_desc;
  logic [1:0]  slot_chan  [2];
  logic [3:0]  slot_tag   [2];
  logic        slot_first [2];
  logic        slot_final [2];
  logic [1:0]  slot_wait;
  logic [1:0]  slot_wait_final;
  logic [1:0]  bnd_clear;
  logic        engine_done [ENGINES];
  logic        tx_pass_done;
  logic        reply_done;
  logic        reply_done_slot;
  logic        stop_accept;
  logic        stop_accept_slot;
  logic        link_down_event;

  cpmd_scheduler u_scheduler (
    .clk              (core_clk),
    .rst              (core_rst),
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
    .engine_wake      (engine_wake),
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
  // Engines
  // ------------------------------------------------------------------

  logic         ap_rd_en    [ENGINES];
  logic         ap_rd_slot  [ENGINES];
  logic [6:0]   ap_rd_addr  [ENGINES];
  logic [63:0]  ap_rd_data  [ENGINES];

  logic         bnd_req     [3];
  logic         bnd_we      [3];
  logic         bnd_slot    [3];
  logic [5:0]   bnd_addr    [3];
  logic [255:0] bnd_wdata   [3];
  logic         bnd_gnt     [3];
  logic [255:0] bnd_rdata   [3];
  logic         bnd_rvalid  [3];

  logic         step_valid  [ENGINES];
  logic         step_slot   [ENGINES];
  logic [9:0]   step_symbol [ENGINES];
  logic [12:0]  step_app_hi [ENGINES];
  logic [12:0]  step_app_lo [ENGINES];
  logic [7:0]   step_la_hi  [ENGINES];
  logic [7:0]   step_la_lo  [ENGINES];
  logic [3:0]   step_state  [ENGINES];
  logic [1:0]   step_sym    [ENGINES];
  logic [31:0]  step_d0     [ENGINES];
  logic [31:0]  step_d1     [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    cpmd_engine #(
      .ENGINE_ID (e)
    ) u_engine (
      .clk          (core_clk),
      .gated_clk    (engine_clk[e]),
      .gate_enable  (engine_gate_enable[e]),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .stall        (stall),
      .flush        (pass_flush),
      .pass_start   (pass_start),
      .pass_dslot   (pass_dslot),
      .pass_sslot   (pass_sslot),
      .pass_first   (pass_first),
      .pass_desc    (pass_desc),
      .done         (engine_done[e]),
      .smp_rd_en    (smp_rd_en[e]),
      .smp_rd_slot  (smp_rd_slot[e]),
      .smp_rd_addr  (smp_rd_addr[e]),
      .smp_rd_data  (smp_rd_data[e]),
      .ap_rd_en     (ap_rd_en[e]),
      .ap_rd_slot   (ap_rd_slot[e]),
      .ap_rd_addr   (ap_rd_addr[e]),
      .ap_rd_data   (ap_rd_data[e]),
      .bnd_req      (bnd_req[e]),
      .bnd_we       (bnd_we[e]),
      .bnd_slot     (bnd_slot[e]),
      .bnd_addr     (bnd_addr[e]),
      .bnd_wdata    (bnd_wdata[e]),
      .bnd_gnt      (bnd_gnt[e]),
      .bnd_rdata    (bnd_rdata[e]),
      .bnd_rvalid   (bnd_rvalid[e]),
      .out_valid    (step_valid[e]),
      .out_slot     (step_slot[e]),
      .out_symbol   (step_symbol[e]),
      .out_app_hi   (step_app_hi[e]),
      .out_app_lo   (step_app_lo[e]),
      .out_la_hi    (step_la_hi[e]),
      .out_la_lo    (step_la_lo[e]),
      .out_state    (step_state[e]),
      .out_sym      (step_sym[e]),
      .out_d0       (step_d0[e]),
      .out_d1       (step_d1[e])
    );
  end

  // ------------------------------------------------------------------
  // Boundary and a-priori memories
  // ------------------------------------------------------------------

  cpmd_boundary_store u_boundary_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .clear      (bnd_clear),
    .req        (bnd_req),
    .we         (bnd_we),
    .slot       (bnd_slot),
    .addr       (bnd_addr),
    .wdata      (bnd_wdata),
    .gnt        (bnd_gnt),
    .rdata      (bnd_rdata),
    .rvalid     (bnd_rvalid)
  );

  logic        ap_we;
  logic        ap_we_slot;
  logic        ap_we_half;
  logic [6:0]  ap_we_addr;
  logic [63:0] ap_we_data;

  cpmd_apriori_store u_apriori_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .we         (ap_we),
    .we_slot    (ap_we_slot),
    .we_half    (ap_we_half),
    .we_addr    (ap_we_addr),
    .we_data    (ap_we_data),
    .rd_en      (ap_rd_en),
    .rd_slot    (ap_rd_slot),
    .rd_addr    (ap_rd_addr),
    .rd_data    (ap_rd_data)
  );

  // ------------------------------------------------------------------
  // Re-estimator
  // ------------------------------------------------------------------

  cpmd_reestimator u_reestimator (
    .clk          (core_clk),
    .gated_clk    (reest_clk),
    .rst          (core_rst),
    .stall        (stall),
    .flush        (pass_flush),
    .pass_start   (pass_start),
    .pass_dslot   (pass_dslot),
    .pass_first   (pass_first),
    .pass_final   (pass_final),
    .pass_desc    (pass_desc),
    .step_valid   (step_valid),
    .step_symbol  (step_symbol),
    .step_state   (step_state),
    .step_sym     (step_sym),
    .step_d0      (step_d0),
    .step_d1      (step_d1),
    .busy         (reest_busy),
    .bnd_req      (bnd_req[2]),
    .bnd_we       (bnd_we[2]),
    .bnd_slot     (bnd_slot[2]),
    .bnd_addr     (bnd_addr[2]),
    .bnd_wdata    (bnd_wdata[2]),
    .bnd_gnt      (bnd_gnt[2]),
    .bnd_rdata    (bnd_rdata[2])
  );

  // ------------------------------------------------------------------
  // Exchange unit and decoder links
  // ------------------------------------------------------------------

  cpmd_exchange u_exchange (
    .clk              (core_clk),
    .gated_clk        (xtx_clk),
    .lanes_busy       (lanes_busy),
    .rst_ports        (core_rst_ports),
    .rst              (core_rst),
    .cfg_valid        (cfg_valid),
    .flush            (pass_flush),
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
  // Scan outputs, driven by the chains after stitching
  // ------------------------------------------------------------------

  assign scan_out = 16'd0;

endmodule
