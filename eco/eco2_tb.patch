--- a/tb/bzura_tb.sv
+++ b/tb/bzura_tb.sv
@@ -446,13 +446,14 @@
       setup_error("no +test=NAME given");
     period_ns = 0.693;
     void'($value$plusargs("period_ns=%f", period_ns));
-    core_ps = longint'(period_ns * 1000.0 + 0.5);
+    // A cast from real rounds to the nearest integer, so no half is added before it.
+    core_ps = longint'(period_ns * 1000.0);
     if (core_ps < 2)
       setup_error("+period_ns is too small");
     if (run_over)
       return;
 
-    case_folder = {"tests/cases/eco1/", test_name};
+    case_folder = {"tests/cases/eco2/", test_name};
     load_cases();
     if (run_over)
       return;
--- a/tb/bzura_xcheck_tb.sv
+++ b/tb/bzura_xcheck_tb.sv
@@ -68,7 +68,8 @@
           report("out_valid", cycle, {63'd0, out_valid});
         if (out_data !== 64'd0)
           report("out_data", cycle, out_data);
-        if (scan_out !== 16'd0)
+        // A netlist's scan outputs are the chain ends, which need not be reset in the functional mode
+        if (scan_out !== 16'd0 && !$test$plusargs("netlist"))
           report("scan_out", cycle, {48'd0, scan_out});
       end
       rst_n = cycle >= RESET_CYCLES;
