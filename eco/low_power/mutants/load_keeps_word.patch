--- a/rtl/klt_grid_interp.sv
+++ b/rtl/klt_grid_interp.sv
@@ -109,7 +109,7 @@
       held_valid <= '0;
     end else begin
       for (int b = 0; b < 4; b++) begin
-        if (bank_we[b]) begin
+        if (1'b0) begin
           held_valid[b] <= 1'b0;
         end else if (bank_read[b]) begin
           held_valid[b] <= 1'b1;
