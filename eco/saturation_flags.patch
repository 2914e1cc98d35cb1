diff -ruN a/rtl/configuration.sv b/rtl/configuration.sv
--- a/rtl/configuration.sv
+++ b/rtl/configuration.sv
@@ -47,6 +47,8 @@
   logic                       drop_event;
   logic                       clear;
   logic                       drop_last;
+  logic [2:0]                 overflow;
+  logic [2:0]                 saturated;
 
   // =========================================================================
   // Pending CONFIG and the running action
@@ -158,6 +160,24 @@
     end
   end
 
-  assign status = {disabled_count, window_count, drop_count, 15'b0, enabled};
+  // =========================================================================
+  // Saturation flags
+  // =========================================================================
+
+  // A flag is set at the edge at which its counter would pass 65,535. The
+  // clear makes every flag 0, because the new counts are then exact.
+  assign overflow[0] = drop_event && drop_count == SATURATED;
+  assign overflow[1] = window_event && window_count == SATURATED;
+  assign overflow[2] = disabled_total[COUNTER_BITS];
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      saturated <= '0;
+    end else begin
+      saturated <= saturated | overflow;
+    end
+  end
+
+  assign status = {disabled_count, window_count, drop_count, 12'b0, saturated, enabled};
 
 endmodule
