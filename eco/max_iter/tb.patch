--- a/tb/kokkola_klt_tb.sv
+++ b/tb/kokkola_klt_tb.sv
@@ -15,6 +15,7 @@
 
   string test_name     = "workload";
   string case_root     = "tests/cases";
+  string cap_case_root = "eco/max_iter/cases";
   int    seed          = 1;
   real   core_period   = 0.941;
   real   fab_period    = 1.25;
@@ -23,6 +24,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("cap_cases=%s", cap_case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("fab_period_ns=%f", fab_period));
@@ -1012,6 +1014,16 @@
     run_case(name, 100000);
   endtask
 
+  // Case handoff was written for release 1.1 and carries random values in
+  // bits 85:82 of its global configurations, where release 1.4 reads
+  // max_iter. Its records hold for 0 there, so those bits are cleared before
+  // it is played.
+  function automatic void clear_cap_fields();
+    for (int index = 0; index < case_req_beats; index++)
+      if ((index == 0 || case_req[index - 1][128]) && case_req[index][127:124] == PACKET_GLOBAL)
+        case_req[index][85:82] = 4'd0;
+  endfunction
+
   // Case converge, then case handoff under heavier result backpressure.
   // The first mask of case handoff comes behind features in flight that
   // hand off to the masked camera. It must wait with exactly two requests
@@ -1023,6 +1035,7 @@
     run_case("converge", 100000);
 
     load_case("handoff");
+    clear_cap_fields();
     waiting = -1;
     seen_feature = 1'b0;
     for (int index = 0; index < case_req_beats && waiting < 0; index++)
@@ -1050,6 +1063,57 @@
     result_ready_percent = 70;
 
     run_case("seam", 100000);
+
+    // The sign-off bench has twelve runs at most, so release 1.4's cap
+    // cases follow in this run as well as in a run of their own.
+    test_max_iter();
+  endtask
+
+  // Case cap, then case cap_set under a cap of 2, cut by a core reset, and
+  // case cap_reset. The first change of cap in case cap comes behind
+  // features in flight and must wait with exactly two requests behind it.
+  task automatic test_max_iter();
+    int waiting;
+    int results_base;
+    bit seen_feature;
+    string release_root;
+
+    release_root = case_root;
+    case_root = cap_case_root;
+    load_case("cap");
+    waiting = -1;
+    seen_feature = 1'b0;
+    for (int index = 0; index < case_req_beats && waiting < 0; index++)
+      if (index == 0 || case_req[index - 1][128]) begin
+        if (case_req[index][127:124] == PACKET_FEATURE)
+          seen_feature = 1'b1;
+        else if (seen_feature && case_req[index][127:124] == PACKET_GLOBAL)
+          waiting = play_req_count + index;
+      end
+    append_case();
+    if (waiting < 0 || play_req[waiting + 1][127:124] != PACKET_FEATURE || !play_req[waiting + 1][128] ||
+        play_req[waiting + 2][127:124] != PACKET_FEATURE || !play_req[waiting + 2][128]) begin
+      fail("max_iter: case cap has no change of cap with two feature requests behind features");
+      finish_run();
+    end
+    wait_until_request(waiting + 3, 100000);
+    wait_cycles(32);
+    $display("INFO cap: max_iter %0d at beat %0d waits, request stream stopped at beat %0d",
+             play_req[waiting][85:82], waiting, req_pos);
+    if (req_pos != waiting + 3)
+      fail($sformatf("cap: %0d beats behind a waiting change of cap transferred, the buffer holds two",
+                     req_pos - waiting - 1));
+    wait_done("cap", 200000);
+
+    // Without the reset clearing max_iter, the first features of case
+    // cap_reset would stop after two iterations.
+    load_case("cap_set");
+    results_base = results_received;
+    append_case();
+    wait_until_results(results_base + 4, 100000);
+    core_reset_in_traffic("reset under a cap of 2", 4 + random_below(8), "cap_reset");
+    wait_done("cap_reset after reset", 200000);
+    case_root = release_root;
   endtask
 
   task automatic test_errors();
@@ -1511,6 +1575,7 @@
       "reset_core"   : test_reset_core();
       "reset_fabric" : test_reset_fabric();
       "stress"       : test_stress();
+      "max_iter"     : test_max_iter();
       default        : fail($sformatf("unknown test %s", test_name));
     endcase
 
