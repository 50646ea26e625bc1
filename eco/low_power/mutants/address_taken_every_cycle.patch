--- a/rtl/klt_grid_interp.sv
+++ b/rtl/klt_grid_interp.sv
@@ -120,7 +120,7 @@
 
   always_ff @(posedge clk) begin
     for (int b = 0; b < 4; b++) begin
-      if (bank_read[b]) begin
+      if (1'b1) begin
         held_addr[b] <= read_addr[b];
       end
     end
