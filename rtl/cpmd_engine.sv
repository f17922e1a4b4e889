// ====================================================================
// cpmd_engine.sv  Forward-backward engine for half a frame
// ====================================================================

module cpmd_engine
  import cpmd_pkg::*;
#(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         gate_enable,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         flush,

  input  logic         pass_start,
  input  logic         pass_dslot,
  input  logic [1:0]   pass_sslot,
  input  logic         pass_first,
  input  logic [31:0]  pass_desc,
  output logic         done,

  output logic         smp_rd_en,
  output logic [1:0]   smp_rd_slot,
  output logic [7:0]   smp_rd_addr,
  input  logic [127:0] smp_rd_data,

  output logic         ap_rd_en,
  output logic         ap_rd_slot,
  output logic [6:0]   ap_rd_addr,
  input  logic [63:0]  ap_rd_data,

  output logic         bnd_req,
  output logic         bnd_we,
  output logic         bnd_slot,
  output logic [5:0]   bnd_addr,
  output logic [255:0] bnd_wdata,
  input  logic         bnd_gnt,
  input  logic [255:0] bnd_rdata,
  input  logic         bnd_rvalid,

  output logic         out_valid,
  output logic         out_slot,
  output logic [9:0]   out_symbol,
  output logic [12:0]  out_app_hi,
  output logic [12:0]  out_app_lo,
  output logic [7:0]   out_la_hi,
  output logic [7:0]   out_la_lo,
  output logic [3:0]   out_state,
  output logic [1:0]   out_sym,
  output logic [31:0]  out_d0,
  output logic [31:0]  out_d1
);

  localparam int STEPS     = SYMBOLS / ENGINES;
  localparam int STREAM_A  = 2 * ENGINE_ID;
  localparam int LAST_STEP = STEPS / 2 - WINDOW;

  // ------------------------------------------------------------------
  // Pass sequencer
  // ------------------------------------------------------------------

  logic        launch;
  logic        begin_pass;
  logic        busy;
  logic        slot_next;
  logic [9:0]  fetch_count;
  logic [9:0]  feed_count;
  logic [9:0]  back_count;
  logic [9:0]  post_count;
  logic        post;
  logic        dslot;
  logic [1:0]  sslot;
  logic        first;
  logic [31:0] desc;
  logic        finish;
  logic        outputs_done;
  logic        port_idle;

  assign finish = outputs_done & port_idle;

  cpmd_engine_sequencer #(
    .ENGINE_ID (ENGINE_ID)
  ) u_sequencer (
    .clk          (gated_clk),
    .rst          (rst),
    .stall        (stall),
    .flush        (flush),
    .pass_start   (pass_start),
    .pass_dslot   (pass_dslot),
    .pass_sslot   (pass_sslot),
    .pass_first   (pass_first),
    .pass_desc    (pass_desc),
    .finish       (finish),
    .launch       (launch),
    .begin_pass   (begin_pass),
    .busy         (busy),
    .slot_next    (slot_next),
    .fetch_count  (fetch_count),
    .feed_count   (feed_count),
    .back_count   (back_count),
    .post_count   (post_count),
    .post         (post),
    .dslot        (dslot),
    .sslot        (sslot),
    .first        (first),
    .desc         (desc),
    .done         (done)
  );

  // Stage flags, each high while its counter is below 512
  logic fetch_on;
  logic feed_on;
  logic back_on;

  assign fetch_on = busy & ~fetch_count[9];
  assign feed_on  = busy & ~feed_count[9];
  assign back_on  = busy & ~back_count[9];

  // ------------------------------------------------------------------
  // Sample reads
  // ------------------------------------------------------------------

  // fetch_count runs two cycles ahead of feed_count. Word 0 of a
  // stream is read for step 0, every later word for the odd step that
  // needs its first sample.

  logic         smp_tag [2];
  logic [127:0] smp_held;

  assign smp_rd_en   = fetch_on & ((fetch_count[8:2] == 7'd0) ? fetch_count[1] : ~fetch_count[1]);
  assign smp_rd_slot = sslot;
  assign smp_rd_addr = {fetch_count[0], fetch_count[8:2]};

  // Landing flags
  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      smp_tag[0] <= 1'b0;
      smp_tag[1] <= 1'b0;
    end else begin
      smp_tag[0] <= smp_rd_en;
      smp_tag[1] <= smp_tag[0];
    end
  end

  cpmd_read_hold #(
    .WIDTH (128)
  ) u_smp_hold (
    .clk       (clk),
    .rst       (rst),
    .open      (gate_enable),
    .data_in   (smp_rd_data),
    .data_out  (smp_held)
  );

  // ------------------------------------------------------------------
  // Front-end feed
  // ------------------------------------------------------------------

  logic         feed_stream;
  logic [7:0]   feed_step;
  logic [127:0] smp_word [2];
  logic [95:0]  word_even;
  logic [31:0]  fe_w0;
  logic [31:0]  fe_w1;
  logic [31:0]  fe_w2;
  logic [25:0]  est_cur [2];
  logic [25:0]  est_now;
  logic [25:0]  est_next [2];

  assign feed_stream = feed_count[0];
  assign feed_step   = feed_count[8:1];
  assign word_even   = smp_tag[1] ? smp_held[95:0] : smp_word[feed_stream][95:0];

  // Step 2m takes word m, step 2m+1 the top of word m and the first
  // sample of word m+1, which arrives in the same cycle.
  always_comb begin
    if (feed_step[0]) begin
      fe_w0 = smp_word[feed_stream][95:64];
      fe_w1 = smp_word[feed_stream][127:96];
      fe_w2 = (feed_step == 8'd255) ? fe_w1 : smp_held[31:0];
    end else begin
      fe_w0 = word_even[31:0];
      fe_w1 = word_even[63:32];
      fe_w2 = word_even[95:64];
    end
  end

  // Last word of each stream
  always_ff @(posedge gated_clk) begin
    if (smp_tag[1]) begin
      smp_word[feed_stream] <= smp_held;
    end
  end

  // Window estimates: phase 9:0, timing 17:10, scale 25:18
  assign est_now = (feed_step[4:0] == 5'd0) ? est_next[feed_stream] : est_cur[feed_stream];

  always_ff @(posedge gated_clk) begin
    if (feed_on) begin
      est_cur[feed_stream] <= est_now;
    end
  end

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  localparam int FE_SIDE = 17;

  logic               fe_valid;
  logic [31:0]        fe_d0;
  logic [31:0]        fe_d1;
  logic [FE_SIDE-1:0] fe_side;
  logic               fe_stream;
  logic [7:0]         fe_step;
  logic [7:0]         fe_scale;

  cpmd_frontend_dp #(
    .SIDE (FE_SIDE)
  ) u_frontend (
    .clk        (gated_clk),
    .rst        (rst | flush),
    .in_valid   (feed_on),
    .in_w0      (fe_w0),
    .in_w1      (fe_w1),
    .in_w2      (fe_w2),
    .in_mu      (est_now[17:10]),
    .in_phi     (est_now[9:0]),
    .in_side    ({feed_stream, feed_step, est_now[25:18]}),
    .out_valid  (fe_valid),
    .out_d0     (fe_d0),
    .out_d1     (fe_d1),
    .out_side   (fe_side)
  );

  assign {fe_stream, fe_step, fe_scale} = fe_side;

  // ------------------------------------------------------------------
  // A-priori reads
  // ------------------------------------------------------------------

  // Word m of stream b (steps 4m to 4m+3) is read at feed count
  // 8m+1+2b and lands just before the branch metric of step 4m. A
  // first pass reads nothing and uses zero.

  logic        ap_tag        [2];
  logic        ap_tag_stream [2];
  logic [63:0] la_word       [2];
  logic [15:0] la_pair;
  logic [7:0]  fe_la_hi;
  logic [7:0]  fe_la_lo;

  assign ap_rd_en   = feed_on & ~first & feed_count[0] & ~feed_count[2];
  assign ap_rd_slot = dslot;
  assign ap_rd_addr = {feed_count[1], feed_count[8:3]};

  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      ap_tag[0] <= 1'b0;
      ap_tag[1] <= 1'b0;
    end else begin
      ap_tag[0] <= ap_rd_en;
      ap_tag[1] <= ap_tag[0];
    end
  end

  // Word of each stream
  always_ff @(posedge gated_clk) begin
    ap_tag_stream[0] <= feed_count[1];
    ap_tag_stream[1] <= ap_tag_stream[0];
    if (ap_tag[1]) begin
      la_word[ap_tag_stream[1]] <= ap_rd_data;
    end
  end

  // Bits 2n and 2n+1 of the step
  assign la_pair  = la_word[fe_stream][16*fe_step[1:0] +: 16];
  assign fe_la_hi = first ? 8'd0 : la_pair[7:0];
  assign fe_la_lo = first ? 8'd0 : la_pair[15:8];

  // ------------------------------------------------------------------
  // Forward branch metrics
  // ------------------------------------------------------------------

  localparam int BMF_SIDE = 98;

  logic                bmf_valid;
  logic [511:0]        bmf_gamma;
  logic [BMF_SIDE-1:0] bmf_side;
  logic                fwd_load;
  logic                fwd_first;
  logic                fwd_k5;
  logic                fwd_stream;
  logic [5:0]          fwd_step;
  logic [7:0]          fwd_scale;
  logic [7:0]          fwd_la_lo;
  logic [7:0]          fwd_la_hi;
  logic [31:0]         fwd_d1;
  logic [31:0]         fwd_d0;

  cpmd_branch_metric #(
    .SIDE (BMF_SIDE)
  ) u_branch_forward (
    .clk        (gated_clk),
    .rst        (rst | flush),
    .in_valid   (fe_valid),
    .in_d0      (fe_d0),
    .in_d1      (fe_d1),
    .in_scale   (fe_scale),
    .in_la_hi   (fe_la_hi),
    .in_la_lo   (fe_la_lo),
    .in_side    ({fe_step == 8'd0, fe_step == 8'd0, desc[4] ^ fe_step[0], fe_stream, fe_step[5:0],
                  fe_scale, fe_la_lo, fe_la_hi, fe_d1, fe_d0}),
    .out_valid  (bmf_valid),
    .out_gamma  (bmf_gamma),
    .out_side   (bmf_side)
  );

  assign {fwd_load, fwd_first, fwd_k5, fwd_stream, fwd_step, fwd_scale,
          fwd_la_lo, fwd_la_hi, fwd_d1, fwd_d0} = bmf_side;

  // ------------------------------------------------------------------
  // Forward recursion
  // ------------------------------------------------------------------

  // alpha[n] is out_next of the stream's previous step, seen in the
  // cycle the step enters, or the start vector at the stream's first
  // step. The load flag, index and start vector come from registers,
  // because they enter the array's loop, and the load flag is kept
  // twice so that each copy drives one 160-bit select.

  logic [159:0] start_vector [2];
  logic         shift_vector;
  logic [159:0] fwd_alpha;
  logic [159:0] acsf_next;

  assign fwd_alpha = fwd_first ? start_vector[0] : acsf_next;

  cpmd_acs_array #(
    .FORWARD (1'b1),
    .SIDE    (1)
  ) u_acs_forward (
    .clk        (gated_clk),
    .rst        (rst | flush),
    .in_valid   (bmf_valid),
    .in_load    (fwd_load),
    .in_init    (start_vector[0]),
    .in_gamma   (bmf_gamma),
    .in_k5      (fwd_k5),
    .in_side    (fwd_stream),
    .out_valid  (),
    .out_cur    (),
    .out_next   (acsf_next),
    .out_side   ()
  );

  // ------------------------------------------------------------------
  // Stack memories
  // ------------------------------------------------------------------

  // Window j goes to stack j mod 2 at address 2i+b (step i of the
  // window, stream b) and is read back from the top in the next period.
  // The top word of each stream is written in the cycle its backward
  // pass would read it, so it is kept aside as it is written and the
  // reads start with the second word.

  logic [255:0] stack_wdata;
  logic [255:0] stack_rdata [2];
  logic [247:0] top_word    [2];
  logic         back_stream;
  logic [7:0]   back_step;
  logic         back_top;
  logic         back_tag        [3];
  logic         back_tag_top    [2];
  logic         back_tag_stream [3];
  logic [7:0]   back_tag_step   [3];
  logic [247:0] stack_word;
  logic [247:0] stack_held;
  logic [247:0] stack_next;

  assign stack_wdata = {8'd0, fwd_scale, fwd_la_lo, fwd_la_hi, fwd_d1, fwd_d0, fwd_alpha};
  assign back_stream = back_count[0];
  assign back_step   = {back_count[8:6], ~back_count[5:1]};
  assign back_top    = (back_count[5:1] == 5'd0);

  always_ff @(posedge gated_clk) begin
    if (bmf_valid && fwd_step[4:0] == 5'd31) begin
      top_word[fwd_stream] <= stack_wdata[247:0];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_stack
    logic       write_hit;
    logic       read_hit;
    logic [5:0] addr;

    assign write_hit = bmf_valid & (fwd_step[5] == 1'(m));
    assign read_hit  = back_on & ~back_top & (back_step[5] == 1'(m));
    assign addr      = write_hit ? {fwd_step[4:0], fwd_stream} : {back_step[4:0], back_stream};

    cpmd_mem_wide u_stack (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      ((write_hit | read_hit) & ~stall),
      .we      (write_hit),
      .addr    (addr),
      .wdata   (stack_wdata),
      .rdata   (stack_rdata[m])
    );

    a_stack_port: assert property (
      @(posedge clk) disable iff (rst) write_hit |-> !read_hit
    ) else $error("stack written and read in one cycle");
  end

  // Read tags
  always_ff @(posedge gated_clk) begin
    if (rst || flush) begin
      back_tag[0] <= 1'b0;
      back_tag[1] <= 1'b0;
      back_tag[2] <= 1'b0;
    end else begin
      back_tag[0] <= back_on;
      back_tag[1] <= back_tag[0];
      back_tag[2] <= back_tag[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    back_tag_top[0]    <= back_top;
    back_tag_top[1]    <= back_tag_top[0];
    back_tag_stream[0] <= back_stream;
    back_tag_step[0]   <= back_step;
    back_tag_stream[1] <= back_tag_stream[0];
    back_tag_step[1]   <= back_tag_step[0];
    back_tag_stream[2] <= back_tag_stream[1];
    back_tag_step[2]   <= back_tag_step[1];
  end

  // Stack select and hold
  assign stack_word = back_tag_step[1][5] ? stack_rdata[1][247:0] : stack_rdata[0][247:0];

  cpmd_read_hold #(
    .WIDTH (248)
  ) u_stack_hold (
    .clk       (clk),
    .rst       (rst),
    .open      (gate_enable),
    .data_in   (stack_word),
    .data_out  (stack_held)
  );

  // The word is registered once more, so that the branch metric unit,
  // whose first stage holds a multiply, starts from flops and not from
  // the wide selects of the stack and the hold.
  always_ff @(posedge gated_clk) begin
    stack_next <= back_tag_top[1] ? top_word[back_tag_stream[1]] : stack_held;
  end

  // ------------------------------------------------------------------
  // Backward branch metrics
  // ------------------------------------------------------------------

  localparam int BMB_SIDE = 252;

  logic                bmb_valid;
  logic [511:0]        bmb_gamma;
  logic [BMB_SIDE-1:0] bmb_side;
  logic                bwd_load;
  logic                bwd_start;
  logic                bwd_k5;
  logic                bwd_stream;
  logic [7:0]          bwd_step;
  logic [7:0]          bwd_la_lo;
  logic [7:0]          bwd_la_hi;
  logic [31:0]         bwd_d1;
  logic [31:0]         bwd_d0;
  logic [159:0]        bwd_alpha;

  cpmd_branch_metric #(
    .SIDE (BMB_SIDE)
  ) u_branch_backward (
    .clk        (gated_clk),
    .rst        (rst | flush),
    .in_valid   (back_tag[2]),
    .in_d0      (stack_next[191:160]),
    .in_d1      (stack_next[223:192]),
    .in_scale   (stack_next[247:240]),
    .in_la_hi   (stack_next[231:224]),
    .in_la_lo   (stack_next[239:232]),
    .in_side    ({back_tag_step[2][4:0] == 5'd31, back_tag_step[2][4:0] == 5'd31,
                  desc[4] ^ back_tag_step[2][0], back_tag_stream[2], back_tag_step[2],
                  stack_next[239:0]}),
    .out_valid  (bmb_valid),
    .out_gamma  (bmb_gamma),
    .out_side   (bmb_side)
  );

  assign {bwd_load, bwd_start, bwd_k5, bwd_stream, bwd_step,
          bwd_la_lo, bwd_la_hi, bwd_d1, bwd_d0, bwd_alpha} = bmb_side;

  // ------------------------------------------------------------------
  // Backward recursion and reduction
  // ------------------------------------------------------------------

  // beta[n+1] is out_next of the stream's previous step, or the
  // window's start vector at its last symbol.

  // Stream A loads one cycle before stream B in both arrays, and its
  // load moves B's start vector to the front of the queue.
  assign shift_vector = (bmf_valid & fwd_load & ~fwd_stream) | (bmb_valid & bwd_load & ~bwd_stream);

  localparam int RED_SIDE = 89;

  logic [159:0]        bwd_beta;
  logic                acsb_valid;
  logic [159:0]        acsb_next;
  logic [4:0]          acsb_side;
  logic                red_valid;
  logic [12:0]         red_app_hi;
  logic [12:0]         red_app_lo;
  logic [3:0]          red_state;
  logic [1:0]          red_sym;
  logic [RED_SIDE-1:0] red_side;
  logic                red_stream;
  logic [7:0]          red_step;

  assign bwd_beta = bwd_start ? start_vector[0] : acsb_next;

  cpmd_acs_array #(
    .FORWARD (1'b0),
    .SIDE    (5)
  ) u_acs_backward (
    .clk        (gated_clk),
    .rst        (rst | flush),
    .in_valid   (bmb_valid),
    .in_load    (bwd_load),
    .in_init    (start_vector[0]),
    .in_gamma   (bmb_gamma),
    .in_k5      (bwd_k5),
    .in_side    ({bwd_stream, bwd_step[7:5], bwd_step[4:0] == 5'd0}),
    .out_valid  (acsb_valid),
    .out_cur    (),
    .out_next   (acsb_next),
    .out_side   (acsb_side)
  );

  cpmd_reduction #(
    .SIDE (RED_SIDE)
  ) u_reduction (
    .clk         (gated_clk),
    .rst         (rst | flush),
    .in_valid    (bmb_valid),
    .in_alpha    (bwd_alpha),
    .in_gamma    (bmb_gamma),
    .in_beta     (bwd_beta),
    .in_k5       (bwd_k5),
    .in_side     ({bwd_stream, bwd_step, bwd_la_lo, bwd_la_hi, bwd_d1, bwd_d0}),
    .out_valid   (red_valid),
    .out_app_hi  (red_app_hi),
    .out_app_lo  (red_app_lo),
    .out_state   (red_state),
    .out_sym     (red_sym),
    .out_side    (red_side)
  );

  // ------------------------------------------------------------------
  // Boundary metrics
  // ------------------------------------------------------------------

  // Window w ends with beta[32w] and writes word w-1 (w > 0). Stream
  // q = 2e+b ends with alpha[256(q+1)] and writes word 32+q (q < 3).
  // The forward array is idle in the last period and keeps each
  // stream's metric, so the stream ends are normalized at the post time
  // of that period, after the window ends, and no stream ever has two
  // writes waiting.

  logic         fwd_end;
  logic         bwd_end;
  logic [5:0]   fwd_word;
  logic [5:0]   bwd_window;
  logic         norm_stream;
  logic [5:0]   norm_addr;
  logic         result_valid;
  logic [159:0] result_metric;
  logic [6:0]   result_side;

  assign fwd_word   = BND_ALPHA_BASE + 6'(STREAM_A) + {5'd0, post_count[0]};
  assign bwd_window = 6'(16 * ENGINE_ID) + {2'd0, acsb_side[4], acsb_side[3:1]};
  assign fwd_end    = busy & (post_count[9:1] == 9'(STEPS / 2)) & (fwd_word != BND_ALPHA_BASE + 6'd3);
  assign bwd_end    = acsb_valid & acsb_side[0] & (bwd_window != 6'd0);

  always_comb begin
    if (fwd_end) begin
      norm_stream = post_count[0];
      norm_addr   = fwd_word;
    end else begin
      norm_stream = acsb_side[4];
      norm_addr   = bwd_window - 6'd1;
    end
  end

  cpmd_metric_norm #(
    .SIDE (7)
  ) u_norm (
    .clk         (gated_clk),
    .rst         (rst | flush),
    .in_valid    (fwd_end | bwd_end),
    .in_metric   (fwd_end ? acsf_next : acsb_next),
    .in_side     ({norm_stream, norm_addr}),
    .out_valid   (result_valid),
    .out_metric  (result_metric),
    .out_side    (result_side)
  );

  a_norm_once: assert property (
    @(posedge gated_clk) disable iff (rst || flush) fwd_end |-> !bwd_end
  ) else $error("forward and backward boundary metrics in one cycle");

  cpmd_engine_port #(
    .ENGINE_ID (ENGINE_ID)
  ) u_port (
    .clk            (gated_clk),
    .rst            (rst),
    .stall          (stall),
    .flush          (flush),
    .begin_pass     (begin_pass),
    .first          (first),
    .dslot          (dslot),
    .desc_state     (desc[3:0]),
    .desc_fields    (desc[30:5]),
    .slot_next      (slot_next),
    .post           (post),
    .post_window    (post_count[8:6]),
    .result_valid   (result_valid),
    .result_stream  (result_side[6]),
    .result_addr    (result_side[5:0]),
    .result_metric  (result_metric),
    .bnd_req        (bnd_req),
    .bnd_we         (bnd_we),
    .bnd_slot       (bnd_slot),
    .bnd_addr       (bnd_addr),
    .bnd_wdata      (bnd_wdata),
    .bnd_gnt        (bnd_gnt),
    .bnd_rdata      (bnd_rdata),
    .bnd_rvalid     (bnd_rvalid),
    .est_next       (est_next),
    .shift_vector   (shift_vector),
    .start_vector   (start_vector),
    .idle           (port_idle)
  );

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign {red_stream, red_step, out_la_lo, out_la_hi, out_d1, out_d0} = red_side;

  // A frozen step is taken once, in the cycle the stall ends

  assign out_valid  = red_valid & ~stall & ~flush;
  assign out_slot   = dslot;
  assign out_symbol = {1'(ENGINE_ID), red_stream, red_step};
  assign out_app_hi = red_app_hi;
  assign out_app_lo = red_app_lo;
  assign out_state  = red_state;
  assign out_sym    = red_sym;

  // The last step is window 7 of stream B at its first symbol
  always_ff @(posedge gated_clk) begin
    if (rst || flush || launch) begin
      outputs_done <= 1'b0;
    end else if (red_valid && red_stream && red_step == 8'(LAST_STEP)) begin
      outputs_done <= 1'b1;
    end
  end

endmodule
