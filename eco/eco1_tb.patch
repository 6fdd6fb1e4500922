--- a/tb/bzura_tb.sv
+++ b/tb/bzura_tb.sv
@@ -50,11 +50,13 @@
   logic [159:0] ring_lines [int];
   logic [159:0] out_lines [int];
   logic [159:0] ringout_lines [int];
+  logic [159:0] event_lines [int];
 
   int core_count;
   int ring_count;
   int out_count;
   int ringout_count;
+  int event_count;
 
   string  test_name;
   string  case_folder;
@@ -88,6 +90,14 @@
   logic new_set_seen;
   int   ring_checked;
 
+  int         event_next;
+  logic [3:0] event_seen;                 // jet indices seen in the current event
+  int         event_checked;
+  int         slot_listed;
+  int         slot_seen;
+  int         empty_listed;
+  int         empty_seen;
+
   logic        first_score_seen;
   logic        load_sustained;
   logic [11:0] first_crossing;
@@ -106,6 +116,8 @@
     $display("test %s: %0d core cycles, %0d ring cycles", test_name, core_cycles, ring_cycles);
     $display("score words %0d of %0d checked (%0d on a new weight set), ring cycles checked %0d",
              score_count, out_count, new_set_count, ring_checked);
+    $display("events %0d of %0d complete, slot words %0d of %0d, empty-slot words %0d of %0d",
+             event_checked, event_count, slot_seen, slot_listed, empty_seen, empty_listed);
     $display("mismatches %0d", error_count);
     if (test_name == "workload" && interval_count > 0)
       $display("FIGURE jet_interval_cycles %0d", max_interval);
@@ -196,12 +208,69 @@
       load_file("out.hex", 159, out_lines, out_count);
     if (!run_over)
       load_file("ringout.hex", 71, ringout_lines, ringout_count);
+    if (!run_over)
+      load_file("events.hex", 83, event_lines, event_count);
   endtask
 
   function automatic logic [31:0] line_cycle(int index, int count, logic [31:0] cycle);
     return (index < count) ? cycle : END_MARK;
   endfunction
 
+  // EVENT SLOTS
+  // Each line of events.hex gives the span of an event's score words, its crossing number, the
+  // jet indices that must each send one word, and those of them that are empty slots.
+  function automatic int event_first(int index);
+    return int'(event_lines[index][83:52]);
+  endfunction
+
+  function automatic int event_last(int index);
+    return int'(event_lines[index][51:20]);
+  endfunction
+
+  task automatic close_event();
+    logic [3:0] listed;
+
+    listed = event_lines[event_next][7:4];
+    if (event_seen !== listed)
+      mismatch($sformatf("jet indices sent by the event of crossing %h", event_lines[event_next][19:8]),
+               event_first(event_next), {60'd0, listed}, {60'd0, event_seen});
+    else
+      event_checked++;
+    event_next++;
+    event_seen = 4'd0;
+  endtask
+
+  task automatic check_event(int cycle);
+    logic [3:0]  jet_bit;
+    logic [11:0] crossing;
+
+    while (event_next < event_count && cycle > event_last(event_next))
+      close_event();
+    if (event_next >= event_count || cycle < event_first(event_next)) begin
+      mismatch("score word outside every listed event", cycle, 64'd0, out_data);
+      return;
+    end
+
+    jet_bit = 4'b0001 << out_data[51:50];
+    crossing = event_lines[event_next][19:8];
+    if (out_data[63:52] !== crossing)
+      mismatch("crossing number of the event", cycle, {crossing, 52'd0}, out_data);
+    else if ((jet_bit & event_lines[event_next][7:4]) == 4'd0)
+      mismatch("jet index not a slot of the event", cycle, {60'd0, event_lines[event_next][7:4]}, out_data);
+    else if ((jet_bit & event_seen) != 4'd0)
+      mismatch("second word for one slot of the event", cycle, {60'd0, event_seen}, out_data);
+    else begin
+      event_seen = event_seen | jet_bit;
+      slot_seen++;
+      if ((jet_bit & event_lines[event_next][3:0]) != 4'd0) begin
+        if (out_data[49:0] !== 50'd0)
+          mismatch("scores of an empty slot", cycle, {out_data[63:50], 50'd0}, out_data);
+        else
+          empty_seen++;
+      end
+    end
+  endtask
+
   // CORE DOMAIN
   task automatic check_core(int cycle);
     logic checking;
@@ -249,6 +318,9 @@
         mismatch("out_data while idle", cycle, 64'd0, out_data);
     end
 
+    if (checking && out_valid === 1'b1)
+      check_event(cycle);
+
     // Throughput counts only from the second event on, because the first may be partial.
     if (checking && out_valid === 1'b1) begin
       if (!first_score_seen) begin
@@ -360,6 +432,11 @@
       finish_run("ring_out lines listed past the end of the run");
     if (test_name == "workload" && interval_count == 0)
       finish_run("no sustained load seen in the workload");
+    while (event_next < event_count)
+      close_event();
+    if (slot_seen != slot_listed || empty_seen != empty_listed)
+      finish_run($sformatf("%0d of %0d slot words and %0d of %0d empty-slot words seen",
+                           slot_seen, slot_listed, empty_seen, empty_listed));
     finish_run("");
   endtask
 
@@ -375,10 +452,18 @@
     if (run_over)
       return;
 
-    case_folder = {"tests/cases/", test_name};
+    case_folder = {"tests/cases/eco1/", test_name};
     load_cases();
     if (run_over)
       return;
+    for (int index = 0; index < event_count; index++) begin
+      slot_listed += $countones(event_lines[index][7:4]);
+      empty_listed += $countones(event_lines[index][3:0]);
+    end
+    if (slot_listed != out_count)
+      setup_error($sformatf("events.hex lists %0d slot words and out.hex %0d", slot_listed, out_count));
+    if (run_over)
+      return;
     core_cycles = int'(run_lines[0]);
     ring_ps = longint'(run_lines[1]);
     if (ring_ps < 2)
@@ -426,6 +511,14 @@
     new_set_count = 0;
     new_set_seen = 1'b0;
     ring_checked = 0;
+    event_next = 0;
+    event_seen = 4'd0;
+    event_checked = 0;
+    slot_listed = 0;
+    slot_seen = 0;
+    empty_listed = 0;
+    empty_seen = 0;
+    event_count = 0;
     first_score_seen = 1'b0;
     load_sustained = 1'b0;
     first_crossing = 12'd0;
