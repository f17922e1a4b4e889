// ====================================================================
// cpmd_tb_pkg.sv  Testbench frames, random source and decoder helpers
// ====================================================================

package cpmd_tb_pkg;

  import cpmd_model_pkg::*;

  // ------------------------------------------------------------------
  // Sizes and protocol numbers
  // ------------------------------------------------------------------

  localparam int FRAME_WORDS    = 2048;
  localparam int CODE_BITS      = 2048;
  localparam int PASS_BEATS     = 512;
  localparam int REPLY_WORDS    = 256;
  localparam int SAMPLE_SLOTS   = 3;
  localparam int RX_ENTRIES     = 8;
  localparam int LIMIT_MAX      = 12;
  localparam int GENIE_PUSH     = 24;

  localparam logic [31:0] ID_VALUE     = 32'h4350_4D44;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_000C;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] REG_FRAMES_DONE    = 12'h014;
  localparam logic [11:0] REG_FRAMES_CUT     = 12'h018;
  localparam logic [11:0] REG_STOPS_DROPPED  = 12'h01C;
  localparam logic [11:0] REG_BEATS_DROPPED  = 12'h020;
  localparam logic [11:0] REG_FRAMES_ABORTED = 12'h024;
  localparam logic [11:0] REG_WORDS_DROPPED  = 12'h028;

  localparam int IRQ_DONE      = 0;
  localparam int IRQ_CUT       = 1;
  localparam int IRQ_STOP_DROP = 2;
  localparam int IRQ_BEAT_DROP = 3;
  localparam int IRQ_ABORT     = 4;

  // Counter indices, in register order from FRAMES_DONE
  localparam int CNT_DONE      = 0;
  localparam int CNT_CUT       = 1;
  localparam int CNT_STOPS     = 2;
  localparam int CNT_BEATS     = 3;
  localparam int CNT_ABORTED   = 4;
  localparam int CNT_WORDS     = 5;
  localparam int COUNTERS      = 6;
  localparam int COUNTER_MAX   = 65535;

  function automatic string counter_name(input int index);
    case (index)
      CNT_DONE:    return "FRAMES_DONE";
      CNT_CUT:     return "FRAMES_CUT";
      CNT_STOPS:   return "STOPS_DROPPED";
      CNT_BEATS:   return "BEATS_DROPPED";
      CNT_ABORTED: return "FRAMES_ABORTED";
      default:     return "WORDS_DROPPED";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Answer actions of the decoder model
  // ------------------------------------------------------------------

  typedef enum int {
    ACT_DEFAULT,
    ACT_REPLY,
    ACT_STOP,
    ACT_RACE,
    ACT_STOP_LATE,
    ACT_ORPHAN,
    ACT_STALE,
    ACT_STOP_TWICE,
    ACT_BREAK,
    ACT_HOLD
  } action_t;

  // ------------------------------------------------------------------
  // Slot states as the bench sees them
  // ------------------------------------------------------------------

  typedef enum int {
    SLOT_FREE,
    SLOT_PASS,
    SLOT_WAIT,
    SLOT_WAIT_FINAL,
    SLOT_REPLYING,
    SLOT_ANSWERED
  } slot_state_t;

  // ------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------

  function automatic int round_shift(input int x, input int k);
    return (x + (1 <<< (k - 1))) >>> k;
  endfunction

  function automatic llr_t saturate8(input int x);
    if (x > 127)  return llr_t'(127);
    if (x < -128) return llr_t'(-128);
    return llr_t'(x);
  endfunction

  function automatic int clamp_limit(input int value);
    if (value < 1)         return 1;
    if (value > LIMIT_MAX) return LIMIT_MAX;
    return value;
  endfunction

  // Scaled extrinsic reply: three quarters of the received LLR pushed
  // toward the true codeword bit
  function automatic llr_t reply_llr(input llr_t received, input bit code_bit);
    int pushed;
    pushed = int'(received) + (code_bit ? GENIE_PUSH : -GENIE_PUSH);
    return saturate8(round_shift(3 * pushed, 2));
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // The bench draws from its own generator, so runs repeat exactly in
  // every simulator whatever the state of $urandom.
  class tb_random;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned x;
      x = state;
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      state = x;
      return int'(x >> 32);
    endfunction

    function int below(input int bound);
      if (bound <= 1) return 0;
      return int'(next() % $unsigned(bound));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // One frame of the sample source
  // ------------------------------------------------------------------

  class tb_frame;
    int               number;
    int               seq;
    logic [3:0]       tag;
    logic [1:0]       chan;
    logic [31:0]      desc;
    logic [31:0]      samples [FRAME_WORDS];
    bit               codeword [CODE_BITS];
    int               cut_at;
    cpmd_frame_model  model;
    llr_t             reply [CODE_BITS];
    int               passes;
    int               limit_mask;

    function new(input int number);
      this.number = number;
      seq = -1;
      tag = '0;
      chan = '0;
      desc = '0;
      cut_at = FRAME_WORDS;
      model = null;
      passes = 0;
      limit_mask = 0;
      foreach (reply[i]) reply[i] = '0;
      foreach (codeword[i]) codeword[i] = 0;
      foreach (samples[i]) samples[i] = '0;
    endfunction

    function void build_model();
      model = new(samples, desc);
    endfunction

    // Whether the frame may run pass number pass as a final pass, and
    // as a non-final one, given the limits it may have latched
    function bit may_be_final(input int pass);
      for (int limit = 1; limit <= pass && limit <= LIMIT_MAX; limit++)
        if (limit_mask[limit]) return 1;
      return 0;
    endfunction

    function bit may_go_on(input int pass);
      for (int limit = pass + 1; limit <= LIMIT_MAX; limit++)
        if (limit_mask[limit]) return 1;
      return 0;
    endfunction

    function void narrow(input int pass, input bit final_pass);
      int kept;
      kept = 0;
      for (int limit = 1; limit <= LIMIT_MAX; limit++)
        if (limit_mask[limit] && ((limit <= pass) == final_pass)) kept[limit] = 1'b1;
      limit_mask = kept;
    endfunction

    function string limits_text();
      string text;
      text = "";
      for (int limit = 1; limit <= LIMIT_MAX; limit++)
        if (limit_mask[limit]) text = {text, $sformatf(" %0d", limit)};
      return text;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // One reply in the decoder model's queue
  // ------------------------------------------------------------------

  class tb_reply;
    int        slot;
    int        frame_number;
    int        start_cycle;
    int        order [$];
    int        next_word;
    llr_t      llr [CODE_BITS];
    action_t   action;
    bit        orphan_done;
    int        break_step;

    function new(input int slot, input int frame_number, input int start_cycle,
                 input action_t action, tb_random random);
      int pick;
      int hold;
      this.slot = slot;
      this.frame_number = frame_number;
      this.start_cycle = start_cycle;
      this.action = action;
      next_word = 0;
      orphan_done = 0;
      break_step = 0;
      foreach (llr[i]) llr[i] = '0;
      for (int i = 0; i < REPLY_WORDS; i++) order.push_back(i);
      for (int i = REPLY_WORDS - 1; i > 0; i--) begin
        pick = random.below(i + 1);
        hold = order[i];
        order[i] = order[pick];
        order[pick] = hold;
      end
    endfunction

    function bit done();
      return next_word >= order.size();
    endfunction

    function logic [40:0] beat(input int address);
      return {llr[4 * address + 3], llr[4 * address + 2],
              llr[4 * address + 1], llr[4 * address], 9'(address)};
    endfunction
  endclass

  // ------------------------------------------------------------------
  // A pending stop report
  // ------------------------------------------------------------------

  typedef struct {
    int slot;
    int due_cycle;
    int frame_number;
    bit stale;
  } stop_t;

endpackage
