diff -ru a/rtl/klt_request_ingress.sv b/rtl/klt_request_ingress.sv
--- a/rtl/klt_request_ingress.sv
+++ b/rtl/klt_request_ingress.sv
@@ -35,6 +35,7 @@
   output logic [15:0]           cfg_threshold,
   output logic [15:0]           cfg_turn,
   output logic [3:0]            cfg_handoff_off,
+  output logic [3:0]            cfg_max_iter,
 
   // Grid bank writes
   output logic                  grid_wr_valid,
@@ -252,6 +253,15 @@
     end
   end
 
+  // Added after release 1.3 on spare flops, which hang on the root clock,
+  // so the register takes its enable in front of D and not through a gate.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      cfg_max_iter <= 4'd0;
+    else if (take_global)
+      cfg_max_iter <= in_data[85:82];
+  end
+
   for (genvar cam = 0; cam < 4; cam++) begin : g_camera
     logic        camera_clk;
     logic [23:0] origin_u;
diff -ru a/rtl/klt_scheduler.sv b/rtl/klt_scheduler.sv
--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -28,6 +28,7 @@
   input  logic [3:0][15:0]      cfg_band_high,
   input  logic [15:0]           cfg_turn,
   input  logic [3:0]            cfg_handoff_off,
+  input  logic [3:0]            cfg_max_iter,
 
   // Waiting requests
   output logic [15:0]           wait_valid,
@@ -450,6 +451,12 @@
     upd4_above_band <= seam >= $signed({9'd0, upd3_band_high});
   end
 
+  // Iteration cap, MAX_ITERATIONS unless the field holds 1 to 8
+  logic [3:0]  iteration_cap;
+
+  assign iteration_cap = (cfg_max_iter >= 4'd1 && cfg_max_iter <= 4'(MAX_ITERATIONS)) ?
+                         cfg_max_iter : 4'(MAX_ITERATIONS);
+
   // Retirement decision
   logic        write_back;
   logic        retire_now;
@@ -468,7 +475,7 @@
     end else if (upd4_converged) begin
       update_status  = ST_CONVERGED[2:0];
       update_handoff = upd4_below_band ? 2'b01 : upd4_above_band ? 2'b10 : 2'b00;
-    end else if (upd4_iterations == 4'(MAX_ITERATIONS)) begin
+    end else if (upd4_iterations == iteration_cap) begin
       update_status = ST_MAX_ITERATIONS[2:0];
     end else begin
       update_status = ST_CONVERGED[2:0];
diff -ru a/rtl/kokkola_klt.sv b/rtl/kokkola_klt.sv
--- a/rtl/kokkola_klt.sv
+++ b/rtl/kokkola_klt.sv
@@ -296,6 +296,7 @@
   logic [15:0]        cfg_threshold;
   logic [15:0]        cfg_turn;
   logic [3:0]         cfg_handoff_off;
+  logic [3:0]         cfg_max_iter;
 
   // Feature requests
   logic               feat_valid;
@@ -434,6 +435,7 @@
     .cfg_threshold      (cfg_threshold),
     .cfg_turn           (cfg_turn),
     .cfg_handoff_off    (cfg_handoff_off),
+    .cfg_max_iter       (cfg_max_iter),
     .grid_wr_valid      (grid_wr_valid),
     .grid_wr_row_parity (grid_wr_row_parity),
     .grid_wr_addr       (grid_wr_addr),
@@ -496,6 +498,7 @@
     .cfg_band_high   (cfg_band_high),
     .cfg_turn        (cfg_turn),
     .cfg_handoff_off (cfg_handoff_off),
+    .cfg_max_iter    (cfg_max_iter),
     .wait_valid      (wait_valid),
     .wait_tag        (wait_tag),
     .wait_slot       (wait_slot),
