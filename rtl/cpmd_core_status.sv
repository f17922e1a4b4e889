// ====================================================================
// cpmd_core_status.sv  Core side of configuration and status crossing
// ====================================================================

module cpmd_core_status (
  input  logic             clk,
  input  logic             rst,

  input  logic             cfg_req,
  input  logic [3:0]       hand_limit,
  output logic             cfg_ack,
  output logic             core_alive,
  output logic             cfg_ask,
  output logic             cfg_valid,
  output logic [3:0]       cfg_iter_limit,

  input  logic             link_up,
  input  logic [5:0]       events,
  output logic             snap_req,
  input  logic             snap_ack,
  output logic [5:0][15:0] snap_count,
  output logic [4:0]       snap_flags,
  output logic             snap_link_up,
  output logic             snap_cfg_valid
);

  // A snapshot is reloaded no sooner than this many cycles after its
  // request fell. That is more than two pclk periods, so a request dropped
  // by a core reset has left the APB synchronizer before the data changes.
  localparam logic [5:0] SNAP_GAP = 6'd32;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic cfg_req_sync;
  logic snap_ack_sync;

  cpmd_sync_bit u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  cpmd_sync_bit u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // ------------------------------------------------------------------
  // Configuration receiver
  // ------------------------------------------------------------------

  logic       cfg_take;
  logic [3:0] limit_clamped;

  assign cfg_take = cfg_req_sync & ~cfg_ack;

  always_comb begin
    if (hand_limit == 4'd0) begin
      limit_clamped = 4'd1;
    end else if (hand_limit > 4'd12) begin
      limit_clamped = 4'd12;
    end else begin
      limit_clamped = hand_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack        <= 1'b0;
      cfg_valid      <= 1'b0;
      cfg_ask        <= 1'b0;
      core_alive     <= 1'b0;
      cfg_iter_limit <= 4'd12;
    end else begin
      core_alive <= 1'b1;
      cfg_ask    <= ~cfg_valid & ~cfg_take;
      if (cfg_take) begin
        cfg_ack        <= 1'b1;
        cfg_valid      <= 1'b1;
        cfg_iter_limit <= limit_clamped;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------

  logic [5:0]       event_seen;
  logic             link_seen;
  logic [5:0][15:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
      link_seen  <= 1'b0;
      count      <= '0;
    end else begin
      event_seen <= events;
      link_seen  <= link_up;
      for (int i = 0; i < 6; i++) begin
        if (event_seen[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Snapshot sender
  // ------------------------------------------------------------------

  logic [4:0] gathered;
  logic [5:0] gap;
  logic       snap_load;

  assign snap_load = ~rst & ~snap_req & ~snap_ack_sync & (gap == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
      gap      <= SNAP_GAP;
      gathered <= '0;
    end else begin
      if (snap_load) begin
        snap_req <= 1'b1;
        gathered <= event_seen[4:0];
      end else begin
        gathered <= gathered | event_seen[4:0];
      end

      if (snap_req && snap_ack_sync) begin
        snap_req <= 1'b0;
        gap      <= SNAP_GAP;
      end else if (!snap_req && gap != 6'd0) begin
        gap <= gap - 6'd1;
      end
    end
  end

  // Crossing data, held while the request is up
  always_ff @(posedge clk) begin
    if (snap_load) begin
      snap_count     <= count;
      snap_flags     <= gathered;
      snap_link_up   <= link_seen;
      snap_cfg_valid <= cfg_valid;
    end
  end

endmodule
