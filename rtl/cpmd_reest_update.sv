// ====================================================================
// cpmd_reest_update.sv  Smoothing and estimate words after a pass
// ====================================================================

module cpmd_reest_update
  import cpmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,

  input  logic                       start,
  input  logic                       start_slot,
  input  logic                       start_first,
  input  logic [9:0]                 start_phase,
  input  logic [7:0]                 start_timing,
  input  logic signed [5:0]          window_phase  [WINDOWS],
  input  logic signed [5:0]          window_timing [WINDOWS],
  input  logic [7:0]                 window_amp    [WINDOWS],
  output logic                       done,
  output logic                       done_slot,

  output logic                       bnd_req,
  output logic                       bnd_we,
  output logic                       bnd_slot,
  output logic [5:0]                 bnd_addr,
  output logic [255:0]               bnd_wdata,
  input  logic                       bnd_gnt,
  input  logic [255:0]               bnd_rdata
);

  localparam int PER_WORD = 8;
  localparam int FIELD    = 26;

  typedef enum logic [2:0] {
    UPD_IDLE,
    UPD_GATHER,
    UPD_SUM,
    UPD_SCALE,
    UPD_READ,
    UPD_WAIT,
    UPD_MERGE,
    UPD_WRITE
  } upd_state_t;

  upd_state_t state;
  logic [1:0] word;
  logic       first;
  logic [9:0] first_phase;
  logic [7:0] first_timing;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state   <= UPD_IDLE;
      bnd_req <= 1'b0;
      bnd_we  <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        UPD_IDLE: begin
          if (start) begin
            state <= UPD_GATHER;
          end
        end
        UPD_GATHER: begin
          state <= UPD_SUM;
        end
        UPD_SUM: begin
          state <= UPD_SCALE;
        end
        UPD_SCALE: begin
          if (first) begin
            state <= UPD_MERGE;
          end else begin
            state   <= UPD_READ;
            bnd_req <= 1'b1;
            bnd_we  <= 1'b0;
          end
        end
        UPD_READ: begin
          if (bnd_gnt) begin
            state   <= UPD_WAIT;
            bnd_req <= 1'b0;
          end
        end
        UPD_WAIT: begin
          state <= UPD_MERGE;
        end
        UPD_MERGE: begin
          state   <= UPD_WRITE;
          bnd_req <= 1'b1;
          bnd_we  <= 1'b1;
        end
        default: begin
          if (bnd_gnt) begin
            bnd_req <= 1'b0;
            bnd_we  <= 1'b0;
            if (word == 2'd3) begin
              state <= UPD_IDLE;
              done  <= 1'b1;
            end else begin
              state <= UPD_GATHER;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPD_IDLE) begin
      word         <= 2'd0;
      bnd_slot     <= start_slot;
      first        <= start_first;
      first_phase  <= start_phase;
      first_timing <= start_timing;
    end else if (state == UPD_WRITE && bnd_gnt) begin
      word <= word + 2'd1;
    end
  end

  assign done_slot = bnd_slot;
  assign bnd_addr  = BND_EST_BASE + 6'(word);

  // ------------------------------------------------------------------
  // Windows of the word and their neighbours
  // ------------------------------------------------------------------

  // Entry k holds window 8 word + k - 1, the ends repeating windows 0
  // and 31. The window arrays are selected and registered in a cycle of
  // their own, because the select by word spreads over all 32 windows
  // and leaves no time for the sums behind it.

  localparam int GATHERED = PER_WORD + 2;

  function automatic logic [4:0] near_window(input logic [1:0] word_index, input int k);
    if (k == 0 && word_index == 2'd0) begin
      near_window = 5'd0;
    end else if (k == GATHERED - 1 && word_index == 2'd3) begin
      near_window = 5'd31;
    end else begin
      near_window = {word_index, 3'd0} + 5'(k) - 5'd1;
    end
  endfunction

  logic signed [5:0] near_phase  [GATHERED];
  logic signed [5:0] near_timing [GATHERED];
  logic [7:0]        near_amp    [GATHERED];

  always_ff @(posedge clk) begin
    if (state == UPD_GATHER) begin
      for (int k = 0; k < GATHERED; k++) begin
        near_phase[k]  <= window_phase[near_window(word, k)];
        near_timing[k] <= window_timing[near_window(word, k)];
        near_amp[k]    <= window_amp[near_window(word, k)];
      end
    end
  end

  // ------------------------------------------------------------------
  // Neighbour sums of the word's windows
  // ------------------------------------------------------------------

  logic signed [5:0]              phase_step  [PER_WORD];
  logic signed [5:0]              timing_step [PER_WORD];
  logic [7:0]                     amp         [PER_WORD];
  logic [7:0]                     scale       [PER_WORD];
  logic signed [5:0]              phase_next  [PER_WORD];
  logic signed [5:0]              timing_next [PER_WORD];
  logic [7:0]                     amp_next    [PER_WORD];
  logic [7:0]                     scale_next  [PER_WORD];
  logic [PER_WORD-1:0][FIELD-1:0] merged_next;
  logic [PER_WORD-1:0][FIELD-1:0] merged;

  for (genvar j = 0; j < PER_WORD; j++) begin : g_window
    logic signed [7:0] phase_sum;
    logic signed [7:0] timing_sum;
    logic [9:0]        amp_sum;
    logic [8:0]        scale_sum;

    assign phase_sum  = 8'(near_phase[j]) + (8'(near_phase[j+1]) <<< 1)
                      + 8'(near_phase[j+2]) + 8'sd2;
    assign timing_sum = 8'(near_timing[j]) + (8'(near_timing[j+1]) <<< 1)
                      + 8'(near_timing[j+2]) + 8'sd2;
    assign amp_sum    = 10'(near_amp[j]) + (10'(near_amp[j+1]) << 1)
                      + 10'(near_amp[j+2]) + 10'd2;

    assign phase_next[j]  = phase_sum[7:2];
    assign timing_next[j] = timing_sum[7:2];
    assign amp_next[j]    = amp_sum[9:2];

    // Scale 25% above the measured level
    assign scale_sum     = 9'(amp[j]) + 9'(amp[j][7:2]) + 9'd1;
    assign scale_next[j] = scale_sum[8] ? 8'd255 : scale_sum[7:0];

    // New phase and timing from the old word
    logic [9:0]        old_phase;
    logic [7:0]        old_timing;
    logic [9:0]        new_phase;
    logic signed [9:0] timing_sum_new;
    logic [7:0]        new_timing;

    assign old_phase  = first ? first_phase  : bnd_rdata[FIELD*j +: 10];
    assign old_timing = first ? first_timing : bnd_rdata[FIELD*j + 10 +: 8];

    assign new_phase      = old_phase + 10'(phase_step[j]);
    assign timing_sum_new = signed'({2'b00, old_timing}) + 10'(timing_step[j]);

    always_comb begin
      if (timing_sum_new < 10'sd0) begin
        new_timing = 8'd0;
      end else if (timing_sum_new > 10'sd255) begin
        new_timing = 8'd255;
      end else begin
        new_timing = timing_sum_new[7:0];
      end
    end

    assign merged_next[j] = {scale[j], new_timing, new_phase};
  end

  always_ff @(posedge clk) begin
    if (state == UPD_SUM) begin
      phase_step  <= phase_next;
      timing_step <= timing_next;
      amp         <= amp_next;
    end
    if (state == UPD_SCALE) begin
      scale <= scale_next;
    end
    if (state == UPD_MERGE) begin
      merged <= merged_next;
    end
  end

  assign bnd_wdata = {{(256 - FIELD*PER_WORD){1'b0}}, merged};

endmodule
