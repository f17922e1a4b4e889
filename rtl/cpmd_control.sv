// ====================================================================
// cpmd_control.sv  Control unit, APB registers and core status
// ====================================================================

module cpmd_control (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cfg_valid,
  output logic [3:0]  cfg_iter_limit,
  input  logic        link_up,
  input  logic        ev_frame_done,
  input  logic        ev_frame_cut,
  input  logic        ev_stop_drop,
  input  logic        ev_beat_drop,
  input  logic        ev_frame_abort,
  input  logic        ev_word_drop
);

  // ------------------------------------------------------------------
  // APB reset
  // ------------------------------------------------------------------

  logic apb_rst_ports;
  logic apb_rst;

  cpmd_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_ports  (apb_rst_ports),
    .rst_logic  (apb_rst)
  );

  // ------------------------------------------------------------------
  // Crossing signals
  // ------------------------------------------------------------------

  logic             cfg_req;
  logic [3:0]       hand_limit;
  logic             cfg_ack;
  logic             core_alive;
  logic             cfg_ask;
  logic             snap_req;
  logic             snap_ack;
  logic [5:0][15:0] snap_count;
  logic [4:0]       snap_flags;
  logic             snap_link_up;
  logic             snap_cfg_valid;

  // ------------------------------------------------------------------
  // APB side
  // ------------------------------------------------------------------

  cpmd_apb_regs u_apb_regs (
    .clk            (pclk),
    .rst_ports      (apb_rst_ports),
    .rst            (apb_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .cfg_req        (cfg_req),
    .hand_limit     (hand_limit),
    .cfg_ack        (cfg_ack),
    .core_alive     (core_alive),
    .cfg_ask        (cfg_ask),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_count     (snap_count),
    .snap_flags     (snap_flags),
    .snap_link_up   (snap_link_up),
    .snap_cfg_valid (snap_cfg_valid)
  );

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  cpmd_core_status u_core_status (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_req        (cfg_req),
    .hand_limit     (hand_limit),
    .cfg_ack        (cfg_ack),
    .core_alive     (core_alive),
    .cfg_ask        (cfg_ask),
    .cfg_valid      (cfg_valid),
    .cfg_iter_limit (cfg_iter_limit),
    .link_up        (link_up),
    .events         ({ev_word_drop, ev_frame_abort, ev_beat_drop,
                      ev_stop_drop, ev_frame_cut, ev_frame_done}),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_count     (snap_count),
    .snap_flags     (snap_flags),
    .snap_link_up   (snap_link_up),
    .snap_cfg_valid (snap_cfg_valid)
  );

endmodule
