--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -454,8 +454,8 @@
   // Iteration cap, MAX_ITERATIONS unless the field holds 1 to 8
   logic [3:0]  iteration_cap;
 
-  assign iteration_cap = (cfg_max_iter >= 4'd1 && cfg_max_iter <= 4'(MAX_ITERATIONS)) ?
-                         cfg_max_iter : 4'(MAX_ITERATIONS);
+  assign iteration_cap = (cfg_max_iter[2:0] != 3'd0) ?
+                         {1'b0, cfg_max_iter[2:0]} : 4'(MAX_ITERATIONS);
 
   // Retirement decision
   logic        write_back;
