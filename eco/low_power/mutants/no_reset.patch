--- a/rtl/klt_grid_interp.sv
+++ b/rtl/klt_grid_interp.sv
@@ -105,7 +105,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (1'b0) begin
       held_valid <= '0;
     end else begin
       for (int b = 0; b < 4; b++) begin
