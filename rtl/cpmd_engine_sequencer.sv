// ====================================================================
// cpmd_engine_sequencer.sv  Pass settings, start offset and stage counters
// ====================================================================

module cpmd_engine_sequencer
  import cpmd_pkg::*;
#(
  parameter int ENGINE_ID = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        flush,

  input  logic        pass_start,
  input  logic        pass_dslot,
  input  logic [1:0]  pass_sslot,
  input  logic        pass_first,
  input  logic [31:0] pass_desc,
  input  logic        finish,

  output logic        launch,
  output logic        begin_pass,
  output logic        busy,
  output logic        slot_next,
  output logic [9:0]  fetch_count,
  output logic [9:0]  feed_count,
  output logic [9:0]  back_count,
  output logic [9:0]  post_count,
  output logic        post,
  output logic        dslot,
  output logic [1:0]  sslot,
  output logic        first,
  output logic [31:0] desc,
  output logic        done
);

  // ------------------------------------------------------------------
  // Schedule, in gated cycles from the start of the pass
  // ------------------------------------------------------------------

  // The boundary reads of the first windows need the five cycles ahead
  // of the first sample read. Step i of stream b enters the front end
  // in cycle FEED_START + 2i + b and the forward array in cycle
  // FORWARD_START + 2i + b. The backward pass of a window starts as
  // the forward array writes its last word, and the boundary reads
  // for the next windows are made 16 cycles into every period.

  localparam int DELAY         = 2 * ENGINE_ID;
  localparam int FETCH_START   = 5;
  localparam int FEED_START    = FETCH_START + 2;
  localparam int FORWARD_START = FEED_START + LAT_FRONTEND + LAT_BRANCH;
  localparam int BACK_START    = FORWARD_START + 2 * WINDOW - 2;
  localparam int POST_START    = FORWARD_START + 16;

  // ------------------------------------------------------------------
  // Pass settings
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pass_start) begin
      dslot <= pass_dslot;
      sslot <= pass_sslot;
      first <= pass_first;
      desc  <= pass_desc;
    end
  end

  // ------------------------------------------------------------------
  // Start offset
  // ------------------------------------------------------------------

  // Engine e starts 2e gated cycles after pass_start, so that the
  // engines' outputs interleave and their boundary requests fall in
  // different cycles.

  if (DELAY == 0) begin : g_direct
    assign launch = pass_start & ~flush;
  end else begin : g_delayed
    logic [DELAY-1:0] start_line;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        start_line <= '0;
      end else begin
        start_line <= (start_line << 1) | DELAY'(pass_start);
      end
    end

    assign launch = start_line[DELAY-1];
  end

  // ------------------------------------------------------------------
  // Pass and stage counters
  // ------------------------------------------------------------------

  // Each stage counter reaches 0 at the stage's first cycle. Below it
  // the counter has wrapped, so bit 9 is set until the stage starts
  // and again once it has run 512 cycles. post marks the first cycle
  // of each of the first eight periods of post_count, and is
  // registered because it fans out to every waiting job.

  logic parity;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy        <= 1'b0;
      begin_pass  <= 1'b0;
      parity      <= 1'b0;
      fetch_count <= '1;
      feed_count  <= '1;
      back_count  <= '1;
      post_count  <= '1;
      post        <= 1'b0;
    end else if (launch) begin
      busy        <= 1'b1;
      begin_pass  <= 1'b1;
      parity      <= 1'b0;
      fetch_count <= 10'(-(FETCH_START - 2));
      feed_count  <= 10'(-FEED_START);
      back_count  <= 10'(-BACK_START);
      post_count  <= 10'(-POST_START);
      post        <= 1'b0;
    end else begin
      begin_pass <= 1'b0;
      post       <= busy & ((post_count == 10'h3FF) | (post_count[9:6] < 4'd7)) & (post_count[5:0] == 6'd63);
      if (busy) begin
        busy        <= ~finish;
        parity      <= ~parity;
        fetch_count <= fetch_count + 10'd1;
        feed_count  <= feed_count + 10'd1;
        back_count  <= back_count + 10'd1;
        post_count  <= post_count + 10'd1;
      end
    end
  end

  // Boundary requests of engine e start in cycles of parity e, so the
  // two engines, two cycles apart, never meet at the arbiter.
  assign slot_next = busy & (parity != 1'(ENGINE_ID));

  assign done = busy & finish & ~stall & ~flush;

endmodule
