--- a/rtl/klt_request_ingress.sv
+++ b/rtl/klt_request_ingress.sv
@@ -256,9 +256,7 @@
   // Added after release 1.3 on spare flops, which hang on the root clock,
   // so the register takes its enable in front of D and not through a gate.
   always_ff @(posedge clk) begin
-    if (!rst_n)
-      cfg_max_iter <= 4'd0;
-    else if (take_global)
+    if (take_global)
       cfg_max_iter <= in_data[85:82];
   end
 
