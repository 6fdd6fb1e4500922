--- a/rtl/bzura_cnn_spine.sv
+++ b/rtl/bzura_cnn_spine.sv
@@ -195,6 +195,13 @@
   end
 
   // SCORES
+  // A score of -512 is taken as -511, so that every field has a 10-bit negation downstream.
+  logic [9:0] symmetric_even;
+  logic [9:0] symmetric_odd;
+
+  assign symmetric_even = {score_even[9:1], score_even[0] | (score_even[9] & ~|score_even[8:1])};
+  assign symmetric_odd = {score_odd[9:1], score_odd[0] | (score_odd[9] & ~|score_odd[8:1])};
+
   for (genvar k = 0; k < 5; k++) begin : g_score
     localparam int PAIR = k / 2;
 
@@ -202,7 +209,7 @@
       if (reset)
         scores[10*k +: 10] <= '0;
       else if (score_pair[PAIR])
-        scores[10*k +: 10] <= (k % 2 == 0) ? score_even : score_odd;
+        scores[10*k +: 10] <= (k % 2 == 0) ? symmetric_even : symmetric_odd;
     end
   end
 
