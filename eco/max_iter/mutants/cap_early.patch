--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -475,7 +475,7 @@
     end else if (upd4_converged) begin
       update_status  = ST_CONVERGED[2:0];
       update_handoff = upd4_below_band ? 2'b01 : upd4_above_band ? 2'b10 : 2'b00;
-    end else if (upd4_iterations == iteration_cap) begin
+    end else if (upd4_iterations + 4'd1 == iteration_cap) begin
       update_status = ST_MAX_ITERATIONS[2:0];
     end else begin
       update_status = ST_CONVERGED[2:0];
