// ====================================================================
// cpmd_metric_norm_tb.sv  Unit testbench of the metric normalization
// ====================================================================

module cpmd_metric_norm_tb;

  import cpmd_pkg::*;

  localparam int SIDE    = 2;
  localparam int VECTORS = 4000;
  localparam int DEPTH   = 4;

  logic            clk = 1'b0;
  logic            rst;
  logic            in_valid;
  logic [159:0]    in_metric;
  logic [SIDE-1:0] in_side;
  logic            out_valid;
  logic [159:0]    out_metric;
  logic [SIDE-1:0] out_side;

  always #5 clk = ~clk;

  cpmd_metric_norm #(
    .SIDE (SIDE)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_metric  (in_metric),
    .in_side    (in_side),
    .out_valid  (out_valid),
    .out_metric (out_metric),
    .out_side   (out_side)
  );

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  int floored;

  function automatic int signed10(int x);
    return ((x & 1023) >= 512) ? (x & 1023) - 1024 : (x & 1023);
  endfunction

  function automatic logic [159:0] normalize(logic [159:0] metric);
    int           maximum;
    int           offset;
    logic [159:0] result;
    maximum = int'(metric[9:0]);
    for (int s = 1; s < 16; s++) begin
      if (((int'(metric[10*s +: 10]) - maximum) & 1023) < 512) begin
        maximum = int'(metric[10*s +: 10]);
      end
    end
    for (int s = 0; s < 16; s++) begin
      offset = signed10(int'(metric[10*s +: 10]) - maximum);
      if (offset < -255) begin
        floored++;
        offset = -255;
      end
      result[10*s +: 10] = 10'(offset & 1023);
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Vectors keep a spread of at most 511, where the modulo order is a
  // total order and the maximum does not depend on the tree.

  function automatic logic [159:0] pick_metric();
    logic [159:0] metric;
    int           base;
    int           spread;
    int           top;
    case ($urandom_range(7))
      0:       spread = 0;
      1:       spread = 255;
      2:       spread = 256;
      3:       spread = 510;
      4:       spread = 511;
      default: spread = $urandom_range(511);
    endcase
    base = ($urandom_range(3) == 0) ? 1023 - $urandom_range(15) : $urandom_range(1023);
    top  = $urandom_range(15);
    for (int s = 0; s < 16; s++) begin
      case ($urandom_range(3))
        0:       metric[10*s +: 10] = 10'(base);
        1:       metric[10*s +: 10] = 10'((base + spread) & 1023);
        default: metric[10*s +: 10] = 10'((base + $urandom_range(spread)) & 1023);
      endcase
    end
    metric[10*top +: 10] = 10'((base + spread) & 1023);
    return metric;
  endfunction

  // ------------------------------------------------------------------
  // Run and check
  // ------------------------------------------------------------------

  logic            expect_valid  [DEPTH];
  logic [159:0]    expect_metric [DEPTH];
  logic [SIDE-1:0] expect_side   [DEPTH];
  int              errors;
  int              checked;

  initial begin
    int seed;
    int slot;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < DEPTH; i++) begin
      expect_valid[i] = 1'b0;
    end
    errors    = 0;
    checked   = 0;
    floored   = 0;
    rst       = 1'b1;
    in_valid  = 1'b0;
    in_metric = '0;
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
        if (out_metric !== expect_metric[slot] || out_side !== expect_side[slot]) begin
          $error("cycle %0d: metric %h, expected %h", cycle, out_metric, expect_metric[slot]);
          errors++;
        end
      end

      rst = (cycle >= 2000 && cycle < 2002);
      if (cycle == 2000) begin
        for (int i = 0; i < DEPTH; i++) begin
          expect_valid[i] = 1'b0;
        end
      end

      in_valid  = ($urandom_range(9) < 8);
      in_metric = pick_metric();
      in_side   = SIDE'($urandom);

      slot = (cycle + LAT_NORM) % DEPTH;
      expect_valid[slot]  = in_valid && !rst;
      expect_metric[slot] = normalize(in_metric);
      expect_side[slot]   = in_side;
    end

    $display("normalization: %0d vectors, %0d values floored at -255", checked, floored);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
