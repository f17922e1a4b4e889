// ====================================================================
// fakeram_256x128.v  Simulation model of the fakeram_256x128 macro
// ====================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer word;

  // A write replaces the word and returns the old one on rd_out, as the
  // kit model does. An unknown request spoils the whole array, because
  // the word it reaches is not known.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out       <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
