// ====================================================================
// cpmd_tx_lane.sv  Extrinsic LLRs of one engine, paired into beats
// ====================================================================

module cpmd_tx_lane
  import cpmd_pkg::*;
(
  input  logic                 gated_clk,
  input  logic                 clear,

  input  logic                 step_valid,
  input  logic                 step_slot,
  input  logic [9:0]           step_symbol,
  input  logic [12:0]          step_app_hi,
  input  logic [12:0]          step_app_lo,
  input  logic [7:0]           step_la_hi,
  input  logic [7:0]           step_la_lo,

  output logic                 beat_valid,
  output logic                 beat_slot,
  output logic [LINK_BITS-1:0] beat_data,
  output logic                 busy
);

  function automatic logic [7:0] scale(input logic [13:0] extrinsic);
    logic [15:0] sum;
    logic [13:0] quarter;
    sum     = {{2{extrinsic[13]}}, extrinsic} + {extrinsic[13], extrinsic, 1'b1} + 16'd1;
    quarter = 14'(sum >> 2);
    if (quarter[13:7] == 7'b0000000 || quarter[13:7] == 7'b1111111)
      scale = quarter[7:0];
    else if (quarter[13])
      scale = 8'h80;
    else
      scale = 8'h7F;
  endfunction

  function automatic logic [7:0] flip(input logic [7:0] llr, input logic r);
    if (!r)
      flip = llr;
    else if (llr == 8'h80)
      flip = 8'h7F;
    else
      flip = ~llr + 8'd1;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: extrinsic
  // ------------------------------------------------------------------

  logic        extrinsic_valid;
  logic        extrinsic_slot;
  logic [9:0]  extrinsic_symbol;
  logic [13:0] extrinsic_hi;
  logic [13:0] extrinsic_lo;

  always_ff @(posedge gated_clk) begin
    if (clear)
      extrinsic_valid <= 1'b0;
    else
      extrinsic_valid <= step_valid;
  end

  always_ff @(posedge gated_clk) begin
    extrinsic_slot   <= step_slot;
    extrinsic_symbol <= step_symbol;
    extrinsic_hi     <= {step_app_hi[12], step_app_hi} - {{6{step_la_hi[7]}}, step_la_hi};
    extrinsic_lo     <= {step_app_lo[12], step_app_lo} - {{6{step_la_lo[7]}}, step_la_lo};
  end

  // ------------------------------------------------------------------
  // Stage 2: 3/4 scaling and randomizer bits
  // ------------------------------------------------------------------

  logic       scaled_valid;
  logic       scaled_slot;
  logic [9:0] scaled_symbol;
  logic [7:0] scaled_hi;
  logic [7:0] scaled_lo;
  logic [1:0] scaled_pn;
  logic [1:0] extrinsic_pn;

  cpmd_pn_table #(
    .GROUP (2)
  ) u_pn (
    .index (extrinsic_symbol),
    .bits  (extrinsic_pn)
  );

  always_ff @(posedge gated_clk) begin
    if (clear)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= extrinsic_valid;
  end

  always_ff @(posedge gated_clk) begin
    scaled_slot   <= extrinsic_slot;
    scaled_symbol <= extrinsic_symbol;
    scaled_hi     <= scale(extrinsic_hi);
    scaled_lo     <= scale(extrinsic_lo);
    scaled_pn     <= extrinsic_pn;
  end

  // ------------------------------------------------------------------
  // Stage 3: de-randomization
  // ------------------------------------------------------------------

  logic       out_valid;
  logic       out_slot;
  logic [9:0] out_symbol;
  logic [7:0] out_hi;
  logic [7:0] out_lo;

  always_ff @(posedge gated_clk) begin
    if (clear)
      out_valid <= 1'b0;
    else
      out_valid <= scaled_valid;
  end

  always_ff @(posedge gated_clk) begin
    out_slot   <= scaled_slot;
    out_symbol <= scaled_symbol;
    out_hi     <= flip(scaled_hi, scaled_pn[0]);
    out_lo     <= flip(scaled_lo, scaled_pn[1]);
  end

  // ------------------------------------------------------------------
  // Pairing
  // ------------------------------------------------------------------

  // A stream sends symbol 2a+1 ahead of 2a, and symbol bit 8 tells the
  // engine's two streams apart, so each stream holds its odd symbol
  // until the even one arrives.
  logic        out_stream;
  logic        out_odd;
  logic [1:0]  held_valid;
  logic [15:0] held_llr [2];

  assign out_stream = out_symbol[8];
  assign out_odd    = out_symbol[0];

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      held_valid <= 2'b00;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      if (out_valid && out_odd) begin
        held_valid[out_stream] <= 1'b1;
      end else if (out_valid) begin
        held_valid[out_stream] <= 1'b0;
        beat_valid             <= held_valid[out_stream];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid && out_odd)
      held_llr[out_stream] <= {out_lo, out_hi};
    if (out_valid && !out_odd) begin
      beat_slot <= out_slot;
      beat_data <= {held_llr[out_stream], out_lo, out_hi, out_symbol[9:1]};
    end
  end

  // ------------------------------------------------------------------
  // Clock request
  // ------------------------------------------------------------------

  // A step in any stage, or a beat not yet taken by the FIFO, needs the
  // next gated edge. A held odd symbol does not, because its partner
  // arrives as a new step.
  assign busy = extrinsic_valid | scaled_valid | out_valid | beat_valid;

endmodule
