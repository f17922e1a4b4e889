// ====================================================================
// cpmd_read_hold.sv  Memory read data held across a stall
// ====================================================================

module cpmd_read_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // A read issued in the cycle after this one replaces data_in two
  // cycles later, which can fall inside a stall of the reader. The
  // word seen in the first cycle of every gated cycle is therefore
  // kept on the free-running clock and given out until the gate opens.

  logic             open_last;
  logic [WIDTH-1:0] kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_last <= 1'b1;
    end else begin
      open_last <= open;
    end
  end

  always_ff @(posedge clk) begin
    if (open_last) begin
      kept <= data_in;
    end
  end

  assign data_out = open_last ? data_in : kept;

endmodule
