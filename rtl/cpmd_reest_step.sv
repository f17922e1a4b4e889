// ====================================================================
// cpmd_reest_step.sv  Step measurements and window sums of one engine
// ====================================================================

module cpmd_reest_step
  import cpmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        step_valid,
  input  logic [9:0]  step_symbol,
  input  logic [3:0]  step_state,
  input  logic [1:0]  step_sym,
  input  logic [31:0] step_d0,
  input  logic [31:0] step_d1,

  output logic        done_valid,
  output logic [4:0]  done_window,
  output logic [5:0]  done_phase,
  output logic [5:0]  done_timing,
  output logic [7:0]  done_amp
);

  // ------------------------------------------------------------------
  // Arithmetic functions
  // ------------------------------------------------------------------

  function automatic logic [6:0] magnitude(input logic signed [7:0] value);
    magnitude = value[7] ? 7'(-value) : value[6:0];
  endfunction

  // Product with one of the magnitudes of the state table
  function automatic logic signed [17:0] scale_by(input logic signed [11:0] x,
                                                  input logic [6:0]         mag);
    logic signed [17:0] v;
    v = 18'(x);
    case (mag)
      7'd64:   scale_by = v <<< 6;
      7'd59:   scale_by = (v <<< 6) - (v <<< 2) - v;
      7'd45:   scale_by = (v <<< 5) + (v <<< 3) + (v <<< 2) + v;
      7'd24:   scale_by = (v <<< 4) + (v <<< 3);
      default: scale_by = '0;
    endcase
  endfunction

  // rnd(a*sa + b*sb, 6) for products a and b whose signs are still to be
  // applied. Each negation is an inversion, and its carry goes into the
  // constant, so that the sum stays one adder.
  function automatic logic signed [12:0] signed_pair(input logic signed [17:0] a,
                                                     input logic               negate_a,
                                                     input logic signed [17:0] b,
                                                     input logic               negate_b);
    logic signed [18:0] term_a;
    logic signed [18:0] term_b;
    logic signed [18:0] total;
    term_a = 19'(a) ^ {19{negate_a}};
    term_b = 19'(b) ^ {19{negate_b}};
    total  = term_a + term_b + 19'sd32 + 19'(negate_a) + 19'(negate_b);
    signed_pair = total[18:6];
  endfunction

  function automatic logic signed [5:0] clamp6(input logic signed [11:0] value);
    if (value > 12'sd31) begin
      clamp6 = 6'sd31;
    end else if (value < -12'sd32) begin
      clamp6 = -6'sd32;
    end else begin
      clamp6 = value[5:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Stage 0, input registers
  // ------------------------------------------------------------------

  logic              s0_valid;
  logic [9:0]        s0_symbol;
  logic [3:0]        s0_state;
  logic [1:0]        s0_sym;
  logic [31:0]       s0_d0;
  logic [31:0]       s0_d1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_symbol <= step_symbol;
    s0_state  <= step_state;
    s0_sym    <= step_sym;
    s0_d0     <= step_d0;
    s0_d1     <= step_d1;
  end

  // ------------------------------------------------------------------
  // Stage 1, pair sums and edge products
  // ------------------------------------------------------------------

  logic signed [7:0] s0_cos;
  logic signed [7:0] s0_sin;

  assign s0_cos = cs16(s0_state);
  assign s0_sin = sn16(s0_state);

  logic              s1_valid;
  logic [4:0]        s1_window;
  logic              s1_first;
  logic              s1_last;
  logic [3:0]        s1_state;
  logic [1:0]        s1_sym;
  logic signed [8:0] s1_z0_i;
  logic signed [8:0] s1_z0_q;
  logic signed [8:0] s1_z1_i;
  logic signed [8:0] s1_z1_q;
  logic signed [17:0] s1_edge0_i;
  logic signed [17:0] s1_edge0_q;
  logic signed [17:0] s1_edge1_i;
  logic signed [17:0] s1_edge1_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_window  <= s0_symbol[9:5];
    s1_first   <= s0_symbol[4:0] == 5'd31;
    s1_last    <= s0_symbol[4:0] == 5'd0;
    s1_state   <= s0_state;
    s1_sym     <= s0_sym;
    s1_z0_i    <= 9'(signed'(s0_d0[7:0]))   + 9'(signed'(s0_d1[7:0]));
    s1_z0_q    <= 9'(signed'(s0_d0[15:8]))  + 9'(signed'(s0_d1[15:8]));
    s1_z1_i    <= 9'(signed'(s0_d0[23:16])) + 9'(signed'(s0_d1[23:16]));
    s1_z1_q    <= 9'(signed'(s0_d0[31:24])) + 9'(signed'(s0_d1[31:24]));
    s1_edge0_i <= scale_by(12'(signed'(s0_d0[7:0])),  magnitude(s0_cos));
    s1_edge0_q <= scale_by(12'(signed'(s0_d0[15:8])), magnitude(s0_sin));
    s1_edge1_i <= scale_by(12'(signed'(s0_d1[7:0])),  magnitude(s0_cos));
    s1_edge1_q <= scale_by(12'(signed'(s0_d1[15:8])), magnitude(s0_sin));
  end

  // ------------------------------------------------------------------
  // Stage 2, symbol weight and edge values
  // ------------------------------------------------------------------

  logic signed [7:0] s1_cos;
  logic signed [7:0] s1_sin;

  assign s1_cos = cs16(s1_state);
  assign s1_sin = sn16(s1_state);

  logic               s2_valid;
  logic [4:0]         s2_window;
  logic               s2_first;
  logic               s2_last;
  logic [3:0]         s2_state;
  logic signed [8:0]  s2_z0_i;
  logic signed [8:0]  s2_z0_q;
  logic signed [10:0] s2_weighted_i;
  logic signed [10:0] s2_weighted_q;
  logic               s2_subtract;
  logic signed [9:0]  s2_edge0;
  logic signed [9:0]  s2_edge1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Weight 2u-3 gets its magnitude here and its sign in stage 3
  always_ff @(posedge clk) begin
    s2_window   <= s1_window;
    s2_first    <= s1_first;
    s2_last     <= s1_last;
    s2_state    <= s1_state;
    s2_z0_i     <= s1_z0_i;
    s2_z0_q     <= s1_z0_q;
    s2_subtract <= ~s1_sym[1];
    if (s1_sym == 2'd0 || s1_sym == 2'd3) begin
      s2_weighted_i <= 11'(s1_z1_i) + (11'(s1_z1_i) <<< 1);
      s2_weighted_q <= 11'(s1_z1_q) + (11'(s1_z1_q) <<< 1);
    end else begin
      s2_weighted_i <= 11'(s1_z1_i);
      s2_weighted_q <= 11'(s1_z1_q);
    end
    s2_edge0 <= 10'(signed_pair(s1_edge0_i, s1_cos[7], s1_edge0_q, s1_sin[7]));
    s2_edge1 <= 10'(signed_pair(s1_edge1_i, s1_cos[7], s1_edge1_q, s1_sin[7]));
  end

  // ------------------------------------------------------------------
  // Stage 3, best-branch sample and timing error
  // ------------------------------------------------------------------

  logic               s3_valid;
  logic [4:0]         s3_window;
  logic               s3_first;
  logic               s3_last;
  logic [3:0]         s3_state;
  logic signed [10:0] s3_best_i;
  logic signed [10:0] s3_best_q;
  logic signed [9:0]  s3_timing;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_window <= s2_window;
    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_state  <= s2_state;
    if (s2_subtract) begin
      s3_best_i <= 11'(s2_z0_i) - s2_weighted_i;
      s3_best_q <= 11'(s2_z0_q) - s2_weighted_q;
    end else begin
      s3_best_i <= 11'(s2_z0_i) + s2_weighted_i;
      s3_best_q <= 11'(s2_z0_q) + s2_weighted_q;
    end
    s3_timing <= s2_edge1 - s2_edge0;
  end

  // ------------------------------------------------------------------
  // Stage 4, rotation products
  // ------------------------------------------------------------------

  logic signed [7:0] s3_cos;
  logic signed [7:0] s3_sin;

  assign s3_cos = cs16(s3_state);
  assign s3_sin = sn16(s3_state);

  logic               s4_valid;
  logic [4:0]         s4_window;
  logic               s4_first;
  logic               s4_last;
  logic [3:0]         s4_state;
  logic signed [17:0] s4_i_cos;
  logic signed [17:0] s4_q_sin;
  logic signed [17:0] s4_q_cos;
  logic signed [17:0] s4_i_sin;
  logic signed [9:0]  s4_timing;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_window <= s3_window;
    s4_first  <= s3_first;
    s4_last   <= s3_last;
    s4_state  <= s3_state;
    s4_i_cos  <= scale_by(12'(s3_best_i), magnitude(s3_cos));
    s4_q_sin  <= scale_by(12'(s3_best_q), magnitude(s3_sin));
    s4_q_cos  <= scale_by(12'(s3_best_q), magnitude(s3_cos));
    s4_i_sin  <= scale_by(12'(s3_best_i), magnitude(s3_sin));
    s4_timing <= s3_timing;
  end

  // ------------------------------------------------------------------
  // Stage 5, in-phase and quadrature values
  // ------------------------------------------------------------------

  logic signed [7:0] s4_cos;
  logic signed [7:0] s4_sin;

  assign s4_cos = cs16(s4_state);
  assign s4_sin = sn16(s4_state);

  logic               s5_valid;
  logic [4:0]         s5_window;
  logic               s5_first;
  logic               s5_last;
  logic signed [12:0] s5_inphase;
  logic signed [12:0] s5_quadrature;
  logic signed [9:0]  s5_timing;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_window     <= s4_window;
    s5_first      <= s4_first;
    s5_last       <= s4_last;
    s5_inphase    <= signed_pair(s4_i_cos, s4_cos[7], s4_q_sin, s4_sin[7]);
    s5_quadrature <= signed_pair(s4_q_cos, s4_cos[7], s4_i_sin, ~s4_sin[7]);
    s5_timing     <= s4_timing;
  end

  // ------------------------------------------------------------------
  // Stage 6, window sums of the two streams
  // ------------------------------------------------------------------

  logic signed [17:0] sum_inphase    [2];
  logic signed [17:0] sum_quadrature [2];
  logic signed [14:0] sum_timing     [2];
  logic signed [17:0] total_inphase;
  logic signed [17:0] total_quadrature;
  logic signed [14:0] total_timing;
  logic               stream;

  assign stream = s5_window[3];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= s5_valid & s5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      if (s5_first) begin
        sum_inphase[stream]    <= 18'(s5_inphase);
        sum_quadrature[stream] <= 18'(s5_quadrature);
        sum_timing[stream]     <= 15'(s5_timing);
      end else if (s5_last) begin
        total_inphase    <= sum_inphase[stream] + 18'(s5_inphase);
        total_quadrature <= sum_quadrature[stream] + 18'(s5_quadrature);
        total_timing     <= sum_timing[stream] + 15'(s5_timing);
        done_window      <= s5_window;
      end else begin
        sum_inphase[stream]    <= sum_inphase[stream] + 18'(s5_inphase);
        sum_quadrature[stream] <= sum_quadrature[stream] + 18'(s5_quadrature);
        sum_timing[stream]     <= sum_timing[stream] + 15'(s5_timing);
      end
    end
  end

  // ------------------------------------------------------------------
  // Window results, rounded and clamped
  // ------------------------------------------------------------------

  logic signed [12:0] rounded_inphase;
  logic signed [12:0] rounded_quadrature;
  logic signed [8:0]  rounded_timing;

  assign rounded_inphase    = 13'(total_inphase[17:5])    + 13'(total_inphase[4]);
  assign rounded_quadrature = 13'(total_quadrature[17:5]) + 13'(total_quadrature[4]);
  assign rounded_timing     = 9'(total_timing[14:6])      + 9'(total_timing[5]);

  assign done_phase  = clamp6(12'(rounded_quadrature));
  assign done_timing = clamp6(12'(rounded_timing));

  always_comb begin
    if (rounded_inphase < 13'sd0) begin
      done_amp = 8'd0;
    end else if (rounded_inphase > 13'sd255) begin
      done_amp = 8'd255;
    end else begin
      done_amp = rounded_inphase[7:0];
    end
  end

endmodule
