--- a/rtl/klt_residual_accum.sv
+++ b/rtl/klt_residual_accum.sv
@@ -142,6 +142,7 @@
 
   logic s12_clk;
   logic s12_first;
+  logic s12_open;
 
   assign s12_first = (s11_k == 6'd0);
 
@@ -162,7 +163,7 @@
       s12_sa         <= 32'(s11_abs);
     end else begin
       s12_grid_out   <= s12_grid_out || s11_grid_out;
-      s12_window_out <= s12_window_out || s11_window_out;
+      s12_window_out <= s12_window_out || s11_window_out || !s12_open;
       s12_bx         <= s12_bx + 32'(s11_bx);
       s12_by         <= s12_by + 32'(s11_by);
       s12_sa         <= s12_sa + 32'(s11_abs);
@@ -183,6 +184,17 @@
     end
   end
 
+  // Open from an iteration's first sample to its last. A later sample that
+  // finds it closed would add to sums that no first sample cleared, so its
+  // iteration is reported out of window.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      s12_open <= 1'b0;
+    end else if (s11_valid) begin
+      s12_open <= (s12_first || s12_open) && (s11_k != 6'd63);
+    end
+  end
+
   // ==========================================================================
   // Sample path latency
   // ==========================================================================
