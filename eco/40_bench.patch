--- a/tb/bulldog_var_tb.sv
+++ b/tb/bulldog_var_tb.sv
@@ -29,6 +29,12 @@
   localparam real MIN_RESET_NS   = 40.0;
   localparam real EDGE_GUARD_NS  = 0.004;
   localparam real DRIVE_DELAY_NS = 0.25;
+  localparam int  PARITY_BIT     = 61;
+  localparam int  FIRST_BIT      = 62;
+  localparam int  REPORT_BIT     = 63;
+
+  // Cases of the patched source copy, named from the project's root
+  localparam string CASE_DIR     = "build/eco2/src/tests/cases/";
 
   // ==========================================================================
   // Ports
@@ -77,6 +83,7 @@
   // ==========================================================================
 
   string       test_name;
+  string       case_dir;
   int unsigned seed;
   int unsigned random_state;
   int          error_count;
@@ -195,8 +202,8 @@
     string results_path;
     int    result_segments;
 
-    beats_path   = {"tests/cases/", name, "/beats.hex"};
-    results_path = {"tests/cases/", name, "/results.hex"};
+    beats_path   = {case_dir, name, "/beats.hex"};
+    results_path = {case_dir, name, "/results.hex"};
     for (int i = 0; i < MAX_BEATS; i++)
       beat_memory[i] = '0;
     for (int i = 0; i < MAX_RESULTS; i++)
@@ -273,6 +280,7 @@
   int       fab_reset_count;
   int       core_reset_count;
   int       words_received;
+  int       case_parity_words;
   int       words_lost_core;
   int       words_lost_fab;
   int       fab_gaps_used;
@@ -302,7 +310,24 @@
     instance_count++;
   endfunction
 
+  // Bit 61 of the cases holds only for the parity run from the power-on
+  // reset, so it is left out of the compare after a fab reset and in every
+  // instance after the first. The frame parity check covers it there.
+  function automatic bit case_parity_known(int index);
+    return index == 0 && fab_reset_count == 0;
+  endfunction
+
+  function automatic bit word_matches(logic [64:0] word, int index, int position);
+    logic [64:0] mask;
+    mask = '1;
+    if (!case_parity_known(index))
+      mask[PARITY_BIT] = 1'b0;
+    return (word & mask) === (expected_word(index, position) & mask);
+  endfunction
+
   function automatic void accept_word(int index, int position);
+    if (case_parity_known(index))
+      case_parity_words++;
     if (index != board_instance)
       words_lost_core += instance_length(board_instance) - board_position;
     board_instance = index;
@@ -330,12 +355,13 @@
     words_received++;
     if (verbose)
       $display("%0.3f ns: word %0d %s", $realtime, words_received, word_text(word));
+    check_parity(data);
     last_take_cycle = core_cycles;
     last_take_time  = $realtime;
     gap_limit       = fab_gap_limit;
     fab_gap_limit   = 0;
 
-    if (board_position < instance_length(board_instance) && word === expected_word(board_instance, board_position)) begin
+    if (board_position < instance_length(board_instance) && word_matches(word, board_instance, board_position)) begin
       accept_word(board_instance, board_position);
       return;
     end
@@ -343,7 +369,7 @@
     for (int index = board_instance; index < instance_count; index++) begin
       for (int position = (index == board_instance) ? board_position + 1 : 0;
            position < instance_length(index); position++) begin
-        if (word === expected_word(index, position)) begin
+        if (word_matches(word, index, position)) begin
           gap = (index == board_instance) ? position - board_position : position;
           if (index > board_instance && position == 0) begin
             accept_word(index, position);
@@ -379,6 +405,37 @@
   endfunction
 
   // ==========================================================================
+  // Frame parity
+  // ==========================================================================
+
+  // The bench keeps its own parity from the words it takes. Only rst_fab_n
+  // clears it, because a core reset leaves the m_axis register as it is.
+  logic frame_parity;
+  int   frames_since_fab_reset;
+  int   frame_starts;
+  int   parity_set_words;
+
+  always @(negedge rst_fab_n) begin
+    frame_parity           = 1'b0;
+    frames_since_fab_reset = 0;
+  end
+
+  function automatic void check_parity(logic [63:0] data);
+    if (data[FIRST_BIT] === 1'b1) begin
+      frame_parity = !frame_parity;
+      frames_since_fab_reset++;
+      frame_starts++;
+    end
+    if (data[PARITY_BIT] === 1'b1)
+      parity_set_words++;
+    if (data[PARITY_BIT] !== frame_parity)
+      fail($sformatf("word %0d: bit 61 is %b, the frame parity is %b after %0d frame starts since rst_fab_n (%016h)",
+                     words_received, data[PARITY_BIT], frame_parity, frames_since_fab_reset, data));
+    if (data[REPORT_BIT] === 1'b1 && data[60:52] !== '0)
+      fail($sformatf("word %0d: report word with bits 60:52 = %03h (%016h)", words_received, data[60:52], data));
+  endfunction
+
+  // ==========================================================================
   // Source
   // ==========================================================================
 
@@ -1216,6 +1273,11 @@
     words_lost_core  = 0;
     words_lost_fab   = 0;
     fab_gaps_used    = 0;
+    case_parity_words      = 0;
+    frame_parity           = 1'b0;
+    frames_since_fab_reset = 0;
+    frame_starts           = 0;
+    parity_set_words       = 0;
     beats_taken      = 0;
     detection_packets_taken = 0;
     in_detection_packet     = 1'b0;
@@ -1229,6 +1291,8 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = CASE_DIR;
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
@@ -1298,6 +1362,10 @@
              beats_taken, words_received, instance_count, core_reset_count, fab_reset_count);
     $display("summary: %0d words cut by core resets, %0d lost in %0d fab gaps, %0.1f ns simulated",
              words_lost_core, words_lost_fab, fab_gaps_used, $realtime);
+    if (words_received > 0 && frame_starts == 0)
+      fail("no word received had bit 62 set");
+    $display("frame parity: %0d words checked, %0d frame starts, %0d words with bit 61 set, %0d compared with the case's bit 61",
+             words_received, frame_starts, parity_set_words, case_parity_words);
     if (error_count == 0)
       $display("BENCH PASS");
     else
