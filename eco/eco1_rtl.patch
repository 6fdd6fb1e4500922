--- a/rtl/bzura.sv
+++ b/rtl/bzura.sv
@@ -57,6 +57,8 @@
   logic [1:0]  word_jet;
   logic [11:0] word_crossing;
   logic        word_bank;
+  logic        event_open;
+  logic [11:0] event_crossing;
   logic [11:0] word_em;
   logic [11:0] word_had;
   logic [11:0] word_eta;
@@ -85,6 +87,8 @@
     .word_jet      (word_jet),
     .word_crossing (word_crossing),
     .word_bank     (word_bank),
+    .event_open    (event_open),
+    .event_crossing(event_crossing),
     .word_em       (word_em),
     .word_had      (word_had),
     .word_eta      (word_eta),
@@ -105,6 +109,7 @@
   logic        cnn_start;
   logic        flush;
   logic        send;
+  logic        send_empty;
   logic [11:0] send_crossing;
   logic [1:0]  send_jet;
 
@@ -117,6 +122,9 @@
     .word_jet      (word_jet),
     .word_crossing (word_crossing),
     .word_bank     (word_bank),
+    .word_present  (word_present),
+    .event_open    (event_open),
+    .event_crossing(event_crossing),
     .frame_locked  (frame_locked),
     .frame_slot    (frame_slot),
     .slot_first    (slot_first),
@@ -133,6 +141,7 @@
     .cnn_start     (cnn_start),
     .flush         (flush),
     .send          (send),
+    .send_empty    (send_empty),
     .send_crossing (send_crossing),
     .send_jet      (send_jet)
   );
@@ -282,6 +291,7 @@
     .scores_valid  (scores_valid),
     .scores        (scores),
     .send          (send),
+    .send_empty    (send_empty),
     .send_crossing (send_crossing),
     .send_jet      (send_jet),
     .out_valid     (out_valid),
--- a/rtl/bzura_input.sv
+++ b/rtl/bzura_input.sv
@@ -24,6 +24,8 @@
   output logic [1:0]  word_jet,
   output logic [11:0] word_crossing,
   output logic        word_bank,
+  output logic        event_open,
+  output logic [11:0] event_crossing,
   output logic [11:0] word_em,
   output logic [11:0] word_had,
   output logic [11:0] word_eta,
@@ -87,8 +89,6 @@
 
   // FRAMING RULES
 
-  logic        event_open;
-  logic [11:0] event_crossing;
   logic        event_bank;
   logic        taken;
   logic        opens;
--- a/rtl/bzura_output.sv
+++ b/rtl/bzura_output.sv
@@ -11,6 +11,7 @@
 
   // Send strobe from the scheduler
   input  logic        send,
+  input  logic        send_empty,
   input  logic [11:0] send_crossing,
   input  logic [1:0]  send_jet,
 
@@ -19,6 +20,13 @@
   output logic [63:0] out_data
 );
 
+  // SEND
+
+  // An empty slot's word is dropped by a flush, the re-lock that its decode left out.
+  logic send_word;
+
+  assign send_word = send | (send_empty & ~flush);
+
   // HELD SCORES
 
   logic [49:0] held_scores;
@@ -37,7 +45,7 @@
   // same insertion delay.
   bzura_clock_gate u_port_gate (
     .clk         (clk),
-    .enable      (reset | send | out_valid),
+    .enable      (reset | send_word | out_valid),
     .test_enable (scan_enable),
     .gated_clk   (port_clk)
   );
@@ -48,8 +56,8 @@
       out_data <= 64'd0;
     end
     else begin
-      out_valid <= send;
-      out_data <= send ? {send_crossing, send_jet, held_scores} : 64'd0;
+      out_valid <= send_word;
+      out_data <= send_word ? {send_crossing, send_jet, send ? held_scores : 50'd0} : 64'd0;
     end
 
   // SCORES READY AT THE SEND
--- a/rtl/bzura_scheduler.sv
+++ b/rtl/bzura_scheduler.sv
@@ -10,6 +10,9 @@
   input  logic [1:0]  word_jet,
   input  logic [11:0] word_crossing,
   input  logic        word_bank,
+  input  logic        word_present,
+  input  logic        event_open,
+  input  logic [11:0] event_crossing,
 
   // Frame position of the word in the port register
   output logic        frame_locked,
@@ -30,6 +33,7 @@
   output logic        cnn_start,
   output logic        flush,
   output logic        send,
+  output logic        send_empty,
   output logic [11:0] send_crossing,
   output logic [1:0]  send_jet
 );
@@ -119,11 +123,35 @@
     else if (word_accept)
       jet_valid[word_jet] <= 1'b1;
 
-  always_ff @(posedge clk)
+  // A slot is also loaded at its start, with the open event's crossing number when no word is in
+  // the port register, so that an empty slot of the event sends it.
+  logic [11:0] context_crossing;
+
+  assign context_crossing = word_present ? word_crossing : event_crossing;
+
+  always_ff @(posedge clk) begin
     if (word_first) begin
-      jet_crossing[word_jet] <= word_crossing;
+      jet_crossing[word_jet] <= context_crossing;
       jet_bank[word_jet] <= word_bank;
     end
+    if (slot_clear) begin
+      jet_crossing[frame_slot] <= context_crossing;
+      jet_bank[frame_slot] <= word_bank;
+    end
+  end
+
+  // SLOT MEMBERSHIP
+
+  // A slot whose start falls inside an open event sends a word even with no constituent. The flush
+  // clears it a cycle after the re-lock, which is early enough because a re-lock restarts the slot
+  // counter at 1, away from both the slot start and the send decode.
+  logic [3:0] slot_open;
+
+  always_ff @(posedge clk)
+    if (reset | flush)
+      slot_open <= 4'd0;
+    else if (slot_clear)
+      slot_open[frame_slot] <= event_open;
 
   // One counter serves every slot, because a word count is needed only up
   // to the binning start of its own slot. It is cleared at the end of a slot,
@@ -146,6 +174,7 @@
   logic       binning_due;
   logic       cnn_due;
   logic       send_due;
+  logic       send_empty_due;
 
   // A re-lock in this cycle abandons every jet, so it blocks every decode.
   assign live = frame_locked & ~word_relock;
@@ -156,12 +185,17 @@
   assign cnn_due = live & jet_valid[frame_slot] & (slot_cycle == 8'(CNN_DECODE));
   assign send_due = live & jet_valid[send_slot] & (slot_cycle == 8'(SEND_CYCLE));
 
+  // The re-lock term is left out here and applied one cycle later as flush, in the output stage.
+  // A slot is open only in a locked frame.
+  assign send_empty_due = slot_open[send_slot] & ~jet_valid[send_slot] & (slot_cycle == 8'(SEND_CYCLE));
+
   always_ff @(posedge clk)
     if (reset) begin
       axis_start <= 1'b0;
       binning_start <= 1'b0;
       cnn_start <= 1'b0;
       send <= 1'b0;
+      send_empty <= 1'b0;
       flush <= 1'b0;
     end
     else begin
@@ -169,6 +203,7 @@
       binning_start <= binning_due;
       cnn_start <= cnn_due;
       send <= send_due;
+      send_empty <= send_empty_due;
       flush <= word_relock;
     end
 
@@ -180,7 +215,7 @@
     end
 
   always_ff @(posedge clk)
-    if (send_due) begin
+    if (send_due | send_empty_due) begin
       send_jet <= send_slot;
       send_crossing <= jet_crossing[send_slot];
     end
@@ -224,12 +259,15 @@
     else
       cycle_count <= cycle_count + 32'd1;
 
-  always_ff @(posedge clk)
+  always_ff @(posedge clk) begin
+    if (slot_clear)
+      slot_start_count[frame_slot] <= cycle_count;
     if (word_first)
       slot_start_count[word_jet] <= cycle_count - (word_relock ? 32'd0 : 32'(slot_cycle));
+  end
 
   always_ff @(posedge clk)
-    if (send & ~reset)
+    if ((send | send_empty & ~flush) & ~reset)
       assert (cycle_count - slot_start_count[send_jet] == 32'(SCORE_OUT - PORT_STAGES - OUTPUT_STAGES))
         else $error("score word off its fixed offset");
 
