// ====================================================================
// cpmd_sample_store.sv  Six sample macros, writer and engine ports
// ====================================================================

module cpmd_sample_store
  import cpmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         we,
  input  logic [1:0]   we_slot,
  input  logic         we_half,
  input  logic [7:0]   we_addr,
  input  logic [127:0] we_data,

  input  logic         rd_en   [ENGINES],
  input  logic [1:0]   rd_slot [ENGINES],
  input  logic [7:0]   rd_addr [ENGINES],
  output logic [127:0] rd_data [ENGINES]
);

  localparam int SLOTS = 3;

  // ------------------------------------------------------------------
  // Macros, slot by half
  // ------------------------------------------------------------------

  logic         read_take   [ENGINES];
  logic [127:0] macro_rdata [SLOTS][ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_take
    assign read_take[e] = rd_en[e] & ~stall;
  end

  // Half h is read only by engine h. A write to the same macro in the
  // same cycle wins, and that read is lost.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar h = 0; h < ENGINES; h++) begin : g_half
      logic       write_hit;
      logic       read_hit;
      logic [7:0] addr;

      assign write_hit = we & (we_slot == 2'(s)) & (we_half == 1'(h));
      assign read_hit  = read_take[h] & (rd_slot[h] == 2'(s));
      assign addr      = write_hit ? we_addr : rd_addr[h];

      cpmd_mem_sample u_mem (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (write_hit | read_hit),
        .we      (write_hit),
        .addr    (addr),
        .wdata   (we_data),
        .rdata   (macro_rdata[s][h])
      );
    end
  end

  // ------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------

  // The select follows the read by the two cycles of the macro and its
  // wrapper, so each engine keeps the word of its last read whatever
  // slot it names afterwards.
  logic       read_taken [ENGINES];
  logic [1:0] read_slot  [ENGINES];
  logic [1:0] data_slot  [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_select
    always_ff @(posedge clk) begin
      read_taken[e] <= read_take[e];
      if (read_take[e])
        read_slot[e] <= rd_slot[e];
      if (read_taken[e])
        data_slot[e] <= read_slot[e];
    end

    always_comb begin
      case (data_slot[e])
        2'd0:    rd_data[e] = macro_rdata[0][e];
        2'd1:    rd_data[e] = macro_rdata[1][e];
        default: rd_data[e] = macro_rdata[2][e];
      endcase
    end
  end

endmodule
