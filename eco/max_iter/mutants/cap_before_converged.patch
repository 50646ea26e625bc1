--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -472,11 +472,11 @@
       update_status = ST_OUT_OF_GRID[2:0];
     end else if (upd4_fault != FAULT_NONE) begin
       update_status = ST_OUT_OF_WINDOW[2:0];
+    end else if (upd4_iterations == iteration_cap) begin
+      update_status = ST_MAX_ITERATIONS[2:0];
     end else if (upd4_converged) begin
       update_status  = ST_CONVERGED[2:0];
       update_handoff = upd4_below_band ? 2'b01 : upd4_above_band ? 2'b10 : 2'b00;
-    end else if (upd4_iterations == iteration_cap) begin
-      update_status = ST_MAX_ITERATIONS[2:0];
     end else begin
       update_status = ST_CONVERGED[2:0];
       retire_now    = 1'b0;
