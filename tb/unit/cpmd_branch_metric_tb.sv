// ====================================================================
// cpmd_branch_metric_tb.sv  Unit testbench of the branch metrics
// ====================================================================

module cpmd_branch_metric_tb;

  import cpmd_pkg::*;

  localparam int SIDE    = 3;
  localparam int VECTORS = 4000;
  localparam int DEPTH   = 4;

  logic            clk = 1'b0;
  logic            rst;
  logic            in_valid;
  logic [31:0]     in_d0;
  logic [31:0]     in_d1;
  logic [7:0]      in_scale;
  logic [7:0]      in_la_hi;
  logic [7:0]      in_la_lo;
  logic [SIDE-1:0] in_side;
  logic            out_valid;
  logic [511:0]    out_gamma;
  logic [SIDE-1:0] out_side;

  always #5 clk = ~clk;

  cpmd_branch_metric #(
    .SIDE (SIDE)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_d0     (in_d0),
    .in_d1     (in_d1),
    .in_scale  (in_scale),
    .in_la_hi  (in_la_hi),
    .in_la_lo  (in_la_lo),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_gamma (out_gamma),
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

  int cs_table [16];
  int sn_table [16];
  int scale_saturated;
  int gamma_low;
  int gamma_high;

  function automatic logic [511:0] branch_metrics(logic [31:0] d0, logic [31:0] d1,
                                                  int g, int la_hi, int la_lo);
    int z [4];
    int scaled [4];
    logic [511:0] gamma;
    for (int c = 0; c < 4; c++) begin
      z[c]      = component(d0, c) + component(d1, c);
      scaled[c] = sat8(rnd(g * z[c], 8));
      if (scaled[c] != rnd(g * z[c], 8)) begin
        scale_saturated++;
      end
    end
    for (int u = 0; u < 4; u++) begin
      int yi;
      int yq;
      int t;
      yi = scaled[0] + (2*u - 3) * scaled[2];
      yq = scaled[1] + (2*u - 3) * scaled[3];
      t  = (u[1] ? la_hi : 0) + (u[0] ? la_lo : 0);
      for (int s = 0; s < 16; s++) begin
        int p;
        int value;
        p     = rnd(yi * cs_table[s] + yq * sn_table[s], 6);
        value = 128 + p + t;
        if (value < 0) begin
          gamma_low++;
          value = 0;
        end else if (value > 255) begin
          gamma_high++;
          value = 255;
        end
        gamma[8*(4*s+u) +: 8] = 8'(value);
      end
    end
    return gamma;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic logic [7:0] pick_byte();
    case ($urandom_range(7))
      0:       return 8'h7F;
      1:       return 8'h80;
      2:       return 8'(int'($urandom_range(16)) - 8);
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] pick_word(int mode);
    logic [31:0] word;
    for (int c = 0; c < 4; c++) begin
      word[8*c +: 8] = (mode == 0) ? pick_byte() : 8'(int'($urandom_range(40)) - 20);
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Run and check
  // ------------------------------------------------------------------

  logic            expect_valid [DEPTH];
  logic [511:0]    expect_gamma [DEPTH];
  logic [SIDE-1:0] expect_side  [DEPTH];
  int              errors;
  int              checked;

  initial begin
    int seed;
    int slot;
    int mode;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int s = 0; s < 16; s++) begin
      cs_table[s] = round_real(64.0 * $cos(2.0 * 3.14159265358979 * s / 16.0));
      sn_table[s] = round_real(64.0 * $sin(2.0 * 3.14159265358979 * s / 16.0));
      if (cs_table[s] != int'(cs16(4'(s))) || sn_table[s] != int'(sn16(4'(s)))) begin
        $error("table mismatch at s=%0d", s);
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      expect_valid[i] = 1'b0;
    end
    errors          = 0;
    checked         = 0;
    scale_saturated = 0;
    gamma_low       = 0;
    gamma_high      = 0;
    rst             = 1'b1;
    in_valid        = 1'b0;
    in_d0           = '0;
    in_d1           = '0;
    in_scale        = '0;
    in_la_hi        = '0;
    in_la_lo        = '0;
    in_side         = '0;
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
        if (out_side !== expect_side[slot]) begin
          $error("cycle %0d: side %h, expected %h", cycle, out_side, expect_side[slot]);
          errors++;
        end
        for (int b = 0; b < 64; b++) begin
          if (out_gamma[8*b +: 8] !== expect_gamma[slot][8*b +: 8]) begin
            $error("cycle %0d: gamma(%0d,%0d) %0d, expected %0d", cycle, b / 4, b % 4,
                   out_gamma[8*b +: 8], expect_gamma[slot][8*b +: 8]);
            errors++;
          end
        end
      end

      rst = (cycle >= 2000 && cycle < 2002);
      if (cycle == 2000) begin
        for (int i = 0; i < DEPTH; i++) begin
          expect_valid[i] = 1'b0;
        end
      end

      // Full-scale samples, then small samples that stay off the clamps
      mode     = ($urandom_range(3) == 0) ? 1 : 0;
      in_valid = ($urandom_range(9) < 8);
      in_d0    = pick_word(mode);
      in_d1    = pick_word(mode);
      case ($urandom_range(7))
        0:       in_scale = 8'd1;
        1:       in_scale = 8'd255;
        default: in_scale = 8'($urandom_range(255, 1));
      endcase
      in_la_hi = pick_byte();
      in_la_lo = pick_byte();
      in_side  = SIDE'($urandom);

      slot = (cycle + LAT_BRANCH) % DEPTH;
      expect_valid[slot] = in_valid && !rst;
      expect_gamma[slot] = branch_metrics(in_d0, in_d1, int'(in_scale),
                                          int'($signed(in_la_hi)), int'($signed(in_la_lo)));
      expect_side[slot]  = in_side;
    end

    $display("branch metrics: %0d steps, %0d scaled components saturated, %0d metrics clamped to 0, %0d to 255",
             checked, scale_saturated, gamma_low, gamma_high);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
