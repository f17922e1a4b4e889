// ====================================================================
// cpmd_model_selftest.sv  Self-test of the model and generator
// ====================================================================

module cpmd_model_selftest;

  import cpmd_model_pkg::*;
  import cpmd_wavegen_pkg::*;

  localparam int FRAMES       = 8;
  localparam int GENIE_PASSES = 4;
  localparam int GENIE_LLR    = 6;

  int failures = 0;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic void expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      $error("%s is %0d, expected %0d", what, got, want);
      failures++;
    end
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    if (!condition) begin
      $error("%s failed", what);
      failures++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Frames and error counts
  // ------------------------------------------------------------------

  int unsigned code_state = 32'h2545f491;

  function automatic void random_codeword(output bit codeword [2048]);
    for (int i = 0; i < 2048; i++) begin
      code_state  = code_state * 32'd1664525 + 32'd1013904223;
      codeword[i] = code_state[31];
    end
  endfunction

  function automatic int bit_errors(input bit codeword [2048], input llr_t llr [2048]);
    int errors;
    errors = 0;
    for (int i = 0; i < 2048; i++)
      if ((llr[i] > 0) != codeword[i] || llr[i] == 0) errors++;
    return errors;
  endfunction

  function automatic int unsigned fold(input int unsigned hash, input int unsigned word);
    return (hash ^ word) * 32'd16777619;
  endfunction

  // ------------------------------------------------------------------
  // Hand-checked numbers
  // ------------------------------------------------------------------

  task automatic hand_checks();
    bit          r [2048];
    logic [7:0]  pn_bytes [8] = '{8'hFF, 8'h48, 8'h0E, 8'hC0, 8'h9A, 8'h0D, 8'h70, 8'hBC};
    logic [31:0] samples [2048];
    llr_t        reply [2048];
    llr_t        tx [2048];
    int          low [16];
    int          v [16];
    cpmd_frame_model frame;

    // randomizer
    pn_sequence(r);
    for (int b = 0; b < 8; b++) begin
      logic [7:0] value;
      for (int j = 0; j < 8; j++) value[7 - j] = r[8 * b + j];
      expect_equal($sformatf("randomizer byte %0d", b), int'(value), int'(pn_bytes[b]));
    end

    // rounding, half up
    expect_equal("rnd(3, 1)", rnd(3, 1), 2);
    expect_equal("rnd(-3, 1)", rnd(-3, 1), -1);
    expect_equal("rnd(-96, 6)", rnd(-96, 6), -1);
    expect_equal("rnd(-97, 6)", rnd(-97, 6), -2);

    // tables
    expect_equal("COS64[8]", cos64(8), 90);
    expect_equal("SIN64[40]", sin64(40), -90);
    expect_equal("COS64[20]", cos64(20), -49);
    expect_equal("SIN64[63]", sin64(63), -12);
    expect_equal("CS16[3]", cs16(3), 24);
    expect_equal("SN16[13]", sn16(13), -59);
    expect_equal("CS16[10]", cs16(10), -45);

    // interpolation at mu = 255 stays between the samples
    expect_equal("interpolate(-128, 127, 255)", interpolate(-128, 127, 255), 126);
    expect_equal("interpolate(127, -128, 255)", interpolate(127, -128, 255), -127);

    // derotation saturates at 45 degrees
    expect_equal("derotate x(127, 127, p 8)", derotate_x(127, 127, 8), 127);
    expect_equal("derotate y(127, 127, p 8)", derotate_y(127, 127, 8), 0);
    expect_equal("derotate x(-128, -128, p 8)", derotate_x(-128, -128, 8), -128);
    expect_equal("derotate y(-128, 127, p 40)", derotate_y(-128, 127, 40), -128);

    // scale and branch metric clamps
    expect_equal("S of g 255, Z 254", scale_z(255, 254), 127);
    expect_equal("S of g 255, Z -256", scale_z(255, -256), -128);
    expect_equal("S of g 1, Z -128", scale_z(1, -128), 0);
    expect_equal("gamma at Y 508+508j, s 2", branch_gamma(508, 508, 2, 0), 255);
    expect_equal("gamma at Y 508+508j, s 10", branch_gamma(508, 508, 10, 0), 0);
    expect_equal("gamma at Y 0, T -254", branch_gamma(0, 0, 5, -254), 0);
    expect_equal("gamma at Y 64, s 0, T -128", branch_gamma(64, 0, 0, -128), 64);

    // modulo order at the wrap
    expect_true("5 >= 1020 modulo 1024", metric_geq(5, 1020));
    expect_true("not 1020 >= 5 modulo 1024", !metric_geq(1020, 5));
    expect_equal("max(1020, 5)", metric_max(1020, 5), 5);
    expect_equal("max(0, 511)", metric_max(0, 511), 511);
    expect_equal("max(0, 512)", metric_max(0, 512), 512);
    expect_equal("max(512, 0)", metric_max(512, 0), 0);
    expect_equal("max of four over the wrap", metric_max4(1000, 3, 1023, 40), 40);
    expect_equal("max of four, paired tree", metric_max4(0, 300, 600, 0), 300);

    // NORM clamps at -255 and wraps
    for (int s = 0; s < 16; s++) low[s] = mod1024(10 - 30 * s);
    normalize(low, v);
    expect_equal("NORM top state", v[0], 0);
    expect_equal("NORM state 3", v[3], mod1024(-90));
    expect_equal("NORM state 8", v[8], mod1024(-240));
    expect_equal("NORM state 9, clamped", v[9], LOW);
    expect_equal("NORM state 15, clamped", v[15], LOW);

    // exchange and re-randomization
    expect_equal("exchange(200, -50, 0)", exchange(200, -50, 0), 127);
    expect_equal("exchange(200, -50, 1)", exchange(200, -50, 1), -127);
    expect_equal("exchange(-200, 50, 1)", exchange(-200, 50, 1), 127);
    expect_equal("exchange(-3, 0, 0)", exchange(-3, 0, 0), -2);
    expect_equal("exchange(-2, 0, 0)", exchange(-2, 0, 0), -1);
    expect_equal("re-randomize(-128, 1)", rerandomize(-128, 1), 127);
    expect_equal("re-randomize(-128, 0)", rerandomize(-128, 0), -128);

    // re-estimation clamps
    expect_equal("rphi of 2000", raw_phase_of(2000), 31);
    expect_equal("rphi of -2000", raw_phase_of(-2000), -32);
    expect_equal("rphi of -16", raw_phase_of(-16), 0);
    expect_equal("rmu of -4000", raw_timing_of(-4000), -32);
    expect_equal("ramp of -50", raw_amp_of(-50), 0);
    expect_equal("ramp of 9000", raw_amp_of(9000), 255);
    expect_equal("smooth(1, 2, 2)", smooth(1, 2, 2), 2);
    expect_equal("smooth(-1, -2, -2)", smooth(-1, -2, -2), -2);
    expect_equal("phase 1020 + 10", next_phase(1020, 10), 6);
    expect_equal("phase 3 - 8", next_phase(3, -8), 1019);
    expect_equal("timing 250 + 31", next_timing(250, 31), 255);
    expect_equal("timing 5 - 32", next_timing(5, -32), 0);
    expect_equal("scale of 255", next_scale(255), 255);
    expect_equal("scale of 0", next_scale(0), 1);
    expect_equal("scale of 100", next_scale(100), 126);

    // A full-scale frame: every sample 127 + 127j on both filters at
    // phase 0, scale 255, state 0.
    for (int k = 0; k < 2048; k++) samples[k] = 32'h7f7f7f7f;
    for (int i = 0; i < 2048; i++) reply[i] = 0;
    frame = new(samples, {1'b0, 8'd255, 8'd0, 10'd0, 1'b0, 4'd0});
    frame.run_pass(reply, 1'b0, tx);
    expect_equal("d0 of the full-scale frame", int'(frame.d0[0]), 32'h7e7e7e7e);
    expect_equal("gamma(2, 3) of the full-scale frame", frame.gamma[0][4 * 2 + 3], 255);
    expect_equal("gamma(10, 3) of the full-scale frame", frame.gamma[0][4 * 10 + 3], 0);
    expect_equal("gamma(6, 1) of the full-scale frame", frame.gamma[0][4 * 6 + 1], 128);
    expect_equal("forward start at symbol 0", frame.alpha[0][1], LOW);
    expect_equal("backward start of window 31", frame.beta[1023][5], 0);
    expect_equal("stream 1 start on a first pass", frame.alpha[256][9], 0);
    expect_equal("window 5 start on a first pass", frame.beta[191][3], 0);
    expect_true("seam word of window 7 is the same pass's", frame.beta[255] == frame.beta_word[7]);
    expect_true("seam word of window 15 is the same pass's", frame.beta[511] == frame.beta_word[15]);

    // second pass, with estimates moved by the first
    begin
      int previous_window [16];
      int previous_stream [16];
      previous_window = frame.beta_word[5];
      previous_stream = frame.alpha_word[0];
      for (int i = 0; i < 2048; i++) reply[i] = llr_t'((i % 3 == 0) ? -128 : 40);
      frame.run_pass(reply, 1'b1, tx);
      expect_true("window 5 start is the previous pass's word", frame.beta[191] == previous_window);
      expect_true("window 5 word is rewritten", frame.beta_word[5] != previous_window);
      expect_true("stream 1 start is the previous pass's word", frame.alpha[256] == previous_stream);
      expect_true("seam word of window 23 is the same pass's", frame.beta[767] == frame.beta_word[23]);
      expect_equal("a-priori of bit 0, re-randomized -128", frame.apriori[0], 127);
      expect_equal("a-priori of bit 8, not re-randomized", frame.apriori[8], 40);
      expect_equal("a-priori of bit 1, re-randomized", frame.apriori[1], -40);
      expect_equal("final pass keeps the estimates", frame.scale[3], frame.used_scale[3]);
    end
    $display("hand checks done, %0d failures", failures);
  endtask

  // ------------------------------------------------------------------
  // Error rates
  // ------------------------------------------------------------------

  task automatic first_pass_rates();
    real sigmas [7] = '{0.0, 2.0, 4.0, 6.0, 8.0, 12.0, 16.0};
    foreach (sigmas[level]) begin
      cpmd_wavegen generator;
      int errors;
      int window_ends;
      int later;
      int faults;
      int clipped;
      errors      = 0;
      window_ends = 0;
      later       = 0;
      faults      = 0;
      clipped     = 0;

      // the same frames at every level
      generator  = new(32'd1);
      code_state = 32'h2545f491;
      for (int f = 0; f < FRAMES; f++) begin
        bit          codeword [2048];
        logic [31:0] samples [2048];
        logic [31:0] desc;
        llr_t        reply [2048];
        llr_t        tx [2048];
        cpmd_frame_model frame;
        random_codeword(codeword);
        generator.make_frame(codeword, sigmas[level], samples, desc);
        for (int i = 0; i < 2048; i++) reply[i] = 0;
        frame = new(samples, desc);
        frame.run_pass(reply, 1'b0, tx);
        errors += bit_errors(codeword, tx);
        for (int i = 0; i < 2048; i++)
          if (((tx[i] > 0) != codeword[i] || tx[i] == 0) && (i / 2) % 32 >= 28) window_ends++;
        faults  += frame.order_faults;
        clipped += generator.clipped;

        // two more passes with no a-priori
        frame.run_pass(reply, 1'b0, tx);
        frame.run_pass(reply, 1'b1, tx);
        later += bit_errors(codeword, tx);
      end
      $display("sigma %5.1f  first pass %5d errors, ber %.5f, %5d in window ends  third pass ber %.5f  clipped %0d  order faults %0d",
               sigmas[level], errors, real'(errors) / (2048 * FRAMES), window_ends,
               real'(later) / (2048 * FRAMES), clipped, faults);
      if (sigmas[level] == 0.0) begin
        expect_true("noiseless first-pass error rate", errors <= 2048 * FRAMES * 2 / 100);
        expect_true("noiseless third-pass error rate", later <= 2048 * FRAMES / 400);
      end
      if (sigmas[level] == 4.0) expect_true("high-SNR first-pass error rate", errors <= 2048 * FRAMES * 2 / 100);
    end
  endtask

  task automatic genie_passes(input real sigma);
    int errors [GENIE_PASSES];
    cpmd_wavegen generator;
    generator = new(32'd7);
    for (int p = 0; p < GENIE_PASSES; p++) errors[p] = 0;
    for (int f = 0; f < FRAMES; f++) begin
      bit          codeword [2048];
      logic [31:0] samples [2048];
      logic [31:0] desc;
      llr_t        reply [2048];
      llr_t        tx [2048];
      cpmd_frame_model frame;
      random_codeword(codeword);
      generator.make_frame(codeword, sigma, samples, desc);
      frame = new(samples, desc);
      for (int i = 0; i < 2048; i++) reply[i] = llr_t'(codeword[i] ? GENIE_LLR : -GENIE_LLR);
      for (int p = 0; p < GENIE_PASSES; p++) begin
        frame.run_pass(reply, p == GENIE_PASSES - 1, tx);
        errors[p] += bit_errors(codeword, tx);
      end
    end
    for (int p = 0; p < GENIE_PASSES; p++)
      $display("genie pass %0d  sigma %5.1f  bit errors %5d of %0d  ber %.5f",
               p + 1, sigma, errors[p], 2048 * FRAMES, real'(errors[p]) / (2048 * FRAMES));
    expect_true("genie a-priori lowers the error rate", errors[GENIE_PASSES - 1] * 10 < errors[0]);
  endtask

  // Hashes of one frame's samples and of two passes. Both simulators
  // must give these exact values, and a change to the model or the
  // generator shows up here first.
  localparam logic [31:0] SAMPLES_HASH = 32'h53230d88;
  localparam logic [31:0] DESC_VALUE   = 32'h47801dcf;
  localparam logic [31:0] PASSES_HASH  = 32'h83e53a7d;

  task automatic fingerprint();
    bit          codeword [2048];
    logic [31:0] samples [2048];
    logic [31:0] desc;
    llr_t        reply [2048];
    llr_t        tx [2048];
    int unsigned hash;
    cpmd_wavegen generator;
    cpmd_frame_model frame;
    generator = new(32'd12345);
    random_codeword(codeword);
    generator.make_frame(codeword, 6.0, samples, desc);
    hash = 32'h811c9dc5;
    for (int k = 0; k < 2048; k++) hash = fold(hash, samples[k]);
    hash = fold(hash, desc);
    $display("fingerprint samples %08x  desc %08x", hash, desc);
    expect_equal("samples hash", int'(hash), int'(SAMPLES_HASH));
    expect_equal("descriptor", int'(desc), int'(DESC_VALUE));
    frame = new(samples, desc);
    for (int i = 0; i < 2048; i++) reply[i] = 0;
    frame.run_pass(reply, 1'b0, tx);
    frame.run_pass(tx, 1'b1, tx);
    hash = 32'h811c9dc5;
    for (int i = 0; i < 2048; i++) hash = fold(hash, unsigned'(int'(tx[i])));
    for (int w = 0; w < 32; w++) hash = fold(hash, frame.new_phase[w] ^ (frame.new_timing[w] << 10) ^ (frame.new_scale[w] << 18));
    $display("fingerprint passes  %08x", hash);
    expect_equal("passes hash", int'(hash), int'(PASSES_HASH));
  endtask

  initial begin
    hand_checks();
    first_pass_rates();
    genie_passes(8.0);
    genie_passes(12.0);
    fingerprint();
    if (failures == 0) $display("PASS cpmd model self-test");
    else               $fatal(1, "FAIL cpmd model self-test, %0d failures", failures);
    $finish;
  end

endmodule
