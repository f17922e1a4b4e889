// ====================================================================
// cpmd_reestimator.sv  Per-window phase, timing and scale re-estimation
// ====================================================================

module cpmd_reestimator
  import cpmd_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         flush,

  input  logic         pass_start,
  input  logic         pass_dslot,
  input  logic         pass_first,
  input  logic         pass_final,
  input  logic [31:0]  pass_desc,

  input  logic         step_valid  [ENGINES],
  input  logic [9:0]   step_symbol [ENGINES],
  input  logic [3:0]   step_state  [ENGINES],
  input  logic [1:0]   step_sym    [ENGINES],
  input  logic [31:0]  step_d0     [ENGINES],
  input  logic [31:0]  step_d1     [ENGINES],

  output logic [1:0]   busy,

  output logic         bnd_req,
  output logic         bnd_we,
  output logic         bnd_slot,
  output logic [5:0]   bnd_addr,
  output logic [255:0] bnd_wdata,
  input  logic         bnd_gnt,
  input  logic [255:0] bnd_rdata
);

  // ------------------------------------------------------------------
  // Step pipelines, one an engine, on the gated clock
  // ------------------------------------------------------------------

  logic              done_valid  [ENGINES];
  logic [4:0]        done_window [ENGINES];
  logic signed [5:0] done_phase  [ENGINES];
  logic signed [5:0] done_timing [ENGINES];
  logic [7:0]        done_amp    [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    cpmd_reest_step u_step (
      .clk          (gated_clk),
      .rst          (rst),
      .flush        (flush),
      .step_valid   (step_valid[e]),
      .step_symbol  (step_symbol[e]),
      .step_state   (step_state[e]),
      .step_sym     (step_sym[e]),
      .step_d0      (step_d0[e]),
      .step_d1      (step_d1[e]),
      .done_valid   (done_valid[e]),
      .done_window  (done_window[e]),
      .done_phase   (done_phase[e]),
      .done_timing  (done_timing[e]),
      .done_amp     (done_amp[e])
    );
  end

  // ------------------------------------------------------------------
  // Window results
  // ------------------------------------------------------------------

  logic signed [5:0] window_phase  [WINDOWS];
  logic signed [5:0] window_timing [WINDOWS];
  logic [7:0]        window_amp    [WINDOWS];

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (done_valid[e]) begin
        window_phase[done_window[e]]  <= done_phase[e];
        window_timing[done_window[e]] <= done_timing[e];
        window_amp[done_window[e]]    <= done_amp[e];
      end
    end
  end

  // ------------------------------------------------------------------
  // Passes in progress
  // ------------------------------------------------------------------

  // A window result held on the gated clock is counted in a cycle without
  // stall only, because that is the cycle whose gated edge writes it.
  logic [1:0] finishing;
  logic [5:0] finished;
  logic       acc_complete;

  always_comb begin
    finishing = 2'd0;
    for (int e = 0; e < ENGINES; e++) begin
      finishing = finishing + {1'b0, done_valid[e] & ~stall};
    end
  end

  logic       acc_valid;
  logic       acc_slot;
  logic       acc_first;
  logic       acc_final;
  logic [9:0] acc_phase;
  logic [7:0] acc_timing;
  logic       next_valid;
  logic       next_slot;
  logic       next_first;
  logic       next_final;
  logic [9:0] next_phase;
  logic [7:0] next_timing;
  logic       take_next;
  logic       take_new;
  logic       queue_new;

  assign acc_complete = acc_valid & (finished + 6'(finishing) == 6'(WINDOWS));

  // A pass that starts before the previous one has delivered all its steps
  // waits in the second entry.
  assign take_next = acc_complete & next_valid;
  assign take_new  = pass_start & (~acc_valid | (acc_complete & ~next_valid));
  assign queue_new = pass_start & ~take_new;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      acc_valid  <= 1'b0;
      next_valid <= 1'b0;
      finished   <= 6'd0;
    end else begin
      if (acc_complete) begin
        finished <= 6'd0;
      end else if (acc_valid) begin
        finished <= finished + 6'(finishing);
      end

      if (take_new || take_next) begin
        acc_valid <= 1'b1;
      end else if (acc_complete) begin
        acc_valid <= 1'b0;
      end

      if (queue_new) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      acc_slot   <= next_slot;
      acc_first  <= next_first;
      acc_final  <= next_final;
      acc_phase  <= next_phase;
      acc_timing <= next_timing;
    end else if (take_new) begin
      acc_slot   <= pass_dslot;
      acc_first  <= pass_first;
      acc_final  <= pass_final;
      acc_phase  <= pass_desc[14:5];
      acc_timing <= pass_desc[22:15];
    end
    if (queue_new) begin
      next_slot   <= pass_dslot;
      next_first  <= pass_first;
      next_final  <= pass_final;
      next_phase  <= pass_desc[14:5];
      next_timing <= pass_desc[22:15];
    end
  end

  // ------------------------------------------------------------------
  // Estimate update
  // ------------------------------------------------------------------

  logic upd_done;
  logic upd_slot;

  cpmd_reest_update u_update (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .start         (acc_complete & ~acc_final),
    .start_slot    (acc_slot),
    .start_first   (acc_first),
    .start_phase   (acc_phase),
    .start_timing  (acc_timing),
    .window_phase  (window_phase),
    .window_timing (window_timing),
    .window_amp    (window_amp),
    .done          (upd_done),
    .done_slot     (upd_slot),
    .bnd_req       (bnd_req),
    .bnd_we        (bnd_we),
    .bnd_slot      (bnd_slot),
    .bnd_addr      (bnd_addr),
    .bnd_wdata     (bnd_wdata),
    .bnd_gnt       (bnd_gnt),
    .bnd_rdata     (bnd_rdata)
  );

  // ------------------------------------------------------------------
  // Slot busy
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy <= 2'b00;
    end else begin
      if (acc_complete && acc_final) begin
        busy[acc_slot] <= 1'b0;
      end
      if (upd_done) begin
        busy[upd_slot] <= 1'b0;
      end
      if (pass_start) begin
        busy[pass_dslot] <= 1'b1;
      end
    end
  end

endmodule
