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
