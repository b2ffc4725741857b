--- a/rtl/counter_sync.sv
+++ b/rtl/counter_sync.sv
@@ -51,10 +51,30 @@
 
     logic counter_clk;
     logic [31:0] counter_q;
+    logic counter_full;
+
+    // Hold the event count at its top
+    // The flag is set by the increment that reaches the top, so that the
+    // 32-bit compare stays off the clock gate's enable path.
+    if (k == 0) begin : g_saturate
+      logic full_q;
+
+      always_ff @(posedge clk_core) begin
+        if (core_reset) begin
+          full_q <= 1'b0;
+        end else if (increment[k] != 32'd0 && counter_q == 32'hFFFF_FFFE) begin
+          full_q <= 1'b1;
+        end
+      end
+
+      assign counter_full = full_q;
+    end else begin : g_wrap
+      assign counter_full = 1'b0;
+    end
 
     clock_gate u_gate (
       .clk         (clk_core),
-      .enable      (increment[k] != 32'd0 || core_reset),
+      .enable      ((increment[k] != 32'd0 && !counter_full) || core_reset),
       .test_enable (scan_en),
       .gated_clk   (counter_clk)
     );
