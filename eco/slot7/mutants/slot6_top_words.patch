--- a/rtl/klt_fill_ingress.sv
+++ b/rtl/klt_fill_ingress.sv
@@ -261,7 +261,7 @@
     end
     if (state == FILL_RESOLVE && found) begin
       fill_slot <= wait_slot[found_pos];
-      slot_base <= {wait_slot[found_pos][2:0], 4'd0} + {2'd0, wait_slot[found_pos], 1'b0};
+      slot_base <= {wait_slot[found_pos][2:0], 4'd0} + {2'd0, wait_slot[found_pos], 1'b0} + (wait_slot[found_pos] == 4'd6 ? 7'd2 : 7'd0);
     end
   end
 
--- a/rtl/klt_window_gather.sv
+++ b/rtl/klt_window_gather.sv
@@ -96,7 +96,7 @@
   always_ff @(posedge s4_clk) begin
     s4_origin_x  <= (s3_slot < 4'(SLOTS)) ? origin_x[s3_slot] : '0;
     s4_origin_y  <= (s3_slot < 4'(SLOTS)) ? origin_y[s3_slot] : '0;
-    s4_slot_base <= 7'(s3_slot) * 7'd18;
+    s4_slot_base <= 7'(s3_slot) * 7'd18 + (s3_slot == 4'd6 ? 7'd2 : 7'd0);
   end
 
   // ==========================================================================
