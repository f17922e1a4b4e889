// ====================================================================
// cpmd_boundary_store.sv  Boundary memories, arbiter and valid bits
// ====================================================================

module cpmd_boundary_store
  import cpmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [1:0]   clear,

  input  logic         req    [3],
  input  logic         we     [3],
  input  logic         slot   [3],
  input  logic [5:0]   addr   [3],
  input  logic [255:0] wdata  [3],
  output logic         gnt    [3],
  output logic [255:0] rdata  [3],
  output logic         rvalid [3]
);

  // Requesters 0 and 1 are the engines, 2 the re-estimator
  localparam int REQUESTERS = 3;
  localparam int SLOTS      = 2;
  localparam int METRICS    = 35;

  // ------------------------------------------------------------------
  // Arbiter
  // ------------------------------------------------------------------

  // The engines' requests count only while stall is low, so a stalled
  // engine neither gets a grant nor holds off the re-estimator.

  logic eligible [REQUESTERS];

  assign eligible[0] = req[0] & ~stall;
  assign eligible[1] = req[1] & ~stall;
  assign eligible[2] = req[2];

  assign gnt[0] = eligible[0];
  assign gnt[1] = eligible[1] & ~(eligible[0] & (slot[0] == slot[1]));
  assign gnt[2] = eligible[2] & ~(eligible[0] & (slot[0] == slot[2]))
                              & ~(eligible[1] & (slot[1] == slot[2]));

  // ------------------------------------------------------------------
  // Macros, one a decoding slot
  // ------------------------------------------------------------------

  logic         slot_ce    [SLOTS];
  logic         slot_we    [SLOTS];
  logic [5:0]   slot_addr  [SLOTS];
  logic [255:0] slot_wdata [SLOTS];
  logic [255:0] slot_rdata [SLOTS];

  // Granted requester of each slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ce[s]    = 1'b0;
      slot_we[s]    = we[REQUESTERS-1];
      slot_addr[s]  = addr[REQUESTERS-1];
      slot_wdata[s] = wdata[REQUESTERS-1];
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (gnt[i] && slot[i] == 1'(s)) begin
          slot_ce[s]    = 1'b1;
          slot_we[s]    = we[i];
          slot_addr[s]  = addr[i];
          slot_wdata[s] = wdata[i];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    cpmd_mem_wide u_mem (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (slot_ce[s]),
      .we      (slot_we[s]),
      .addr    (slot_addr[s]),
      .wdata   (slot_wdata[s]),
      .rdata   (slot_rdata[s])
    );
  end

  // ------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------

  // Words 0 to 30 and 32 to 34 hold metrics. Bit 31 has no word and
  // stays clear, and every other word reads as valid.

  logic [METRICS-1:0] word_valid [SLOTS];

  function automatic logic is_metric(input logic [5:0] word);
    is_metric = (word < 6'(METRICS)) && (word != 6'd31);
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || clear[s]) begin
        word_valid[s] <= '0;
      end else if (slot_ce[s] && slot_we[s] && is_metric(slot_addr[s])) begin
        word_valid[s][slot_addr[s]] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  // A macro gives its word two cycles after the grant and keeps it
  // only until its next read, which may be another requester's. Each
  // requester therefore takes its word in the cycle it arrives and
  // keeps a copy from then on.

  logic         read_1     [REQUESTERS];
  logic         read_2     [REQUESTERS];
  logic         slot_1     [REQUESTERS];
  logic         slot_2     [REQUESTERS];
  logic         valid_1    [REQUESTERS];
  logic         valid_2    [REQUESTERS];
  logic [255:0] kept_data  [REQUESTERS];
  logic         kept_valid [REQUESTERS];

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_read
    logic read_now;

    assign read_now = gnt[i] & ~we[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_1[i] <= 1'b0;
        read_2[i] <= 1'b0;
      end else begin
        read_1[i] <= read_now;
        read_2[i] <= read_1[i];
      end
    end

    always_ff @(posedge clk) begin
      slot_1[i]  <= slot[i];
      valid_1[i] <= ~is_metric(addr[i]) | word_valid[slot[i]][addr[i]];
      slot_2[i]  <= slot_1[i];
      valid_2[i] <= valid_1[i];
      if (read_2[i]) begin
        kept_data[i]  <= slot_rdata[slot_2[i]];
        kept_valid[i] <= valid_2[i];
      end
    end

    assign rdata[i]  = read_2[i] ? slot_rdata[slot_2[i]] : kept_data[i];
    assign rvalid[i] = read_2[i] ? valid_2[i] : kept_valid[i];
  end

endmodule
