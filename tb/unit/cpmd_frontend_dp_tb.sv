// ====================================================================
// cpmd_frontend_dp_tb.sv  Unit testbench of the front-end datapath
// ====================================================================

module cpmd_frontend_dp_tb;

  import cpmd_pkg::*;

  localparam int SIDE    = 5;
  localparam int VECTORS = 4000;
  localparam int DEPTH   = 8;

  logic            clk = 1'b0;
  logic            rst;
  logic            in_valid;
  logic [31:0]     in_w0;
  logic [31:0]     in_w1;
  logic [31:0]     in_w2;
  logic [7:0]      in_mu;
  logic [9:0]      in_phi;
  logic [SIDE-1:0] in_side;
  logic            out_valid;
  logic [31:0]     out_d0;
  logic [31:0]     out_d1;
  logic [SIDE-1:0] out_side;

  always #5 clk = ~clk;

  cpmd_frontend_dp #(
    .SIDE (SIDE)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_w0     (in_w0),
    .in_w1     (in_w1),
    .in_w2     (in_w2),
    .in_mu     (in_mu),
    .in_phi    (in_phi),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_d0    (out_d0),
    .out_d1    (out_d1),
    .out_side  (out_side)
  );

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  function automatic int rnd(int x, int k);
    return (x + (1 <<< (k - 1))) >>> k;
  endfunction

  function automatic int sat8(int x);
    return (x > 127) ? 127 : (x < -128) ? -128 : x;
  endfunction

  function automatic int round_real(real x);
    return (x >= 0.0) ? $rtoi(x + 0.5) : -$rtoi(0.5 - x);
  endfunction

  function automatic int component(logic [31:0] word, int c);
    return int'($signed(word[8*c +: 8]));
  endfunction

  int cos_table [64];
  int sin_table [64];
  int saturated;

  function automatic logic [31:0] derotate(logic [31:0] a, logic [31:0] b, int mu, int p);
    int v [4];
    logic [31:0] word;
    for (int c = 0; c < 4; c++) begin
      v[c] = component(a, c) + rnd(mu * (component(b, c) - component(a, c)), 8);
    end
    for (int pair = 0; pair < 2; pair++) begin
      int x;
      int y;
      int xr;
      int yr;
      x  = v[2*pair];
      y  = v[2*pair+1];
      xr = rnd(x * cos_table[p] + y * sin_table[p], 7);
      yr = rnd(y * cos_table[p] - x * sin_table[p], 7);
      if (sat8(xr) != xr || sat8(yr) != yr) begin
        saturated++;
      end
      word[16*pair +: 8]     = 8'(sat8(xr));
      word[16*pair + 8 +: 8] = 8'(sat8(yr));
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic logic [7:0] pick_component();
    case ($urandom_range(7))
      0:       return 8'h7F;
      1:       return 8'h80;
      2:       return 8'h81;
      3:       return 8'(int'($urandom_range(8)) - 4);
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] pick_word();
    logic [31:0] word;
    for (int c = 0; c < 4; c++) begin
      word[8*c +: 8] = pick_component();
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Run and check
  // ------------------------------------------------------------------

  logic            expect_valid [DEPTH];
  logic [31:0]     expect_d0    [DEPTH];
  logic [31:0]     expect_d1    [DEPTH];
  logic [SIDE-1:0] expect_side  [DEPTH];
  int              errors;
  int              checked;

  initial begin
    int seed;
    int mu;
    int p;
    int slot;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < 64; i++) begin
      cos_table[i] = round_real(127.0 * $cos(2.0 * 3.14159265358979 * i / 64.0));
      sin_table[i] = round_real(127.0 * $sin(2.0 * 3.14159265358979 * i / 64.0));
      if (cos_table[i] != int'(cos64(6'(i))) || sin_table[i] != int'(sin64(6'(i)))) begin
        $error("table mismatch at p=%0d", i);
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      expect_valid[i] = 1'b0;
    end
    errors    = 0;
    checked   = 0;
    saturated = 0;
    rst       = 1'b1;
    in_valid  = 1'b0;
    in_w0     = '0;
    in_w1     = '0;
    in_w2     = '0;
    in_mu     = '0;
    in_phi    = '0;
    in_side   = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; checked < VECTORS; cycle++) begin
      @(negedge clk);

      slot = cycle % DEPTH;
      if (out_valid !== expect_valid[slot]) begin
        $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[slot]);
        errors++;
      end else if (out_valid) begin
        checked++;
        if (out_d0 !== expect_d0[slot] || out_d1 !== expect_d1[slot] || out_side !== expect_side[slot]) begin
          $error("cycle %0d: d0 %h d1 %h side %h, expected %h %h %h", cycle,
                 out_d0, out_d1, out_side, expect_d0[slot], expect_d1[slot], expect_side[slot]);
          errors++;
        end
      end

      // Reset once in the middle, which drops every step in flight
      rst = (cycle >= 2000 && cycle < 2003);
      if (cycle == 2000) begin
        for (int i = 0; i < DEPTH; i++) begin
          expect_valid[i] = 1'b0;
        end
      end

      in_valid = ($urandom_range(9) < 8);
      in_w0    = pick_word();
      in_w1    = pick_word();
      in_w2    = ($urandom_range(7) == 0) ? in_w1 : pick_word();
      case ($urandom_range(5))
        0:       in_mu = 8'd0;
        1:       in_mu = 8'd255;
        default: in_mu = 8'($urandom);
      endcase
      in_phi  = ($urandom_range(7) == 0) ? 10'(1016 + $urandom_range(7)) : 10'($urandom);
      in_side = SIDE'($urandom);

      slot = (cycle + LAT_FRONTEND) % DEPTH;
      expect_valid[slot] = in_valid && !rst;
      mu = int'(in_mu);
      p  = ((int'(in_phi) + 8) >>> 4) % 64;
      expect_d0[slot]   = derotate(in_w0, in_w1, mu, p);
      expect_d1[slot]   = derotate(in_w1, in_w2, mu, p);
      expect_side[slot] = in_side;
    end

    $display("frontend: %0d symbols, %0d saturated pairs", checked, saturated);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
