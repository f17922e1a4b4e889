// ====================================================================
// cpmd_pkg.sv  Shared sizes and constant tables
// ====================================================================

package cpmd_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int ENGINES        = 2;
  localparam int STATES         = 16;
  localparam int METRIC_BITS    = 10;
  localparam int METRIC_VEC     = STATES * METRIC_BITS;
  localparam int BRANCHES       = 64;
  localparam int SYMBOLS        = 1024;
  localparam int WINDOW         = 32;
  localparam int WINDOWS        = SYMBOLS / WINDOW;
  localparam int APP_BITS       = 13;
  localparam int BEATS          = 512;
  localparam int LINK_BITS      = 41;
  localparam int RX_ENTRIES     = 8;

  // ------------------------------------------------------------------
  // Datapath latencies in cycles
  // ------------------------------------------------------------------

  localparam int LAT_FRONTEND   = 5;
  localparam int LAT_BRANCH     = 3;
  localparam int LAT_ACS        = 2;
  localparam int LAT_NORM       = 3;
  localparam int LAT_REDUCTION  = 5;

  // ------------------------------------------------------------------
  // Boundary memory words
  // ------------------------------------------------------------------

  localparam logic [5:0] BND_BETA_BASE  = 6'd0;
  localparam logic [5:0] BND_ALPHA_BASE = 6'd32;
  localparam logic [5:0] BND_EST_BASE   = 6'd40;

  // ------------------------------------------------------------------
  // Start vectors
  // ------------------------------------------------------------------

  localparam logic [9:0] METRIC_LOW = 10'd769;

  // ------------------------------------------------------------------
  // State phase table, 64 cos and 64 sin of 2 pi s / 16
  // ------------------------------------------------------------------

  function automatic logic signed [7:0] cs16(input logic [3:0] s);
    case (s)
      4'd0:    cs16 = 8'sd64;
      4'd1:    cs16 = 8'sd59;
      4'd2:    cs16 = 8'sd45;
      4'd3:    cs16 = 8'sd24;
      4'd4:    cs16 = 8'sd0;
      4'd5:    cs16 = -8'sd24;
      4'd6:    cs16 = -8'sd45;
      4'd7:    cs16 = -8'sd59;
      4'd8:    cs16 = -8'sd64;
      4'd9:    cs16 = -8'sd59;
      4'd10:   cs16 = -8'sd45;
      4'd11:   cs16 = -8'sd24;
      4'd12:   cs16 = 8'sd0;
      4'd13:   cs16 = 8'sd24;
      4'd14:   cs16 = 8'sd45;
      default: cs16 = 8'sd59;
    endcase
  endfunction

  function automatic logic signed [7:0] sn16(input logic [3:0] s);
    sn16 = cs16(s - 4'd4);
  endfunction

  // ------------------------------------------------------------------
  // Derotation table, 127 cos and 127 sin of 2 pi p / 64
  // ------------------------------------------------------------------

  function automatic logic signed [7:0] quarter64(input logic [4:0] p);
    case (p)
      5'd0:    quarter64 = 8'sd127;
      5'd1:    quarter64 = 8'sd126;
      5'd2:    quarter64 = 8'sd125;
      5'd3:    quarter64 = 8'sd122;
      5'd4:    quarter64 = 8'sd117;
      5'd5:    quarter64 = 8'sd112;
      5'd6:    quarter64 = 8'sd106;
      5'd7:    quarter64 = 8'sd98;
      5'd8:    quarter64 = 8'sd90;
      5'd9:    quarter64 = 8'sd81;
      5'd10:   quarter64 = 8'sd71;
      5'd11:   quarter64 = 8'sd60;
      5'd12:   quarter64 = 8'sd49;
      5'd13:   quarter64 = 8'sd37;
      5'd14:   quarter64 = 8'sd25;
      5'd15:   quarter64 = 8'sd12;
      default: quarter64 = 8'sd0;
    endcase
  endfunction

  function automatic logic signed [7:0] cos64(input logic [5:0] p);
    logic [3:0] offset;
    offset = p[3:0];
    case (p[5:4])
      2'd0:    cos64 = quarter64({1'b0, offset});
      2'd1:    cos64 = -quarter64(5'd16 - {1'b0, offset});
      2'd2:    cos64 = -quarter64({1'b0, offset});
      default: cos64 = quarter64(5'd16 - {1'b0, offset});
    endcase
  endfunction

  function automatic logic signed [7:0] sin64(input logic [5:0] p);
    sin64 = cos64(p - 6'd16);
  endfunction

  // ------------------------------------------------------------------
  // CCSDS pseudo-randomizer, period 255
  // ------------------------------------------------------------------

  function automatic logic [254:0] pn_sequence();
    logic [7:0] state;
    logic       feedback;
    state = 8'hFF;
    for (int i = 0; i < 255; i++) begin
      pn_sequence[i] = state[7];
      feedback = state[7] ^ state[4] ^ state[2] ^ state[0];
      state = {state[6:0], feedback};
    end
  endfunction

  localparam logic [254:0] PN = pn_sequence();

  function automatic logic pn_bit(input logic [10:0] index);
    logic [10:0] position;
    position = index % 11'd255;
    pn_bit = PN[position[7:0]];
  endfunction

endpackage
