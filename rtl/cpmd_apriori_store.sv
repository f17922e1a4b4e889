// ====================================================================
// cpmd_apriori_store.sv  A-priori memories, slot by half
// ====================================================================

module cpmd_apriori_store
  import cpmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        we,
  input  logic        we_slot,
  input  logic        we_half,
  input  logic [6:0]  we_addr,
  input  logic [63:0] we_data,

  input  logic        rd_en   [ENGINES],
  input  logic        rd_slot [ENGINES],
  input  logic [6:0]  rd_addr [ENGINES],
  output logic [63:0] rd_data [ENGINES]
);

  localparam int SLOTS = 2;

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  // Half h is read by engine h only. The return link writes only a
  // slot that waits for its answer, so a write and a read never meet
  // on one macro. Should they, the write is kept.

  logic        read_take   [ENGINES];
  logic [63:0] macro_rdata [SLOTS][ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_take
    assign read_take[e] = rd_en[e] & ~stall;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < ENGINES; h++) begin : g_half
      logic       write_hit;
      logic       read_hit;
      logic [6:0] addr;

      assign write_hit = we & (we_slot == 1'(s)) & (we_half == 1'(h));
      assign read_hit  = read_take[h] & (rd_slot[h] == 1'(s));
      assign addr      = write_hit ? we_addr : rd_addr[h];

      cpmd_mem_apriori u_mem (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (write_hit | read_hit),
        .we      (write_hit),
        .addr    (addr),
        .wdata   (we_data),
        .rdata   (macro_rdata[s][h])
      );

      // The store has no reset, so inputs still unknown before the
      // core reset count as no request.
      a_no_meet: assert property (
        @(posedge clk) !(write_hit === 1'b1 && read_hit === 1'b1)
      ) else $error("a-priori memory written and read in one cycle");
    end
  end

  // ------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------

  // The select changes when the read's word arrives, two cycles after
  // the read, so rd_data keeps the last word read whatever slot the
  // engine names in between.

  logic read_1 [ENGINES];
  logic slot_1 [ENGINES];
  logic slot_2 [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_select
    always_ff @(posedge clk) begin
      read_1[e] <= read_take[e];
      slot_1[e] <= rd_slot[e];
      if (read_1[e]) begin
        slot_2[e] <= slot_1[e];
      end
    end

    assign rd_data[e] = slot_2[e] ? macro_rdata[1][e] : macro_rdata[0][e];
  end

endmodule
