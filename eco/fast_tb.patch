--- a/tb/bzura_tb.sv
+++ b/tb/bzura_tb.sv
@@ -60,6 +60,7 @@
 
   string  test_name;
   string  case_folder;
+  string  cases_root;
   real    period_ns;
   longint core_ps;
   longint ring_ps;
@@ -453,7 +454,10 @@
     if (run_over)
       return;
 
-    case_folder = {"tests/cases/eco2/", test_name};
+    // The case folder comes from +cases=FOLDER, ECO 2's folder without it.
+    cases_root = "tests/cases/eco2";
+    void'($value$plusargs("cases=%s", cases_root));
+    case_folder = {cases_root, "/", test_name};
     load_cases();
     if (run_over)
       return;
