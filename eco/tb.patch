--- a/tb/cpmd_tb.sv
+++ b/tb/cpmd_tb.sv
@@ -23,6 +23,11 @@
   // synchronizer stages and the port flop
   localparam int RESET_EDGES      = 3;
 
+  // pclk edges from the one that first sees core_rst_n change until a
+  // read of STATUS bit 3 may show it, and until every read must
+  localparam int RESET_BIT_EARLY  = 2;
+  localparam int RESET_BIT_LATE   = 3;
+
   // Core cycles after an acknowledged configuration within which a
   // first pass may still have latched the previous limit
   localparam int LIMIT_SETTLE     = 700;
@@ -242,6 +247,23 @@
     else                                      apb_reset_edges <= 0;
   end
 
+  // pclk edges that first see core_rst_n low and high again
+  int pclk_edges      = 0;
+  int core_low_edge   = -100;
+  int core_high_edge  = -100;
+  bit core_low_seen   = 1'b0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+    if (core_rst_n !== 1'b1 && !core_low_seen) begin
+      core_low_seen = 1'b1;
+      core_low_edge = pclk_edges;
+    end else if (core_rst_n === 1'b1 && core_low_seen) begin
+      core_low_seen  = 1'b0;
+      core_high_edge = pclk_edges;
+    end
+  end
+
   bit core_fall_noted = 1'b1;
   bit apb_fall_noted  = 1'b1;
 
@@ -1165,6 +1187,38 @@
   end
 
   // ------------------------------------------------------------------
+  // STATUS bit 3
+  // ------------------------------------------------------------------
+
+  int reset_bit_reads  = 0;
+  int reset_bit_high   = 0;
+  int reset_bit_either = 0;
+
+  // A read taken at an edge between the two bounds may show either value
+  // (I 4.2), and is only counted.
+  function automatic void check_reset_bit(input logic value, input int taken);
+    int expected;
+    expected = -1;
+    if (core_low_seen) begin
+      if (taken >= core_low_edge + RESET_BIT_LATE) expected = 1;
+      else if (taken < core_low_edge + RESET_BIT_EARLY && taken >= core_high_edge + RESET_BIT_LATE) expected = 0;
+    end else begin
+      if (taken >= core_high_edge + RESET_BIT_LATE) expected = 0;
+      else if (taken < core_high_edge + RESET_BIT_EARLY && taken >= core_low_edge + RESET_BIT_LATE) expected = 1;
+    end
+    reset_bit_reads++;
+    if (value === 1'b1) reset_bit_high++;
+    if (expected < 0) begin
+      reset_bit_either++;
+      note($sformatf("STATUS bit 3 read %b at pclk edge %0d, either allowed: core reset seen at edge %0d, release at edge %0d",
+                     value, taken, core_low_edge, core_high_edge));
+    end else if (value !== 1'(expected)) begin
+      fail($sformatf("STATUS bit 3 read %b at pclk edge %0d, expected %0d: core reset seen at edge %0d, release at edge %0d",
+                     value, taken, expected, core_low_edge, core_high_edge));
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
   // APB driver
   // ------------------------------------------------------------------
 
@@ -1192,6 +1246,10 @@
       fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address, waits));
     rdata = apb_prdata;
     error = apb_pslverr;
+
+    // read data are taken at the edge that raised apb_pready
+    if (!write && address[11:2] == REG_STATUS[11:2] && apb_pready === 1'b1)
+      check_reset_bit(apb_prdata[3], pclk_edges);
     if (!write && $isunknown(apb_prdata))
       fail($sformatf("apb_prdata unknown on a read of 0x%03h: %h", address, apb_prdata));
     if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown at apb_pready");
@@ -1736,14 +1794,16 @@
   endfunction
 
   task automatic core_reset_pulse(input int hold, input int limit_after);
-    int waits;
-    int offset;
+    int          waits;
+    int          offset;
+    logic [31:0] data;
     offset = test_random.range(50, func_period_ps - 50);
     @(negedge core_clk);
     #(offset * 1ps);
     core_reset_begin();
     note($sformatf("core reset asserted %0d ps after a falling edge", offset));
     wait_core(hold);
+    apb_read(REG_STATUS, data);
     apb_check(REG_CONFIG, config_value, '1, "CONFIG during core reset");
     apb_check(REG_IRQ_ENABLE, 32'(irq_enable), '1, "IRQ_ENABLE during core reset");
     apb_check(REG_ID, ID_VALUE, '1, "ID during core reset");
@@ -1827,6 +1887,28 @@
     check_status(1'b1);
   endtask
 
+  // STATUS read every third pclk edge through an idle core reset, from
+  // a chosen edge after it is asserted and after it is released, the
+  // release's first read in its first pclk cycle
+  task automatic idle_reset_reads(input int shift);
+    int          offset;
+    logic [31:0] data;
+    offset = test_random.range(500, 9500);
+    @(negedge pclk);
+    #(offset * 1ps);
+    core_reset_begin();
+    note($sformatf("idle core reset asserted %0d ps after a pclk falling edge", offset));
+    wait_pclk(shift);
+    repeat (4) apb_read(REG_STATUS, data);
+    @(negedge core_clk);
+    core_release = 1'b1;
+    wait (core_rst_n === 1'b1);
+    wait_pclk(shift);
+    repeat (4) apb_read(REG_STATUS, data);
+    wait_link();
+    expect_link = 1'b1;
+  endtask
+
   task automatic run_core_reset();
     cycle_limit = 80000;
     start_run();
@@ -1847,6 +1929,8 @@
     wait_frames_done(frames_done + 3);
     finish_checks();
 
+    for (int shift = 0; shift < 3; shift++) idle_reset_reads(shift);
+
     // a handover cut short, then one frame at the limit written behind it
     cut_handover(5, 2);
     expect_next_limit(2);
@@ -1903,6 +1987,7 @@
       if (data !== ID_VALUE || error !== 1'b0)
         fail($sformatf("ID after APB reset: read %h, error %b", data, error));
     end
+    apb_read(REG_STATUS, data);
   endtask
 
   task automatic run_apb_reset();
@@ -2137,6 +2222,8 @@
     run_ended = 1'b1;
     note($sformatf("%s: %0d frames done, %0d aborted, %0d passes and %0d beats checked",
                    test_name, frames_done, frames_aborted, passes_checked, beats_checked));
+    note($sformatf("STATUS bit 3 read %0d times, %0d of them 1, %0d at an edge that allows either",
+                   reset_bit_reads, reset_bit_high, reset_bit_either));
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
--- a/tb/unit/cpmd_control_tb.sv
+++ b/tb/unit/cpmd_control_tb.sv
@@ -527,7 +527,7 @@
     #1;
     core_rst_n = 1'b0;
     pclk_cycles(10);
-    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS frozen in core reset");
+    expect_read(ADDR_STATUS, 32'h0000_000B, "STATUS frozen in core reset, bit 3 set");
     expect_read(ADDR_FRAMES_DONE, 32'd65535, "counter frozen in core reset");
     if (cfg_valid !== 1'b0) begin
       fail("cfg_valid high in core reset");
