// ====================================================================
// cpmd_engine_port.sv  Boundary memory requests of one engine
// ====================================================================

module cpmd_engine_port
  import cpmd_pkg::*;
#(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         flush,

  input  logic         begin_pass,
  input  logic         first,
  input  logic         dslot,
  input  logic [3:0]   desc_state,
  input  logic [25:0]  desc_fields,
  input  logic         slot_next,
  input  logic         post,
  input  logic [2:0]   post_window,

  input  logic         result_valid,
  input  logic         result_stream,
  input  logic [5:0]   result_addr,
  input  logic [159:0] result_metric,
  input  logic         shift_vector,

  output logic         bnd_req,
  output logic         bnd_we,
  output logic         bnd_slot,
  output logic [5:0]   bnd_addr,
  output logic [255:0] bnd_wdata,
  input  logic         bnd_gnt,
  input  logic [255:0] bnd_rdata,
  input  logic         bnd_rvalid,

  output logic [25:0]  est_next     [2],
  output logic [159:0] start_vector [2],
  output logic         idle
);

  // Global index of stream A
  localparam int STREAM_A = 2 * ENGINE_ID;

  // ------------------------------------------------------------------
  // Start values of a pass
  // ------------------------------------------------------------------

  logic [25:0]  desc_est;
  logic [7:0]   desc_scale;
  logic [159:0] desc_vector;

  // Descriptor fields: phase 9:0, timing 17:10, amplitude 25:18
  assign desc_scale = (desc_fields[25:18] == 8'd0) ? 8'd1 : desc_fields[25:18];
  assign desc_est   = {desc_scale, desc_fields[17:0]};

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      desc_vector[10*s +: 10] = (desc_state == 4'(s)) ? 10'd0 : METRIC_LOW;
    end
  end

  // ------------------------------------------------------------------
  // Waiting jobs
  // ------------------------------------------------------------------

  logic         write_wait   [2];
  logic [5:0]   write_addr   [2];
  logic [159:0] write_data   [2];
  logic         est_wait     [2];
  logic [2:0]   est_window   [2];
  logic         vector_wait  [2];
  logic [5:0]   vector_addr  [2];

  // Start vector of window 8b+m, or of window 31, which is EQUAL
  logic [5:0]   post_addr    [2];
  logic         post_equal   [2];

  for (genvar b = 0; b < 2; b++) begin : g_post
    assign post_addr[b]  = 6'(16 * ENGINE_ID + 8 * b) + {3'd0, post_window};
    assign post_equal[b] = (post_addr[b] == 6'(WINDOWS - 1));
  end

  // ------------------------------------------------------------------
  // Job choice
  // ------------------------------------------------------------------

  // Writes go first, so that a write buffer is free again before the
  // next window end. Estimates go before start vectors, because the
  // front end needs them earlier.

  logic       pick;
  logic       pick_write;
  logic       pick_est;
  logic       pick_stream;
  logic [5:0] pick_addr;

  always_comb begin
    pick        = 1'b0;
    pick_write  = 1'b0;
    pick_est    = 1'b0;
    pick_stream = 1'b0;
    if (write_wait[0] || write_wait[1]) begin
      pick        = 1'b1;
      pick_write  = 1'b1;
      pick_stream = ~write_wait[0];
    end else if (est_wait[0] || est_wait[1]) begin
      pick        = 1'b1;
      pick_est    = 1'b1;
      pick_stream = ~est_wait[0];
    end else if (vector_wait[0] || vector_wait[1]) begin
      pick        = 1'b1;
      pick_stream = ~vector_wait[0];
    end
  end

  always_comb begin
    if (pick_write) begin
      pick_addr = write_addr[pick_stream];
    end else if (pick_est) begin
      pick_addr = BND_EST_BASE + 6'(STREAM_A) + {5'd0, pick_stream};
    end else begin
      pick_addr = vector_addr[pick_stream];
    end
  end

  // ------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------

  // A job is loaded only into an empty port and only for a slot cycle,
  // so grants are at least two gated cycles apart and the read data of
  // one grant stays on bnd_rdata for the whole cycle that takes it. A
  // write keeps its data in its stream's buffer until the grant.

  logic         granted;
  logic         load;
  logic         port_est;
  logic         port_stream;
  logic [2:0]   port_window;

  assign granted = bnd_req & bnd_gnt & ~stall;
  assign load    = slot_next & ~bnd_req & pick;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bnd_req <= 1'b0;
    end else if (granted) begin
      bnd_req <= 1'b0;
    end else if (load) begin
      bnd_req <= 1'b1;
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (load) begin
      bnd_we      <= pick_write;
      bnd_addr    <= pick_addr;
      port_est    <= pick_est;
      port_stream <= pick_stream;
      port_window <= est_window[pick_stream];
    end
  end

  assign bnd_slot  = dslot;
  assign bnd_wdata = {96'd0, write_data[port_stream]};

  // ------------------------------------------------------------------
  // Job flags
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int b = 0; b < 2; b++) begin
        write_wait[b]  <= 1'b0;
        est_wait[b]    <= 1'b0;
        vector_wait[b] <= 1'b0;
      end
    end else begin
      if (load && !pick_write) begin
        if (pick_est) begin
          est_wait[pick_stream] <= 1'b0;
        end else begin
          vector_wait[pick_stream] <= 1'b0;
        end
      end

      if (granted && bnd_we) begin
        write_wait[port_stream] <= 1'b0;
      end

      if (begin_pass) begin
        for (int b = 0; b < 2; b++) begin
          write_wait[b]  <= 1'b0;
          est_wait[b]    <= ~first;
          vector_wait[b] <= (STREAM_A + b != 0);
        end
      end

      if (post) begin
        for (int b = 0; b < 2; b++) begin
          if (post_window != 3'd7 && !first) begin
            est_wait[b] <= 1'b1;
          end
          if (!post_equal[b]) begin
            vector_wait[b] <= 1'b1;
          end
        end
      end

      if (result_valid) begin
        write_wait[result_stream] <= 1'b1;
      end
    end
  end

  // Stream q starts from word 31+q
  always_ff @(posedge clk) begin
    if (begin_pass) begin
      for (int b = 0; b < 2; b++) begin
        est_window[b]  <= 3'd0;
        vector_addr[b] <= BND_ALPHA_BASE + 6'(STREAM_A + b - 1);
      end
    end

    if (post) begin
      for (int b = 0; b < 2; b++) begin
        est_window[b]  <= post_window + 3'd1;
        vector_addr[b] <= post_addr[b];
      end
    end

    if (result_valid) begin
      write_addr[result_stream] <= result_addr;
      write_data[result_stream] <= result_metric;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic       tag_valid  [2];
  logic       tag_est    [2];
  logic       tag_stream [2];
  logic [2:0] tag_window [2];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= granted & ~bnd_we;
      tag_valid[1] <= tag_valid[0];
    end
  end

  // Destination of each read
  always_ff @(posedge clk) begin
    tag_est[0]    <= port_est;
    tag_stream[0] <= port_stream;
    tag_window[0] <= port_window;
    tag_est[1]    <= tag_est[0];
    tag_stream[1] <= tag_stream[0];
    tag_window[1] <= tag_window[0];
  end

  // The start vectors form a queue of two, one a stream. Entry 0 feeds
  // both arrays and takes entry 1 when stream A loads. A start vector
  // whose word was never written in this frame is EQUAL.
  always_ff @(posedge clk) begin
    if (shift_vector) begin
      start_vector[0] <= start_vector[1];
    end

    if (begin_pass) begin
      for (int b = 0; b < 2; b++) begin
        if (first) begin
          est_next[b] <= desc_est;
        end
      end
      if (STREAM_A == 0) begin
        start_vector[0] <= desc_vector;
      end
    end

    if (post) begin
      for (int b = 0; b < 2; b++) begin
        if (post_equal[b]) begin
          start_vector[b] <= '0;
        end
      end
    end

    if (tag_valid[1]) begin
      if (tag_est[1]) begin
        est_next[tag_stream[1]] <= bnd_rdata[26*tag_window[1] +: 26];
      end else begin
        start_vector[tag_stream[1]] <= bnd_rvalid ? bnd_rdata[159:0] : '0;
      end
    end
  end

  assign idle = ~bnd_req & ~tag_valid[0] & ~tag_valid[1]
              & ~write_wait[0] & ~write_wait[1]
              & ~est_wait[0] & ~est_wait[1]
              & ~vector_wait[0] & ~vector_wait[1];

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // The schedule leaves every buffer free before its next job arrives
  a_vector_still: assert property (
    @(posedge clk) disable iff (rst || flush)
      shift_vector |-> !(tag_valid[1] && !tag_est[1]) && !post
  ) else $error("start vector written while it moves");

  for (genvar b = 0; b < 2; b++) begin : g_check
    a_write_free: assert property (
      @(posedge clk) disable iff (rst || flush)
        result_valid && result_stream == 1'(b) && write_wait[b]
          |-> granted && bnd_we && port_stream == 1'(b)
    ) else $error("boundary write buffer overrun");

    a_vector_free: assert property (
      @(posedge clk) disable iff (rst || flush)
        post && !post_equal[b] |-> !vector_wait[b]
    ) else $error("start vector read still waiting at the next window");

    a_est_free: assert property (
      @(posedge clk) disable iff (rst || flush)
        post && post_window != 3'd7 && !first |-> !est_wait[b]
    ) else $error("estimate read still waiting at the next window");
  end

endmodule
