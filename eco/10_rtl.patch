diff -ruN a/rtl/bulldog_var.sv b/rtl/bulldog_var.sv
--- a/rtl/bulldog_var.sv
+++ b/rtl/bulldog_var.sv
@@ -354,6 +354,9 @@
   // Output
   // ==========================================================================
 
+  logic [63:0] fifo_tdata;
+  logic        frame_parity;
+
   result_fifo u_fifo (
     .clk_core         (clk_core),
     .clk_fab          (clk_fab),
@@ -366,10 +369,14 @@
     .credit_take      (credit_take),
     .credit_available (credit_available),
     .core_hold        (),
-    .m_axis_tdata     (m_axis_tdata),
+    .m_axis_tdata     (fifo_tdata),
     .m_axis_tvalid    (m_axis_tvalid),
     .m_axis_tlast     (m_axis_tlast),
-    .m_axis_tready    (m_axis_tready)
+    .m_axis_tready    (m_axis_tready),
+    .frame_parity     (frame_parity)
   );
 
+  // Frame parity in bit 61
+  assign m_axis_tdata = {fifo_tdata[63:62], frame_parity, fifo_tdata[60:0]};
+
 endmodule
diff -ruN a/rtl/result_fifo.sv b/rtl/result_fifo.sv
--- a/rtl/result_fifo.sv
+++ b/rtl/result_fifo.sv
@@ -25,7 +25,8 @@
   output logic [63:0] m_axis_tdata,
   output logic        m_axis_tvalid,
   output logic        m_axis_tlast,
-  input  logic        m_axis_tready
+  input  logic        m_axis_tready,
+  output logic        frame_parity
 );
 
   localparam int ADDRESS_W = $clog2(FIFO_DEPTH);
@@ -225,4 +226,16 @@
     end
   end
 
+  // ==========================================================================
+  // Frame parity
+  // ==========================================================================
+
+  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
+    if (!fab_rst_n) begin
+      frame_parity <= 1'b0;
+    end else if (load) begin
+      frame_parity <= frame_parity ^ storage[read_binary[ADDRESS_W-1:0]][62];
+    end
+  end
+
 endmodule
