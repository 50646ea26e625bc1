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
@@ -1000,6 +1012,46 @@
     run_case(name, 100000);
   endtask
 
+  // Case converge, then case handoff under heavier result backpressure.
+  // The first mask of case handoff comes behind features in flight that
+  // hand off to the masked camera. It must wait with exactly two requests
+  // behind it, and those features must still send their handoffs. Case
+  // seam follows on a turn one unit longer.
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
+
+    run_case("seam", 100000);
+  endtask
+
   task automatic test_errors();
     run_case("errors", 100000);
     run_case("missing", 200000);
@@ -1130,12 +1182,28 @@
                      fill_stall_offset, fill_stall_worst, FILL_STALL_LIMIT));
   endtask
 
+  // Window rows 20 to 23 of the last copy of case lastword, beats 61 to 72
+  logic [63:0] lastword_rows [12];
+  bit          lastword_rows_kept = 1'b0;
+
+  function automatic bit lastword_rows_differ(input int fill_start);
+    if (!lastword_rows_kept)
+      return 1'b1;
+    for (int beat = 0; beat < 12; beat++)
+      if (case_fill[fill_start + 61 + beat][63:0] != lastword_rows[beat])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // Case lastword behind held results. Its fill errors fill the record
   // queue, so iteration stops and the fills of its features complete with
   // no sample load. After the release those features keep window banks 1
   // and 3 busy in every cycle while a copy of the last one is filled. The
   // bank 3 words of the copy's last row then wait with no other write
-  // pending, and the copy reads them in its first iteration.
+  // pending, and the copy reads them in its first iteration. A repeated
+  // pass copies the last feature whose rows 20 to 23 differ from those of
+  // the previous copy, because its copy takes the same slot and would
+  // otherwise find the same pixels there.
   task automatic lastword_held();
     bit chosen [CASE_RECORDS];
     int last;
@@ -1146,7 +1214,7 @@
     load_case("lastword");
     append_case();
     for (int feature = 0; feature < case_feature_count; feature++)
-      if (replayable(feature))
+      if (replayable(feature) && lastword_rows_differ(case_feature_fill[feature]))
         last = feature;
     wait_until_fill(play_fill_count, 100000);
     wait_cycles(1000);
@@ -1158,6 +1226,10 @@
       return;
     end
 
+    for (int beat = 0; beat < 12; beat++)
+      lastword_rows[beat] = case_fill[case_feature_fill[last] + 61 + beat][63:0];
+    lastword_rows_kept = 1'b1;
+
     for (int feature = 0; feature < CASE_RECORDS; feature++)
       chosen[feature] = feature == last;
     append_replay(1, chosen);
@@ -1175,14 +1247,20 @@
     spacing_copies("within the bound", 1'b0, 1'b1);
     spacing_copies("beyond the bound", 1'b1, 1'b0);
     spacing_held();
+
+    // Case lastword adds an odd number of words to bank 3's write queue, so
+    // the second pass leaves the copy's last word in the other entry.
+    lastword_held();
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
@@ -1244,6 +1322,16 @@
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
@@ -1411,7 +1499,7 @@
 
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
+Besides the cases that name a run, seven cases serve inside other runs.
 Case missing holds groups of requests, each behind a global configuration
 that repeats the current values. The configuration waits for the previous
 group to retire, so every group finds all slots free and its requests take
@@ -167,7 +167,65 @@
 last iteration. Six requests with broken fills come first. The first fill
 ends in row 3 after one word of bank 3, so every later whole fill leaves
 its last bank 3 word in entry 0 of that bank's write queue. Six features of
-eight iterations follow.
+eight iterations follow. Their windows share one origin but for one
+feature. The case and one copy add 127 words to bank 3's queue, an odd
+number, so a second pass that follows at once leaves those words in entry
+1.
+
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
+Case seam runs the ring of case converge with a turn of 101 units (25856,
+bit 8 set), one unit longer than the ring's, so camera 0 wraps at g = 4
+units. Six features cross the seam on cameras 0 and 3, two of them sent
+one turn off so that they need the acceptance wrap. Then 20 converged
+features of camera 0 each follow a camera configuration that moves a band
+edge onto the feature's final g. They are listed below.
+
+========= ========== ======== ============== ========
+band_low  band_high  Features g mod 16       Handoff
+========= ========== ======== ============== ========
+g         25 units   5        0, 4, 8, 12    None
+g + 1     25 units   5        1, 5, 9, 13    Camera 3
+0         g          5        2, 6, 10, 14   Camera 1
+0         g + 1      5        3, 7, 11, 15   None
+========= ========== ======== ============== ========
+
+The first 16 have g from 8 to 23 units, which the block finds one turn
+above a negative u' - origin_u, and their g mod 16 takes each value once.
+The last four, one of each row with any g mod 16, have g from 1.5 to 3.5
+units, found without the wrap. The bands are then restored, and four
+features hand off as in case converge.
 
 A fill serves the next feature request of the same tag in stream order.
 A fill whose tag matches no later request waits for the request that the
@@ -189,7 +247,12 @@
                                starts are more than 64 cycles apart.
 +test=converge +seed=2         Case converge: convergence at every count,
                                handoffs in all eight overlaps, the seam and
-                               the acceptance wrap.
+                               the acceptance wrap. Then case handoff
+                               (section 4) with res_tready high in 40% of
+                               cycles. Its first mask arrives behind
+                               features in flight, and exactly two beats
+                               after it must transfer while it waits.
+                               Then case seam (section 4).
 +test=weights +seed=3          Case weights: grid fractions that round into
                                cell 31 or stay in cell 30.
 +test=bounds +seed=4           Case bounds: features that leave the grid or
@@ -216,6 +279,10 @@
                                to run, and released. Then case lastword
                                behind held results, and one copy of its
                                last feature after the release (section 9).
+                               The lastword phase is run twice. The second
+                               copies the last feature whose window rows 20
+                               to 23 differ from the first copy's, because
+                               it takes the same slot.
                                In the phases with copies, no window beat
                                (4 to 72) of a fill may wait more than 160
                                cycles (section 6).
@@ -232,7 +299,11 @@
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
@@ -254,8 +325,9 @@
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
@@ -370,6 +442,43 @@
 its first iteration, which with the mutant finds the slot's old window
 contents, and its result differs.
 
+The second draw of the check (seed 2) on the RTL of release 1.1 catches 28
+of 30 mutants over all modules and 19 of 20 in control logic. Case seam
+catches the two mutants of the turn that it first missed: bit 8 of the turn
+register held at 0, and bit 3 of g = u' - origin_u + turn held at 0 in the
+scheduler's band test. The second holds only where a band edge lies within
+8 LSB below g, so the case puts band edges exactly on g. The second lastword
+pass catches the saturation test inverted on entry 1 of bank 3. Its copy
+must be of another window than the first pass's copy, because both take
+slot 0 and most of the case's features share one window. The survivors of
+that draw are listed below.
+
+==================================== ===============================================
+Mutant                               Reason it survives
+==================================== ===============================================
+Grid stage valid not reset           s0_valid is reset, so s1_valid loads 0 at the
+(klt_grid_interp.sv, s1_valid)       second reset edge, and s1_valid only enables
+                                     the S2 registers and feeds s2_valid, which is
+                                     reset. A reset of the specified four cycles
+                                     holds the logic in reset for at least four
+                                     edges.
+Last fill row waits for window       The template unit takes at least 164 cycles
+words (klt_fill_ingress.sv,          from the last row to the slot's first sample.
+emit_row)                            Without the wait, the last window word still
+                                     reaches its bank within 139 cycles of that
+                                     row, two write queue ages of 69 cycles, so no
+                                     sample reads it early.
+Write wait age bit 4 inverted        The age runs 0, 17, 2, 19 and so on, and
+(klt_window_gather.sv, pend_age,     reaches 63 after 47 cycles instead of 63. A
+entry 1 of bank 0)                   write that waits 48 cycles or more then stalls
+                                     issue earlier, or once where it would have
+                                     found a free cycle. Only the cycle of a stall
+                                     changes, never a record, and within the
+                                     spacing bound, where section 8 of the
+                                     specification fixes the timing, no write waits
+                                     more than 14 cycles.
+==================================== ===============================================
+
 10 Index range checks
 =====================
 
