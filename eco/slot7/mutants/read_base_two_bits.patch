--- a/rtl/klt_window_gather.sv
+++ b/rtl/klt_window_gather.sv
@@ -96,7 +96,7 @@
   always_ff @(posedge s4_clk) begin
     s4_origin_x  <= (s3_slot < 4'(SLOTS)) ? origin_x[s3_slot] : '0;
     s4_origin_y  <= (s3_slot < 4'(SLOTS)) ? origin_y[s3_slot] : '0;
-    s4_slot_base <= 7'(s3_slot) * 7'd18;
+    s4_slot_base <= 7'(s3_slot[1:0]) * 7'd18;
   end
 
   // ==========================================================================
