// ====================================================================
// cpmd_pn_table.sv  Randomizer bits of a group of codeword bits
// ====================================================================

module cpmd_pn_table
  import cpmd_pkg::*;
#(
  parameter int GROUP = 2,
  parameter int INDEX = $clog2(2 * SYMBOLS / GROUP)
) (
  input  logic [INDEX-1:0] index,
  output logic [GROUP-1:0] bits
);

  localparam int CODE_BITS = 2 * SYMBOLS;

  function automatic logic [CODE_BITS-1:0] frame_pn();
    for (int i = 0; i < CODE_BITS; i++) begin
      frame_pn[i] = PN[i % 255];
    end
  endfunction

  localparam logic [CODE_BITS-1:0] FRAME_PN = frame_pn();

  // Bit GROUP * index + j of the codeword lands in bits[j]
  assign bits = FRAME_PN[index * GROUP +: GROUP];

endmodule
