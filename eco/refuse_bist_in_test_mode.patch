--- a/rtl/tsc_core.sv
+++ b/rtl/tsc_core.sv
@@ -169,8 +169,9 @@
     .seed            (seed)
   );
 
-  // A BIST start is refused in the cycle that an enable write lands
-  assign enable_block = ctrl_enable | enable_commit;
+  // A BIST start is refused in the cycle that an enable write lands, and
+  // in test mode, where A_BIST_EN is held low and no macro would be tested
+  assign enable_block = ctrl_enable | enable_commit | test_mode;
 
   // ------------------------------------------------------------------------
   // Acquisition
--- a/tb/hualpen_tsc_tb.sv
+++ b/tb/hualpen_tsc_tb.sv
@@ -2066,6 +2066,7 @@
   task automatic test_testmode();
     logic [127:0] dout;
     bit           shifting;
+    longint       start;
 
     // Normal mode first, for comparison
     select_over_reset();
@@ -2097,6 +2098,18 @@
     tap_dr(32, '0, dout);
     if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("test mode: IDCODE %08h", dout[31:0]));
     check_stat_reset("test mode");
+
+    // A BIST start is refused. A_BIST_EN shows at no pin, so the start is
+    // judged by MBIST_STAT, REFUSED alone, and by BIST_BUSY in STATUS reads
+    // that span the length of a run.
+    tap_bist_start();
+    start = cycle;
+    fork
+      check_stat(4'b0100, "test mode, BIST start");
+      while (cycle - start < 11000)
+        check_reg(ADDR_STATUS, 16'(ST_IDLE), 16'hFFFF, "test mode, STATUS after a BIST start");
+    join
+    check_stat(4'b0100, "test mode, a run's length after a BIST start");
     tap_ir(IR_IDCODE);
 
     // Shift with scan_en toggled. On the netlist every scanned register then
