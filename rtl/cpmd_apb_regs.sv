// ====================================================================
// cpmd_apb_regs.sv  APB registers, handover and snapshot receiver
// ====================================================================

module cpmd_apb_regs (
  input  logic             clk,
  input  logic             rst_ports,
  input  logic             rst,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  output logic             cfg_req,
  output logic [3:0]       hand_limit,
  input  logic             cfg_ack,
  input  logic             core_alive,
  input  logic             cfg_ask,

  input  logic             snap_req,
  output logic             snap_ack,
  input  logic [5:0][15:0] snap_count,
  input  logic [4:0]       snap_flags,
  input  logic             snap_link_up,
  input  logic             snap_cfg_valid
);

  localparam logic [31:0] BLOCK_ID     = 32'h4350_4D44;
  localparam logic [3:0]  CONFIG_RESET = 4'd12;

  localparam logic [9:0] REG_ID             = 10'd0;
  localparam logic [9:0] REG_CONFIG         = 10'd1;
  localparam logic [9:0] REG_STATUS         = 10'd2;
  localparam logic [9:0] REG_IRQ_STATUS     = 10'd3;
  localparam logic [9:0] REG_IRQ_ENABLE     = 10'd4;
  localparam logic [9:0] REG_FRAMES_DONE    = 10'd5;
  localparam logic [9:0] REG_FRAMES_CUT     = 10'd6;
  localparam logic [9:0] REG_STOPS_DROPPED  = 10'd7;
  localparam logic [9:0] REG_BEATS_DROPPED  = 10'd8;
  localparam logic [9:0] REG_FRAMES_ABORTED = 10'd9;
  localparam logic [9:0] REG_WORDS_DROPPED  = 10'd10;

  typedef enum logic [1:0] {
    HAND_IDLE,
    HAND_LOAD,
    HAND_REQ,
    HAND_DRAIN
  } hand_state_t;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic cfg_ack_sync;
  logic alive_sync;
  logic ask_sync;
  logic snap_req_sync;

  cpmd_sync_bit u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  cpmd_sync_bit u_alive_sync (
    .clk (clk),
    .d   (core_alive),
    .q   (alive_sync)
  );

  cpmd_sync_bit u_ask_sync (
    .clk (clk),
    .d   (cfg_ask),
    .q   (ask_sync)
  );

  cpmd_sync_bit u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // ------------------------------------------------------------------
  // Transfer decode
  // ------------------------------------------------------------------

  hand_state_t hand_state;
  logic        need;
  logic        boot_wait;
  logic        write_wait;
  logic [3:0]  config_reg;

  logic        snap_wait;

  logic [9:0]  index;
  logic        held;
  logic        pending;
  logic        mapped;
  logic        config_write;
  logic        quick;
  logic        claim;
  logic        hand_start;
  logic        hand_done;
  logic        write_done;

  assign index        = apb_paddr[11:2];
  assign pending      = apb_psel & ~apb_pready;
  assign mapped       = index <= REG_WORDS_DROPPED;
  assign config_write = apb_pwrite & (index == REG_CONFIG);

  // After a reset, transfers wait for the reset handover and for the
  // first snapshot loaded after the reset. Then every transfer completes
  // without wait states except a CONFIG write to a core that is out of
  // reset.
  assign held  = boot_wait | snap_wait;
  assign quick = pending & ~held & ~write_wait & ~(config_write & alive_sync);

  assign claim      = pending & config_write & alive_sync & ~held & ~write_wait
                    & (hand_state == HAND_IDLE);
  assign hand_start = (hand_state == HAND_IDLE) & alive_sync & (claim | need | ask_sync);
  assign hand_done  = (hand_state == HAND_REQ) & (cfg_ack_sync | ~alive_sync);
  assign write_done = write_wait & hand_done;

  // ------------------------------------------------------------------
  // Configuration handover
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hand_state <= HAND_DRAIN;
      cfg_req    <= 1'b0;
      need       <= 1'b1;
      boot_wait  <= 1'b1;
      write_wait <= 1'b0;
      config_reg <= CONFIG_RESET;
    end else begin
      case (hand_state)
        HAND_IDLE: begin
          if (!alive_sync) begin
            boot_wait <= 1'b0;
          end else if (hand_start) begin
            need       <= 1'b0;
            write_wait <= claim;
            hand_state <= HAND_LOAD;
            if (claim) begin
              config_reg <= apb_pwdata[3:0];
            end
          end
        end
        HAND_LOAD: begin
          cfg_req    <= 1'b1;
          hand_state <= HAND_REQ;
        end
        HAND_REQ: begin
          // A core that went into reset drops out of the handover and asks
          // again once it is out.
          if (hand_done) begin
            cfg_req    <= 1'b0;
            boot_wait  <= 1'b0;
            write_wait <= 1'b0;
            hand_state <= HAND_DRAIN;
            if (!cfg_ack_sync) begin
              need <= 1'b1;
            end
          end
        end
        default: begin
          if (!cfg_ack_sync) begin
            hand_state <= HAND_IDLE;
          end
        end
      endcase

      if (quick && apb_pwrite && index == REG_CONFIG) begin
        config_reg <= apb_pwdata[3:0];
        need       <= 1'b1;
      end
    end
  end

  // Crossing data, changed only between handovers
  always_ff @(posedge clk) begin
    if (!rst && hand_start) begin
      hand_limit <= claim ? apb_pwdata[3:0] : config_reg;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot receiver
  // ------------------------------------------------------------------

  logic             snap_take;
  logic             snap_fresh;
  logic [5:0][15:0] count_copy;
  logic             status_link_up;
  logic             status_cfg_valid;

  assign snap_take = ~rst & snap_req_sync & ~snap_ack;

  // A request that is up when the reset ends was loaded before it. Its
  // events set IRQ_STATUS, but its counts and status are not read:
  // snap_fresh rises once the request has been seen low after the reset,
  // and snap_wait holds transfers until a fresh snapshot is taken, or
  // while the core is in reset and loads none.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_fresh <= 1'b0;
      snap_wait  <= 1'b1;
    end else begin
      if (!snap_req_sync) begin
        snap_fresh <= 1'b1;
      end
      if ((snap_take && snap_fresh) || !alive_sync) begin
        snap_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack         <= 1'b0;
      count_copy       <= '0;
      status_link_up   <= 1'b0;
      status_cfg_valid <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
      if (snap_fresh) begin
        count_copy       <= snap_count;
        status_link_up   <= snap_link_up;
        status_cfg_valid <= snap_cfg_valid;
      end
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------

  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_clear;
  logic [4:0] irq_set;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable_next;

  assign irq_clear = (quick & apb_pwrite & (index == REG_IRQ_STATUS)) ? apb_pwdata[4:0] : 5'd0;
  assign irq_set   = snap_take ? snap_flags : 5'd0;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (quick & apb_pwrite & (index == REG_IRQ_ENABLE)) ? apb_pwdata[4:0]
                                                                            : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  // ------------------------------------------------------------------
  // Read data and port flops
  // ------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (index)
      REG_ID:             read_data       = BLOCK_ID;
      REG_CONFIG:         read_data[3:0]  = config_reg;
      REG_STATUS:         read_data[3:0]  = {~alive_sync, hand_state != HAND_IDLE,
                                             status_link_up, status_cfg_valid};
      REG_IRQ_STATUS:     read_data[4:0]  = irq_status;
      REG_IRQ_ENABLE:     read_data[4:0]  = irq_enable;
      REG_FRAMES_DONE:    read_data[15:0] = count_copy[0];
      REG_FRAMES_CUT:     read_data[15:0] = count_copy[1];
      REG_STOPS_DROPPED:  read_data[15:0] = count_copy[2];
      REG_BEATS_DROPPED:  read_data[15:0] = count_copy[3];
      REG_FRAMES_ABORTED: read_data[15:0] = count_copy[4];
      REG_WORDS_DROPPED:  read_data[15:0] = count_copy[5];
      default:            read_data       = '0;
    endcase
  end

  // The port flops leave reset one pclk edge before the logic behind
  // them, so their next values also hold them low while that logic is
  // in reset.
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      apb_pready <= 1'b0;
      irq        <= 1'b0;
    end else begin
      apb_pready <= ~rst & (quick | write_done);
      irq        <= ~rst & |(irq_status_next & irq_enable_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pslverr <= 1'b0;
    end else if (quick) begin
      apb_pslverr <= ~mapped;
    end else if (write_done) begin
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quick) begin
      apb_prdata <= read_data;
    end
  end

endmodule
