// ====================================================================
// cpmd_engine_tb.sv  Unit testbench of both engines and their stores
// ====================================================================

module cpmd_engine_tb;

  import cpmd_model_pkg::*;

  localparam int LANES        = 2;
  localparam int STEPS        = 512;
  localparam int BUDGET_FIRST = 594;
  localparam int BUDGET_LAST  = 596;
  localparam int TIMEOUT      = 20000;

  // ------------------------------------------------------------------
  // Clocks and stall
  // ------------------------------------------------------------------

  // The gate is modelled as the kit's cell: the enable is latched while
  // the clock is low.

  logic clk = 1'b0;
  logic gate_en = 1'b1;
  logic gated_clk;
  logic rst;
  logic stall = 1'b0;
  logic flush = 1'b0;
  int   stall_percent = 0;
  bit   stall_run = 1'b0;

  always #5 clk = ~clk;

  always @(negedge clk) begin
    gate_en <= ~stall | rst | flush;
  end

  assign gated_clk = clk & gate_en;

  // Stalls come in bursts of a few cycles
  always @(posedge clk) begin
    if (stall_percent == 0) begin
      stall     <= 1'b0;
      stall_run <= 1'b0;
    end else if (stall_run) begin
      stall_run <= ($urandom_range(0, 99) < 60);
      stall     <= 1'b1;
    end else begin
      stall_run <= ($urandom_range(0, 99) < stall_percent / 3);
      stall     <= ($urandom_range(0, 99) < stall_percent / 3);
    end
  end

  int gcount = 0;

  always @(posedge gated_clk) begin
    gcount <= gcount + 1;
  end

  // ------------------------------------------------------------------
  // Pass start, as the scheduler gives it
  // ------------------------------------------------------------------

  logic        pass_pending = 1'b0;
  logic        pass_start;
  logic        pass_dslot;
  logic [1:0]  pass_sslot;
  logic        pass_first;
  logic [31:0] pass_desc;
  logic [1:0]  bnd_clear;

  assign pass_start = pass_pending & ~stall;

  always @(posedge clk) begin
    if (pass_start) begin
      pass_pending <= 1'b0;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_clear
    assign bnd_clear[d] = pass_start & pass_first & (pass_dslot == 1'(d));
  end

  // ------------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------------

  logic         done        [LANES];
  logic         smp_rd_en   [LANES];
  logic [1:0]   smp_rd_slot [LANES];
  logic [7:0]   smp_rd_addr [LANES];
  logic [127:0] smp_rd_data [LANES];
  logic         ap_rd_en    [LANES];
  logic         ap_rd_slot  [LANES];
  logic [6:0]   ap_rd_addr  [LANES];
  logic [63:0]  ap_rd_data  [LANES];
  logic         bnd_req     [3];
  logic         bnd_we      [3];
  logic         bnd_slot    [3];
  logic [5:0]   bnd_addr    [3];
  logic [255:0] bnd_wdata   [3];
  logic         bnd_gnt     [3];
  logic [255:0] bnd_rdata   [3];
  logic         bnd_rvalid  [3];
  logic         out_valid   [LANES];
  logic         out_slot    [LANES];
  logic [9:0]   out_symbol  [LANES];
  logic [12:0]  out_app_hi  [LANES];
  logic [12:0]  out_app_lo  [LANES];
  logic [7:0]   out_la_hi   [LANES];
  logic [7:0]   out_la_lo   [LANES];
  logic [3:0]   out_state   [LANES];
  logic [1:0]   out_sym     [LANES];
  logic [31:0]  out_d0      [LANES];
  logic [31:0]  out_d1      [LANES];

  for (genvar e = 0; e < LANES; e++) begin : g_engine
    cpmd_engine #(
      .ENGINE_ID (e)
    ) u_engine (
      .clk          (clk),
      .gated_clk    (gated_clk),
      .gate_enable  (~stall | rst | flush),
      .rst          (rst),
      .scan_en      (1'b0),
      .stall        (stall),
      .flush        (flush),
      .pass_start   (pass_start),
      .pass_dslot   (pass_dslot),
      .pass_sslot   (pass_sslot),
      .pass_first   (pass_first),
      .pass_desc    (pass_desc),
      .done         (done[e]),
      .smp_rd_en    (smp_rd_en[e]),
      .smp_rd_slot  (smp_rd_slot[e]),
      .smp_rd_addr  (smp_rd_addr[e]),
      .smp_rd_data  (smp_rd_data[e]),
      .ap_rd_en     (ap_rd_en[e]),
      .ap_rd_slot   (ap_rd_slot[e]),
      .ap_rd_addr   (ap_rd_addr[e]),
      .ap_rd_data   (ap_rd_data[e]),
      .bnd_req      (bnd_req[e]),
      .bnd_we       (bnd_we[e]),
      .bnd_slot     (bnd_slot[e]),
      .bnd_addr     (bnd_addr[e]),
      .bnd_wdata    (bnd_wdata[e]),
      .bnd_gnt      (bnd_gnt[e]),
      .bnd_rdata    (bnd_rdata[e]),
      .bnd_rvalid   (bnd_rvalid[e]),
      .out_valid    (out_valid[e]),
      .out_slot     (out_slot[e]),
      .out_symbol   (out_symbol[e]),
      .out_app_hi   (out_app_hi[e]),
      .out_app_lo   (out_app_lo[e]),
      .out_la_hi    (out_la_hi[e]),
      .out_la_lo    (out_la_lo[e]),
      .out_state    (out_state[e]),
      .out_sym      (out_sym[e]),
      .out_d0       (out_d0[e]),
      .out_d1       (out_d1[e])
    );
  end

  // ------------------------------------------------------------------
  // Stores
  // ------------------------------------------------------------------

  logic         smp_we = 1'b0;
  logic [1:0]   smp_we_slot;
  logic         smp_we_half;
  logic [7:0]   smp_we_addr;
  logic [127:0] smp_we_data;

  cpmd_sample_store u_samples (
    .clk      (clk),
    .stall    (stall),
    .we       (smp_we),
    .we_slot  (smp_we_slot),
    .we_half  (smp_we_half),
    .we_addr  (smp_we_addr),
    .we_data  (smp_we_data),
    .rd_en    (smp_rd_en),
    .rd_slot  (smp_rd_slot),
    .rd_addr  (smp_rd_addr),
    .rd_data  (smp_rd_data)
  );

  logic        ap_we = 1'b0;
  logic        ap_we_slot;
  logic        ap_we_half;
  logic [6:0]  ap_we_addr;
  logic [63:0] ap_we_data;

  cpmd_apriori_store u_apriori (
    .clk      (clk),
    .stall    (stall),
    .we       (ap_we),
    .we_slot  (ap_we_slot),
    .we_half  (ap_we_half),
    .we_addr  (ap_we_addr),
    .we_data  (ap_we_data),
    .rd_en    (ap_rd_en),
    .rd_slot  (ap_rd_slot),
    .rd_addr  (ap_rd_addr),
    .rd_data  (ap_rd_data)
  );

  cpmd_boundary_store u_boundary (
    .clk      (clk),
    .rst      (rst),
    .stall    (stall),
    .clear    (bnd_clear),
    .req      (bnd_req),
    .we       (bnd_we),
    .slot     (bnd_slot),
    .addr     (bnd_addr),
    .wdata    (bnd_wdata),
    .gnt      (bnd_gnt),
    .rdata    (bnd_rdata),
    .rvalid   (bnd_rvalid)
  );

  // Requester 2 stands for the re-estimator
  initial begin
    bnd_req[2]   = 1'b0;
    bnd_we[2]    = 1'b0;
    bnd_slot[2]  = 1'b0;
    bnd_addr[2]  = '0;
    bnd_wdata[2] = '0;
  end

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  cpmd_frame_model model [2];
  cpmd_frame_model cur;
  int              cur_dslot;
  int              errors = 0;

  function automatic logic [159:0] pack(input int v [16]);
    logic [159:0] word;
    for (int s = 0; s < 16; s++) word[10*s +: 10] = 10'(v[s]);
    return word;
  endfunction

  function automatic bit is_metric(input int word);
    return (word < 35) && (word != 31);
  endfunction

  // Step r of engine e, in output order
  function automatic int step_symbol(input int e, input int r);
    int period;
    int k;
    int b;
    period = r / 64;
    k      = (r % 64) / 2;
    b      = r % 2;
    return 512 * e + 256 * b + 32 * period + 31 - k;
  endfunction

  task automatic fail(input string what);
    errors++;
    $error("%0t %s", $time, what);
  endtask

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  int  out_count  [LANES];
  int  done_count [LANES];
  int  out_time   [LANES][STEPS];
  int  first_read [LANES];
  bit  quiet = 1'b0;

  always @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      if (smp_rd_en[e] && !stall && first_read[e] < 0) begin
        first_read[e] = gcount;
      end
      if (out_valid[e]) begin
        int r;
        int n;
        r = out_count[e];
        n = step_symbol(e, r % STEPS);
        if (quiet) begin
          fail($sformatf("engine %0d output after flush", e));
        end else if (r >= STEPS) begin
          fail($sformatf("engine %0d output %0d beyond the pass", e, r));
        end else begin
          if (int'(out_symbol[e]) != n)
            fail($sformatf("engine %0d output %0d: symbol %0d, expected %0d", e, r, out_symbol[e], n));
          if (int'(out_slot[e]) != cur_dslot)
            fail($sformatf("engine %0d symbol %0d: slot %0d", e, n, out_slot[e]));
          if (int'($signed(out_app_hi[e])) != cur.app_hi[n])
            fail($sformatf("engine %0d symbol %0d: app_hi %0d, expected %0d", e, n, $signed(out_app_hi[e]), cur.app_hi[n]));
          if (int'($signed(out_app_lo[e])) != cur.app_lo[n])
            fail($sformatf("engine %0d symbol %0d: app_lo %0d, expected %0d", e, n, $signed(out_app_lo[e]), cur.app_lo[n]));
          if (int'(out_state[e]) != cur.s_star[n] || int'(out_sym[e]) != cur.u_star[n])
            fail($sformatf("engine %0d symbol %0d: soft symbol (%0d, %0d), expected (%0d, %0d)",
                           e, n, out_state[e], out_sym[e], cur.s_star[n], cur.u_star[n]));
          if (int'($signed(out_la_hi[e])) != cur.apriori[2*n] || int'($signed(out_la_lo[e])) != cur.apriori[2*n+1])
            fail($sformatf("engine %0d symbol %0d: a-priori LLRs", e, n));
          if (out_d0[e] !== cur.d0[n] || out_d1[e] !== cur.d1[n])
            fail($sformatf("engine %0d symbol %0d: derotated samples", e, n));
          out_time[e][r] = gcount;
        end
        out_count[e]++;
      end
      if (done[e]) begin
        done_count[e]++;
        if (quiet || out_count[e] != STEPS)
          fail($sformatf("engine %0d done after %0d outputs", e, out_count[e]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Stack addressing and start vectors
  // ------------------------------------------------------------------

  int stack_writes [LANES];
  int stack_reads  [LANES];
  int fwd_loads    [LANES];
  int bwd_loads    [LANES];

  for (genvar e = 0; e < LANES; e++) begin : g_watch
    for (genvar m = 0; m < 2; m++) begin : g_stack
      // Write w holds step w/2 of stream w%2 in stack (w/64)%2, address
      // w%64. Read r takes address 62-2k+b of stack p%2, for k = 1 to 31
      // of period p, since the top word of a window is passed aside.
      always @(posedge clk) begin
        if (g_engine[e].u_engine.g_stack[m].u_stack.ce && !quiet) begin
          logic [5:0]   addr;
          logic [255:0] word;
          addr = g_engine[e].u_engine.g_stack[m].u_stack.addr;
          word = g_engine[e].u_engine.g_stack[m].u_stack.wdata;
          if (g_engine[e].u_engine.g_stack[m].u_stack.we) begin
            int w;
            int n;
            w = stack_writes[e];
            n = 512 * e + 256 * (w % 2) + w / 2;
            if (m != (w / 64) % 2 || int'(addr) != w % 64)
              fail($sformatf("engine %0d stack write %0d to stack %0d address %0d", e, w, m, addr));
            else if (word[159:0] !== pack(cur.alpha[n]) || word[191:160] !== cur.d0[n]
                     || word[223:192] !== cur.d1[n] || int'($signed(word[231:224])) != cur.apriori[2*n]
                     || int'($signed(word[239:232])) != cur.apriori[2*n+1]
                     || int'(word[247:240]) != cur.used_scale[n / 32] || word[255:248] !== 8'd0)
              fail($sformatf("engine %0d stack word of symbol %0d", e, n));
            stack_writes[e]++;
          end else begin
            int r;
            int k;
            r = stack_reads[e];
            k = (r % 62) / 2 + 1;
            if (m != (r / 62) % 2 || int'(addr) != 62 - 2 * k + r % 2)
              fail($sformatf("engine %0d stack read %0d from stack %0d address %0d", e, r, m, addr));
            stack_reads[e]++;
          end
        end
      end
    end

    always @(posedge gated_clk) begin
      if (!rst && !flush && !quiet) begin
        if (g_engine[e].u_engine.u_acs_forward.in_valid && g_engine[e].u_engine.u_acs_forward.in_load) begin
          int n;
          n = 512 * e + 256 * int'(g_engine[e].u_engine.fwd_stream);
          if (g_engine[e].u_engine.u_acs_forward.in_init !== pack(cur.alpha[n]))
            fail($sformatf("engine %0d forward start vector at symbol %0d", e, n));
          fwd_loads[e]++;
        end
        if (g_engine[e].u_engine.u_acs_backward.in_valid && g_engine[e].u_engine.u_acs_backward.in_load) begin
          int n;
          n = 512 * e + 256 * int'(g_engine[e].u_engine.bwd_stream) + int'(g_engine[e].u_engine.bwd_step);
          if (g_engine[e].u_engine.u_acs_backward.in_init !== pack(cur.beta[n]))
            fail($sformatf("engine %0d backward start vector of window %0d", e, n / 32));
          bwd_loads[e]++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Boundary memory shadow and read checks
  // ------------------------------------------------------------------

  logic [255:0] shadow       [2][64];
  bit           shadow_valid [2][64];
  bit           expect_live  [2][3];
  logic [255:0] expect_data  [2][3];
  bit           expect_valid [2][3];
  bit           held_live    [3];
  logic [255:0] held_data    [3];
  bit           held_valid   [3];
  int           engine_waits = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (expect_live[1][i]) begin
        if (bnd_rdata[i] !== expect_data[1][i] || bnd_rvalid[i] !== expect_valid[1][i])
          fail($sformatf("boundary read of requester %0d", i));
        held_live[i]  = 1'b1;
        held_data[i]  = expect_data[1][i];
        held_valid[i] = expect_valid[1][i];
      end else if (held_live[i] && (bnd_rdata[i] !== held_data[i] || bnd_rvalid[i] !== held_valid[i])) begin
        fail($sformatf("boundary read data of requester %0d not held", i));
      end
      expect_live[1][i]  = expect_live[0][i];
      expect_data[1][i]  = expect_data[0][i];
      expect_valid[1][i] = expect_valid[0][i];
      expect_live[0][i]  = 1'b0;
    end

    for (int i = 0; i < 3; i++) begin
      if (i < LANES && bnd_gnt[i] && stall)
        fail($sformatf("engine %0d granted in a stalled cycle", i));
      if (i < LANES && bnd_req[i] && !stall && !bnd_gnt[i])
        engine_waits++;
      if (bnd_gnt[i]) begin
        int s;
        int a;
        s = int'(bnd_slot[i]);
        a = int'(bnd_addr[i]);
        if (bnd_we[i]) begin
          shadow[s][a] = bnd_wdata[i];
          if (is_metric(a)) shadow_valid[s][a] = 1'b1;
        end else begin
          expect_live[0][i]  = 1'b1;
          expect_data[0][i]  = shadow[s][a];
          expect_valid[0][i] = is_metric(a) ? shadow_valid[s][a] : 1'b1;
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (bnd_clear[s]) begin
        for (int a = 0; a < 64; a++) shadow_valid[s][a] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Requester 2 transfers
  // ------------------------------------------------------------------

  bit noise_on = 1'b0;

  task automatic bnd_access(input bit write, input int slot, input int addr,
                            input logic [255:0] data, output logic [255:0] rdata, output bit rvalid);
    bnd_req[2]   <= 1'b1;
    bnd_we[2]    <= write;
    bnd_slot[2]  <= 1'(slot);
    bnd_addr[2]  <= 6'(addr);
    bnd_wdata[2] <= data;
    do @(posedge clk); while (!bnd_gnt[2]);
    bnd_req[2] <= 1'b0;
    repeat (2) @(posedge clk);
    rdata  = bnd_rdata[2];
    rvalid = bnd_rvalid[2];
  endtask

  // Low-priority reads in the middle of a pass
  task automatic noise();
    logic [255:0] rdata;
    bit           rvalid;
    while (noise_on) begin
      @(posedge clk);
      if ($urandom_range(0, 5) == 0) begin
        bnd_access(1'b0, $urandom_range(0, 1), $urandom_range(0, 47), '0, rdata, rvalid);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Memory loading
  // ------------------------------------------------------------------

  task automatic load_samples(input int sslot, input logic [31:0] samples [2048]);
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 256; m++) begin
        @(posedge clk);
        smp_we      <= 1'b1;
        smp_we_slot <= 2'(sslot);
        smp_we_half <= 1'(h);
        smp_we_addr <= 8'(m);
        for (int j = 0; j < 4; j++) smp_we_data[32*j +: 32] <= samples[1024*h + 4*m + j];
      end
    end
    @(posedge clk);
    smp_we <= 1'b0;
  endtask

  task automatic load_apriori(input int dslot, input int la [2048]);
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 128; m++) begin
        @(posedge clk);
        ap_we      <= 1'b1;
        ap_we_slot <= 1'(dslot);
        ap_we_half <= 1'(h);
        ap_we_addr <= 7'(m);
        for (int j = 0; j < 8; j++) ap_we_data[8*j +: 8] <= 8'(la[1024*h + 8*m + j]);
      end
    end
    @(posedge clk);
    ap_we <= 1'b0;
  endtask

  // Estimates of windows 8q to 8q+7 in word 40+q
  task automatic load_estimates(input int dslot);
    logic [255:0] word;
    logic [255:0] rdata;
    bit           rvalid;
    for (int q = 0; q < 4; q++) begin
      word = '0;
      for (int j = 0; j < 8; j++) begin
        int w;
        w = 8 * q + j;
        model[dslot].phase[w]  = $urandom_range(0, 1023);
        model[dslot].timing[w] = $urandom_range(0, 255);
        model[dslot].scale[w]  = $urandom_range(1, 255);
        word[26*j +: 26] = {8'(model[dslot].scale[w]), 8'(model[dslot].timing[w]), 10'(model[dslot].phase[w])};
      end
      bnd_access(1'b1, dslot, 40 + q, word, rdata, rvalid);
    end
  endtask

  // ------------------------------------------------------------------
  // Frames and passes
  // ------------------------------------------------------------------

  int          sslot_of [2];
  logic [31:0] desc_of  [2];

  task automatic new_frame(input int dslot, input int sslot);
    logic [31:0] samples [2048];
    logic [31:0] desc;
    for (int k = 0; k < 2048; k++) samples[k] = $urandom;
    desc = {1'b0, 31'($urandom)};
    if ($urandom_range(0, 3) == 0) desc[30:23] = 8'd0;
    model[dslot]    = new(samples, desc);
    sslot_of[dslot] = sslot;
    desc_of[dslot]  = desc;
    load_samples(sslot, samples);
  endtask

  // Runs the model's pass, keeping its boundary words for the next one
  task automatic predict(input int dslot, input int la [2048]);
    cpmd_frame_model m;
    m = model[dslot];
    m.used_phase  = m.phase;
    m.used_timing = m.timing;
    m.used_scale  = m.scale;
    for (int i = 0; i < 2048; i++) m.apriori[i] = (m.passes_done == 0) ? 0 : la[i];
    for (int n = 0; n < 1024; n++) begin
      m.d0[n] = m.front_end(2 * n);
      m.d1[n] = m.front_end(2 * n + 1);
      m.branch_metrics(n);
    end
    m.run_forward();
    m.run_backward();
    for (int n = 0; n < 1024; n++) m.reduce(n);
    m.passes_done++;
  endtask

  task automatic check_boundary(input int dslot);
    logic [255:0] rdata;
    bit           rvalid;
    for (int a = 0; a < 35; a++) begin
      if (a == 31) continue;
      bnd_access(1'b0, dslot, a, '0, rdata, rvalid);
      if (a < 31) begin
        if (!rvalid || rdata !== {96'd0, pack(model[dslot].beta_word[a])})
          fail($sformatf("slot %0d boundary word %0d", dslot, a));
      end else begin
        if (!rvalid || rdata !== {96'd0, pack(model[dslot].alpha_word[a - 32])})
          fail($sformatf("slot %0d boundary word %0d", dslot, a));
      end
    end
  endtask

  // abort_after > 0 flushes the pass that many cycles after its start
  task automatic run_pass(input int dslot, input int abort_after);
    int  la [2048];
    bit  first_pass;
    int  waited;
    first_pass = (model[dslot].passes_done == 0);
    if (!first_pass) begin
      for (int i = 0; i < 2048; i++) la[i] = $urandom_range(0, 255) - 128;
      load_apriori(dslot, la);
      load_estimates(dslot);
    end
    predict(dslot, la);

    cur       = model[dslot];
    cur_dslot = dslot;
    for (int e = 0; e < LANES; e++) begin
      out_count[e]    = 0;
      done_count[e]   = 0;
      first_read[e]   = -1;
      stack_writes[e] = 0;
      stack_reads[e]  = 0;
      fwd_loads[e]    = 0;
      bwd_loads[e]    = 0;
    end

    @(posedge clk);
    quiet        <= 1'b0;
    pass_pending <= 1'b1;
    pass_dslot   <= 1'(dslot);
    pass_sslot   <= 2'(sslot_of[dslot]);
    pass_first   <= first_pass;
    pass_desc    <= desc_of[dslot];
    noise_on     = 1'b1;
    fork
      noise();
    join_none

    waited = 0;
    if (abort_after > 0) begin
      repeat (abort_after) @(posedge clk);
      flush <= 1'b1;
      quiet <= 1'b1;
      repeat (3) @(posedge clk);
      flush <= 1'b0;
      repeat (700) @(posedge clk);
      noise_on = 1'b0;
      repeat (20) @(posedge clk);
      $display("pass slot %0d flushed after %0d cycles, %0d and %0d steps out", dslot, abort_after,
               out_count[0], out_count[1]);
      return;
    end

    while ((done_count[0] == 0 || done_count[1] == 0) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    noise_on = 1'b0;
    repeat (20) @(posedge clk);

    if (waited >= TIMEOUT) fail("pass did not finish");
    for (int e = 0; e < LANES; e++) begin
      if (out_count[e] != STEPS || done_count[e] != 1)
        fail($sformatf("engine %0d: %0d outputs, %0d done pulses", e, out_count[e], done_count[e]));
      if (stack_writes[e] != STEPS || stack_reads[e] != STEPS - 16)
        fail($sformatf("engine %0d: %0d stack writes, %0d reads", e, stack_writes[e], stack_reads[e]));
      if (fwd_loads[e] != 2 || bwd_loads[e] != 16)
        fail($sformatf("engine %0d: %0d forward and %0d backward loads", e, fwd_loads[e], bwd_loads[e]));
    end

    // Timing budget, in gated cycles from engine 0's first sample read
    if (first_read[1] - first_read[0] != 2)
      fail($sformatf("engine 1 starts %0d cycles after engine 0", first_read[1] - first_read[0]));
    for (int r = 0; r < STEPS; r++) begin
      if (out_time[1][r] - out_time[0][r] != 2) begin
        fail($sformatf("output %0d of engine 1 is %0d cycles after engine 0", r, out_time[1][r] - out_time[0][r]));
        break;
      end
    end
    if (out_time[0][STEPS-1] - first_read[0] > BUDGET_FIRST || out_time[1][STEPS-1] - first_read[0] > BUDGET_LAST)
      fail($sformatf("pass over its cycle budget: %0d and %0d",
                     out_time[0][STEPS-1] - first_read[0], out_time[1][STEPS-1] - first_read[0]));

    check_boundary(dslot);
    $display("pass %0d of slot %0d: last outputs %0d and %0d cycles after the first read, %0d order faults",
             cur.passes_done, dslot, out_time[0][STEPS-1] - first_read[0], out_time[1][STEPS-1] - first_read[0],
             cur.order_faults);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Two frames in the two decoding slots, no stall
    new_frame(0, 1);
    new_frame(1, 2);
    run_pass(0, 0);
    run_pass(1, 0);
    run_pass(0, 0);

    // Stalls and later passes
    stall_percent = 25;
    run_pass(1, 0);
    run_pass(0, 0);
    run_pass(1, 0);

    // A flushed pass, then a fresh frame in its slot
    new_frame(1, 0);
    run_pass(1, 1 + $urandom_range(0, 599));
    new_frame(1, 0);
    run_pass(1, 0);
    run_pass(1, 0);

    if (engine_waits != 0) fail($sformatf("engines waited %0d cycles for the boundary memory", engine_waits));
    if (errors == 0) $display("UNIT PASS");
    else $error("%0d errors", errors);
    $finish;
  end

endmodule
