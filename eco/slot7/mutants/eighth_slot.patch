--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -190,8 +190,8 @@
       free_any      <= 1'b0;
       allocate_slot <= 4'd0;
     end else begin
-      free_any      <= |free_left;
-      allocate_slot <= lowest_slot(free_left);
+      free_any      <= 1'b1;
+      allocate_slot <= |free_left ? lowest_slot(free_left) : 4'(SLOTS);
     end
   end
 
