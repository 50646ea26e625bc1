diff -ru a/rtl/klt_request_ingress.sv b/rtl/klt_request_ingress.sv
--- a/rtl/klt_request_ingress.sv
+++ b/rtl/klt_request_ingress.sv
@@ -34,6 +34,7 @@
   output logic [3:0][15:0]      cfg_band_high,
   output logic [15:0]           cfg_threshold,
   output logic [15:0]           cfg_turn,
+  output logic [3:0]            cfg_handoff_off,
 
   // Grid bank writes
   output logic                  grid_wr_valid,
@@ -241,11 +242,13 @@
 
   always_ff @(posedge global_clk) begin
     if (!rst_n) begin
-      cfg_threshold <= 16'd0;
-      cfg_turn      <= 16'd0;
+      cfg_threshold   <= 16'd0;
+      cfg_turn        <= 16'd0;
+      cfg_handoff_off <= 4'd0;
     end else begin
-      cfg_threshold <= in_data[121:106];
-      cfg_turn      <= in_data[105:90];
+      cfg_threshold   <= in_data[121:106];
+      cfg_turn        <= in_data[105:90];
+      cfg_handoff_off <= in_data[89:86];
     end
   end
 
diff -ru a/rtl/klt_scheduler.sv b/rtl/klt_scheduler.sv
--- a/rtl/klt_scheduler.sv
+++ b/rtl/klt_scheduler.sv
@@ -27,6 +27,7 @@
   input  logic [3:0][15:0]      cfg_band_low,
   input  logic [3:0][15:0]      cfg_band_high,
   input  logic [15:0]           cfg_turn,
+  input  logic [3:0]            cfg_handoff_off,
 
   // Waiting requests
   output logic [15:0]           wait_valid,
@@ -659,6 +660,14 @@
     end
   end
 
+  // A handoff to a masked camera is dropped here, so the retirement ends
+  // after the result record and the other neighbour is never tried.
+  logic [1:0] pick_camera;
+  logic [1:0] pick_masked;
+
+  assign pick_camera = slot_camera[retire_pick];
+  assign pick_masked = {cfg_handoff_off[pick_camera + 2'd1], cfg_handoff_off[pick_camera - 2'd1]};
+
   // The residual is reported for the two statuses that end on an update
   always_ff @(posedge clk) begin
     if (retire_load) begin
@@ -669,7 +678,7 @@
       retire_u          <= slot_u[retire_pick];
       retire_v          <= slot_v[retire_pick];
       retire_iterations <= slot_iterations[retire_pick];
-      retire_handoff    <= slot_handoff[retire_pick];
+      retire_handoff    <= slot_handoff[retire_pick] & ~pick_masked;
       if (slot_status[retire_pick] <= ST_MAX_ITERATIONS[2:0])
         retire_residual <= slot_residual[retire_pick];
       else
diff -ru a/rtl/kokkola_klt.sv b/rtl/kokkola_klt.sv
--- a/rtl/kokkola_klt.sv
+++ b/rtl/kokkola_klt.sv
@@ -295,6 +295,7 @@
   logic [3:0][15:0]   cfg_band_high;
   logic [15:0]        cfg_threshold;
   logic [15:0]        cfg_turn;
+  logic [3:0]         cfg_handoff_off;
 
   // Feature requests
   logic               feat_valid;
@@ -432,6 +433,7 @@
     .cfg_band_high      (cfg_band_high),
     .cfg_threshold      (cfg_threshold),
     .cfg_turn           (cfg_turn),
+    .cfg_handoff_off    (cfg_handoff_off),
     .grid_wr_valid      (grid_wr_valid),
     .grid_wr_row_parity (grid_wr_row_parity),
     .grid_wr_addr       (grid_wr_addr),
@@ -493,6 +495,7 @@
     .cfg_band_low    (cfg_band_low),
     .cfg_band_high   (cfg_band_high),
     .cfg_turn        (cfg_turn),
+    .cfg_handoff_off (cfg_handoff_off),
     .wait_valid      (wait_valid),
     .wait_tag        (wait_tag),
     .wait_slot       (wait_slot),
