--- a/tb/kokkola_klt_tb.sv
+++ b/tb/kokkola_klt_tb.sv
@@ -782,6 +782,18 @@
     end
   endtask
 
+  task automatic wait_until_results(input int count, input int limit);
+    longint start;
+    start = core_cycle;
+    while (results_received < count) begin
+      @(posedge core_clk);
+      if (core_cycle - start > longint'(limit)) begin
+        fail($sformatf("result %0d not reached after %0d cycles (at %0d)", count, limit, results_received));
+        finish_run();
+      end
+    end
+  endtask
+
   task automatic wait_until_fill(input int index, input int limit);
     longint start;
     start = core_cycle;
@@ -1000,6 +1012,43 @@
     run_case(name, 100000);
   endtask
 
+  // Case converge, then case handoff under heavier result backpressure.
+  // The first mask of case handoff comes behind features in flight that
+  // hand off to the masked camera. It must wait with exactly two requests
+  // behind it, and those features must still send their handoffs.
+  task automatic test_converge();
+    int waiting;
+    bit seen_feature;
+    run_case("converge", 100000);
+
+    load_case("handoff");
+    waiting = -1;
+    seen_feature = 1'b0;
+    for (int index = 0; index < case_req_beats && waiting < 0; index++)
+      if (index == 0 || case_req[index - 1][128]) begin
+        if (case_req[index][127:124] == PACKET_FEATURE)
+          seen_feature = 1'b1;
+        else if (seen_feature && case_req[index][127:124] == PACKET_GLOBAL && case_req[index][89:86] != 4'd0)
+          waiting = play_req_count + index;
+      end
+    append_case();
+    if (waiting < 0 || play_req[waiting + 1][127:124] != PACKET_FEATURE || !play_req[waiting + 1][128] ||
+        play_req[waiting + 2][127:124] != PACKET_FEATURE || !play_req[waiting + 2][128]) begin
+      fail("converge: case handoff has no mask with two feature requests behind features");
+      finish_run();
+    end
+    result_ready_percent = 40;
+    wait_until_request(waiting + 3, 100000);
+    wait_cycles(32);
+    $display("INFO handoff: mask %b at beat %0d waits, request stream stopped at beat %0d",
+             play_req[waiting][89:86], waiting, req_pos);
+    if (req_pos != waiting + 3)
+      fail($sformatf("handoff: %0d beats behind a waiting mask transferred, the buffer holds two",
+                     req_pos - waiting - 1));
+    wait_done("handoff", 200000);
+    result_ready_percent = 70;
+  endtask
+
   task automatic test_errors();
     run_case("errors", 100000);
     run_case("missing", 200000);
@@ -1178,11 +1227,13 @@
     lastword_held();
   endtask
 
-  // Core reset in the middle of a grid load and in the middle of a fill.
+  // Core resets in a grid load, in a fill, behind a waiting configuration
+  // and with every camera masked.
   task automatic test_reset_core();
     int opener;
     int header;
     int waiting;
+    int results_base;
     bit seen_feature;
 
     run_case("short", 200000);
@@ -1244,6 +1295,16 @@
                      req_pos - waiting - 1));
     core_reset_in_traffic("reset behind configuration", 4, "defaults");
     wait_done("defaults after reset", 200000);
+
+    // Core reset with every camera masked. The next case sends no global
+    // configuration, so its handoffs go out only if the reset cleared the
+    // mask.
+    load_case("handoff_set");
+    results_base = results_received;
+    append_case();
+    wait_until_results(results_base + 4, 100000);
+    core_reset_in_traffic("reset with every camera masked", 4 + random_below(8), "handoff_reset");
+    wait_done("handoff_reset after reset", 200000);
   endtask
 
   // Fabric resets while the tracker runs, then both resets together.
@@ -1411,7 +1472,7 @@
 
     case (test_name)
       "workload"     : test_workload();
-      "converge"     : test_directed("converge");
+      "converge"     : test_converge();
       "weights"      : test_directed("weights");
       "bounds"       : test_directed("bounds");
       "hessian"      : test_directed("hessian");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -141,7 +141,7 @@
      after the result of the previous one has arrived.
 ==== ========================================================================
 
-Besides the cases that name a run, three cases serve inside other runs.
+Besides the cases that name a run, six cases serve inside other runs.
 Case missing holds groups of requests, each behind a global configuration
 that repeats the current values. The configuration waits for the previous
 group to retire, so every group finds all slots free and its requests take
@@ -169,6 +169,39 @@
 its last bank 3 word in entry 0 of that bank's write queue. Six features of
 eight iterations follow.
 
+Case handoff tests the handoff mask of release 1.1 (specification, sections
+4.1, 4.2 and 7.9) on the ring of case converge. The origins in v of all four
+cameras carry ones in bits 15:12, which a camera configuration places at
+bits 89:86, where a global configuration carries the mask. Every global
+configuration after the first sets the threshold and turn of the first and
+carries random values in the bits that no field uses. The case has five
+parts.
+
+1. Six features hand off to camera 0. A mask of camera 0 follows them and
+   must wait until they retire, so their handoffs are sent. Six more
+   features are masked, then the mask is cleared and six more hand off.
+2. Each camera is masked alone, with one feature for each of the eight
+   overlaps. Two handoffs are suppressed, one in each direction, and six
+   are sent, among them those of the masked camera's own features.
+3. All four cameras are masked, with features that converge between the
+   bands and features that end with MAX_ITERATIONS inside a band. Cameras
+   1 and 3 are then masked, with features of cameras 1 and 3 that hand off
+   to cameras 0 and 2.
+4. Camera 2 gets band_low at 20 units and band_high at 10 units. With
+   camera 1 masked, every feature whose g lies below band_low picks camera
+   1 and sends no handoff, including those between the two edges, and the
+   features above band_low hand off to camera 3. With camera 3 masked
+   instead, the same kinds of feature hand off to camera 1 and send nothing
+   above band_low.
+5. Camera 2's bands are restored and the mask is cleared.
+
+Case handoff_set masks every camera in its first global configuration, and
+its 16 features pick a neighbour in each overlap twice, so it holds no
+handoff record. Case handoff_reset loads all four cameras with camera
+configurations and grids and sends no global configuration, so threshold,
+turn and mask keep their reset value 0. Its eight features converge with
+increments of exactly 0 and hand off in each of the eight overlaps.
+
 A fill serves the next feature request of the same tag in stream order.
 A fill whose tag matches no later request waits for the request that the
 previous fill served.
@@ -189,7 +222,11 @@
                                starts are more than 64 cycles apart.
 +test=converge +seed=2         Case converge: convergence at every count,
                                handoffs in all eight overlaps, the seam and
-                               the acceptance wrap.
+                               the acceptance wrap. Then case handoff
+                               (section 4) with res_tready high in 40% of
+                               cycles. Its first mask arrives behind
+                               features in flight, and exactly two beats
+                               after it must transfer while it waits.
 +test=weights +seed=3          Case weights: grid fractions that round into
                                cell 31 or stay in cell 30.
 +test=bounds +seed=4           Case bounds: features that leave the grid or
@@ -232,7 +269,11 @@
                                packet behind features in flight. Exactly two
                                beats after it must transfer, and a core
                                reset of four cycles must discard both
-                               feature requests. Case defaults follows.
+                               feature requests. Case defaults follows. Then
+                               case handoff_set, cut after its fourth result
+                               by a core reset in mid-traffic, and case
+                               handoff_reset, whose handoffs must all be
+                               sent although no mask follows the reset.
 +test=reset_fabric +seed=11    Three fabric resets while case short runs, then
                                both resets together at four periods each in
                                mid-traffic, then case short. Then test mode
@@ -254,8 +295,9 @@
 beats after a core reset must transfer at edge R0 + 4 (R0 + 1 in test
 mode), and the pixel bus is probed at both ends of the lost window. After
 a core reset the source completes the packet that the reset cut and starts
-again with the null packets of the next case (short, or defaults after the
-last reset of run reset_core), whose records must then be exact.
+again with the null packets of the next case (short, or defaults and
+handoff_reset after the last two resets of run reset_core), whose records
+must then be exact.
 
 A copy of a feature is its request and fill with a new tag, and it expects
 the case's record with that tag. Features whose outcome depends on fill
