--- a/tb/bulldog_var_tb.sv
+++ b/tb/bulldog_var_tb.sv
@@ -29,6 +29,10 @@
   localparam real MIN_RESET_NS   = 40.0;
   localparam real EDGE_GUARD_NS  = 0.004;
   localparam real DRIVE_DELAY_NS = 0.25;
+  localparam int  TIE_BIT        = 60;
+
+  // Cases of the patched source copy, named from the project's root
+  localparam string CASE_DIR     = "build/eco1/src/tests/cases/";
 
   // ==========================================================================
   // Ports
@@ -189,14 +193,15 @@
   int          segment_beat_end     [MAX_SEGMENTS];
   int          segment_result_first [MAX_SEGMENTS];
   int          segment_result_end   [MAX_SEGMENTS];
+  int          expected_ties;
 
   task automatic load_case(string name);
     string beats_path;
     string results_path;
     int    result_segments;
 
-    beats_path   = {"tests/cases/", name, "/beats.hex"};
-    results_path = {"tests/cases/", name, "/results.hex"};
+    beats_path   = {CASE_DIR, name, "/beats.hex"};
+    results_path = {CASE_DIR, name, "/results.hex"};
     for (int i = 0; i < MAX_BEATS; i++)
       beat_memory[i] = '0;
     for (int i = 0; i < MAX_RESULTS; i++)
@@ -248,6 +253,14 @@
     if (result_segments != segment_count)
       fail($sformatf("case %s: %0d beat segments but %0d result segments", name, segment_count, result_segments));
 
+    // tie flags of the expected words, never on a report
+    expected_ties = 0;
+    for (int i = 0; i < result_count; i++) begin
+      if (result_memory[i][TIE_BIT] && result_memory[i][63])
+        fail($sformatf("case %s: expected report word %0d has the tie flag", name, i));
+      expected_ties += int'(result_memory[i][TIE_BIT]);
+    end
+
     $display("case %s: %0d beats, %0d expected words, %0d segments", name, beat_count, result_count, segment_count);
   endtask
 
@@ -273,6 +286,7 @@
   int       fab_reset_count;
   int       core_reset_count;
   int       words_received;
+  int       tie_words_received;
   int       words_lost_core;
   int       words_lost_fab;
   int       fab_gaps_used;
@@ -328,6 +342,8 @@
 
     word = {last, data};
     words_received++;
+    if (data[TIE_BIT])
+      tie_words_received++;
     if (verbose)
       $display("%0.3f ns: word %0d %s", $realtime, words_received, word_text(word));
     last_take_cycle = core_cycles;
@@ -1213,6 +1229,7 @@
     fab_reset_count  = 0;
     core_reset_count = 0;
     words_received   = 0;
+    tie_words_received = 0;
     words_lost_core  = 0;
     words_lost_fab   = 0;
     fab_gaps_used    = 0;
@@ -1298,6 +1315,8 @@
              beats_taken, words_received, instance_count, core_reset_count, fab_reset_count);
     $display("summary: %0d words cut by core resets, %0d lost in %0d fab gaps, %0.1f ns simulated",
              words_lost_core, words_lost_fab, fab_gaps_used, $realtime);
+    $display("tie flags: %0d words received with bit 60 set, %0d in the case's %0d expected words",
+             tie_words_received, expected_ties, result_count);
     if (error_count == 0)
       $display("BENCH PASS");
     else
