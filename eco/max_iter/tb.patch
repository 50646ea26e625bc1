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
@@ -560,6 +562,7 @@
   always @(negedge core_clk) begin
     if (req_tvalid && req_ready_seen) begin
       request_transfer_cycle[req_pos] = core_cycle;
+      cap_request_beat(req_pos);
       req_pos++;
       req_tvalid = 1'b0;
     end
@@ -613,6 +616,57 @@
   end
 
   // ==========================================================================
+  // Iteration cap of release 1.4
+  // ==========================================================================
+
+  // No feature runs more iterations than the cap in effect when its request
+  // transferred, and MAX_ITERATIONS comes exactly at that cap (Kokkola-KLT
+  // Interface Specification, sections 6.2 and 7.8). A global configuration
+  // takes effect in request order, since it waits until every earlier
+  // feature has retired (section 4.3), and a core reset clears max_iter.
+  // The caps wait in one queue per tag, in the order that the scoreboard
+  // matches results of one tag.
+  int cap_in_effect = 8;
+  int cap_of_tag [256][$];
+  int cap_results_checked = 0;
+
+  function automatic int cap_of_field(input logic [3:0] field);
+    return (field >= 4'd1 && field <= 4'd8) ? int'(field) : 8;
+  endfunction
+
+  function automatic void cap_request_beat(input int index);
+    if (index == 0 || play_req[index - 1][128]) begin
+      if (play_req[index][127:124] == PACKET_GLOBAL)
+        cap_in_effect = cap_of_field(play_req[index][85:82]);
+      else if (play_req[index][127:124] == PACKET_FEATURE)
+        cap_of_tag[request_tag(play_req[index][127:0])].push_back(cap_in_effect);
+    end
+  endfunction
+
+  function automatic void cap_reset();
+    cap_in_effect = 8;
+    for (int tag = 0; tag < 256; tag++)
+      cap_of_tag[tag].delete();
+  endfunction
+
+  function automatic void cap_check_result(input logic [127:0] record);
+    int cap;
+    if (cap_of_tag[record_tag(record)].size() == 0) begin
+      fail($sformatf("cap: result of tag %0d without a transferred feature request: %s",
+                     record_tag(record), describe(record)));
+      return;
+    end
+    cap = cap_of_tag[record_tag(record)].pop_front();
+    cap_results_checked++;
+    if (record_iterations(record) > cap)
+      fail($sformatf("cap: %0d iterations above the cap of %0d: %s",
+                     record_iterations(record), cap, describe(record)));
+    if (record_status(record) == STATUS_MAX_ITERATIONS && record_iterations(record) != cap)
+      fail($sformatf("cap: MAX_ITERATIONS after %0d iterations under a cap of %0d: %s",
+                     record_iterations(record), cap, describe(record)));
+  endfunction
+
+  // ==========================================================================
   // Result sink and scoreboard
   // ==========================================================================
 
@@ -663,6 +717,7 @@
 
     results_received++;
     close_entry(entry);
+    cap_check_result(record);
     if (record !== expect_result[entry])
       fail($sformatf("result mismatch for tag %0d\n  expected %s\n  received %s",
                      record_tag(record), describe(expect_result[entry]), describe(record)));
@@ -733,6 +788,7 @@
              test_name, records_received, records_discarded, core_releases, pixel_carried, pixel_lost);
     $display("INFO %s: longest stall of a window beat %0d cycles, at beat %0d of its fill",
              test_name, fill_stall_worst, fill_stall_offset);
+    $display("INFO %s: %0d results held to the iteration cap", test_name, cap_results_checked);
     $display("INFO %s: errors bench %0d request %0d fill %0d result %0d reset %0d pixel %0d",
              test_name, bench_errors, req_violations, fill_violations, res_violations,
              reset_violations, pixel_violations);
@@ -840,6 +896,7 @@
   task automatic core_reset(input int cycles);
     @(negedge core_clk);
     core_rst_n = 1'b0;
+    cap_reset();
     repeat (cycles) @(negedge core_clk);
     core_rst_n = 1'b1;
     core_release_edge = core_cycle + 1;
@@ -1012,6 +1069,16 @@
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
@@ -1023,6 +1090,7 @@
     run_case("converge", 100000);
 
     load_case("handoff");
+    clear_cap_fields();
     waiting = -1;
     seen_feature = 1'b0;
     for (int index = 0; index < case_req_beats && waiting < 0; index++)
@@ -1050,6 +1118,57 @@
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
@@ -1511,6 +1630,7 @@
       "reset_core"   : test_reset_core();
       "reset_fabric" : test_reset_fabric();
       "stress"       : test_stress();
+      "max_iter"     : test_max_iter();
       default        : fail($sformatf("unknown test %s", test_name));
     endcase
 
