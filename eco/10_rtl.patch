diff -ruN a/rtl/center_reduction.sv b/rtl/center_reduction.sv
--- a/rtl/center_reduction.sv
+++ b/rtl/center_reduction.sv
@@ -194,6 +194,8 @@
   logic [GROUPS-1:0][1:0]             group_lane;
   logic [GROUPS-1:0][MAGNITUDE_W-1:0] group_best_magnitude;
   logic [GROUPS-1:0][1:0]             group_best_lane;
+  logic [GROUPS-1:0]                  group_tie;
+  logic [GROUPS-1:0]                  group_best_tie;
 
   for (genvar group = 0; group < GROUPS; group++) begin : g_group
     localparam int MEMBERS = (LANES - 4 * group < 4) ? LANES - 4 * group : 4;
@@ -210,8 +212,10 @@
     ) u_argmax (
       .magnitude      (lane_magnitude[4*group +: MEMBERS]),
       .payload        (member_index),
+      .tie            ('0),
       .best_magnitude (group_best_magnitude[group]),
-      .best_payload   (group_best_lane[group])
+      .best_payload   (group_best_lane[group]),
+      .best_tie       (group_best_tie[group])
     );
   end
 
@@ -219,9 +223,11 @@
     if (!rst_n) begin
       group_magnitude <= '0;
       group_lane      <= '0;
+      group_tie       <= '0;
     end else begin
       group_magnitude <= group_best_magnitude;
       group_lane      <= group_best_lane;
+      group_tie       <= group_best_tie;
     end
   end
 
@@ -234,6 +240,8 @@
   logic [LANE_W-1:0]             cycle_best_lane;
   logic [MAGNITUDE_W-1:0]        cycle_magnitude;
   logic [LANE_W-1:0]             cycle_lane;
+  logic                          cycle_best_tie;
+  logic                          cycle_tie;
 
   for (genvar group = 0; group < GROUPS; group++) begin : g_payload
     assign group_payload[group] = {GROUP_W'(group), group_lane[group]};
@@ -245,17 +253,21 @@
   ) u_argmax_groups (
     .magnitude      (group_magnitude),
     .payload        (group_payload),
+    .tie            (group_tie),
     .best_magnitude (cycle_best_magnitude),
-    .best_payload   (cycle_best_lane)
+    .best_payload   (cycle_best_lane),
+    .best_tie       (cycle_best_tie)
   );
 
   always_ff @(posedge stage_clk[5] or negedge rst_n) begin
     if (!rst_n) begin
       cycle_magnitude <= '0;
       cycle_lane      <= '0;
+      cycle_tie       <= 1'b0;
     end else begin
       cycle_magnitude <= cycle_best_magnitude;
       cycle_lane      <= cycle_best_lane;
+      cycle_tie       <= cycle_best_tie;
     end
   end
 
@@ -269,6 +281,7 @@
   logic                   take;
   logic [MAGNITUDE_W-1:0] best_magnitude;
   logic [HYP_W-1:0]       best_hypothesis;
+  logic                   best_tie;
 
   // An earlier cycle keeps the best on equal magnitudes
   assign cycle_base       = stage_first[5] ? '0 : next_base;
@@ -280,11 +293,15 @@
       next_base       <= '0;
       best_magnitude  <= '0;
       best_hypothesis <= '0;
+      best_tie        <= 1'b0;
     end else begin
       next_base <= cycle_base + HYP_W'(LANES);
       if (take) begin
         best_magnitude  <= cycle_magnitude;
         best_hypothesis <= cycle_hypothesis;
+        best_tie        <= cycle_tie;
+      end else if (cycle_magnitude == best_magnitude) begin
+        best_tie <= 1'b1;
       end
     end
   end
@@ -380,6 +397,7 @@
     if (!exit_template[63]) begin
       result_data[HYP_W-1:0]                 = best_hypothesis;
       result_data[HYP_W+MAGNITUDE_W-1:HYP_W] = best_magnitude;
+      result_data[60]                        = best_tie;
     end
   end
 
diff -ruN a/rtl/reduction_argmax.sv b/rtl/reduction_argmax.sv
--- a/rtl/reduction_argmax.sv
+++ b/rtl/reduction_argmax.sv
@@ -11,8 +11,10 @@
 ) (
   input  logic [COUNT-1:0][MAGNITUDE_W-1:0] magnitude,
   input  logic [COUNT-1:0][PAYLOAD_W-1:0]   payload,
+  input  logic [COUNT-1:0]                  tie,
   output logic [MAGNITUDE_W-1:0]            best_magnitude,
-  output logic [PAYLOAD_W-1:0]              best_payload
+  output logic [PAYLOAD_W-1:0]              best_payload,
+  output logic                              best_tie
 );
 
   localparam int LEVELS = $clog2(COUNT);
@@ -20,6 +22,7 @@
 
   logic [MAGNITUDE_W-1:0] node_magnitude [LEVELS+1][LEAVES];
   logic [PAYLOAD_W-1:0]   node_payload   [LEVELS+1][LEAVES];
+  logic                   node_tie       [LEVELS+1][LEAVES];
 
   // Balanced tree of pairwise compares
   // Padding leaves carry magnitude 0 behind every real entry, so they never
@@ -52,7 +55,37 @@
     end
   end
 
+  // Tie flags
+  // A node is tied when its inputs are equal and otherwise takes the
+  // winner's flag. A padding leaf ties a zero entry, which can reach the
+  // result only when every magnitude of the set is 0.
+  always_comb begin
+    for (int leaf = 0; leaf < LEAVES; leaf++) begin
+      if (leaf < COUNT) begin
+        node_tie[0][leaf] = tie[leaf];
+      end else begin
+        node_tie[0][leaf] = 1'b0;
+      end
+    end
+
+    for (int level = 1; level <= LEVELS; level++) begin
+      for (int node = 0; node < LEAVES; node++) begin
+        node_tie[level][node] = 1'b0;
+        if (node < (LEAVES >> level)) begin
+          if (node_magnitude[level-1][2*node+1] == node_magnitude[level-1][2*node]) begin
+            node_tie[level][node] = 1'b1;
+          end else if (node_magnitude[level-1][2*node+1] > node_magnitude[level-1][2*node]) begin
+            node_tie[level][node] = node_tie[level-1][2*node+1];
+          end else begin
+            node_tie[level][node] = node_tie[level-1][2*node];
+          end
+        end
+      end
+    end
+  end
+
   assign best_magnitude = node_magnitude[LEVELS][0];
   assign best_payload   = node_payload[LEVELS][0];
+  assign best_tie       = node_tie[LEVELS][0];
 
 endmodule
