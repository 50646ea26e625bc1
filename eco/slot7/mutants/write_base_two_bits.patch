--- a/rtl/klt_fill_ingress.sv
+++ b/rtl/klt_fill_ingress.sv
@@ -261,7 +261,7 @@
     end
     if (state == FILL_RESOLVE && found) begin
       fill_slot <= wait_slot[found_pos];
-      slot_base <= {wait_slot[found_pos][2:0], 4'd0} + {2'd0, wait_slot[found_pos], 1'b0};
+      slot_base <= {1'b0, wait_slot[found_pos][1:0], 4'd0} + {2'd0, wait_slot[found_pos], 1'b0};
     end
   end
 
