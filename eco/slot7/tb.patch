--- a/tb/files.f
+++ b/tb/files.f
@@ -2,7 +2,7 @@
 rtl/klt_clock_gate.sv
 rtl/klt_reset_sync.sv
 rtl/klt_sram_256x128.sv
-rtl/klt_sram_256x64.sv
+rtl/klt_sram_128x64.sv
 rtl/klt_request_ingress.sv
 rtl/klt_fill_ingress.sv
 rtl/klt_scheduler.sv
@@ -22,4 +22,4 @@
 tb/kokkola_klt_tb.sv
 tb/klt_tb_index_checks.sv
 sim/models/fakeram_256x128.v
-sim/models/fakeram_256x64.v
+sim/models/fakeram7_128x64.v
--- a/tb/klt_tb_index_checks.sv
+++ b/tb/klt_tb_index_checks.sv
@@ -13,7 +13,12 @@
   // Checked indices
   // ==========================================================================
 
-  localparam int CHECKS = 14;
+  localparam int CHECKS = 15;
+
+  // Release 1.7 holds seven slots, and each window bank uses words 0 to 125
+  // (18 a slot).
+  localparam int SLOT_ENTRIES   = 7;
+  localparam int WINDOW_ENTRIES = 126;
 
   // Code of ST_DONE in the template unit's state type
   localparam logic [2:0] TEMPLATE_DONE = 3'd4;
@@ -32,29 +37,47 @@
     "update_slot",
     "retire_pick",
     "feature_read_slot",
-    "template_slot"
+    "template_slot",
+    "window_word"
   };
 
   function automatic int entries(input int check);
-    return check < 5 ? 3 : 14;
+    return check < 5 ? 3 : check < 14 ? SLOT_ENTRIES : WINDOW_ENTRIES;
+  endfunction
+
+  // Highest word that a window bank accesses in this cycle
+  function automatic logic [7:0] window_word();
+    logic [7:0] word;
+    logic [7:0] address;
+    word = '0;
+    for (int bank = 0; bank < 4; bank++)
+      if (kokkola_klt_tb.dut.u_window_gather.bank_ce[bank] !== 1'b0) begin
+        address = 8'(kokkola_klt_tb.dut.u_window_gather.bank_addr[bank]);
+        if ($isunknown(address))
+          return 'x;
+        if (address > word)
+          word = address;
+      end
+    return word;
   endfunction
 
-  function automatic logic [3:0] index(input int check);
+  function automatic logic [7:0] index(input int check);
     case (check)
-      0       : return 4'(kokkola_klt_tb.dut.req_skid_write);
-      1       : return 4'(kokkola_klt_tb.dut.req_skid_read);
-      2       : return 4'(kokkola_klt_tb.dut.fill_skid_write);
-      3       : return 4'(kokkola_klt_tb.dut.fill_skid_read);
-      4       : return 4'(kokkola_klt_tb.dut.u_fill_ingress.block);
-      5       : return kokkola_klt_tb.dut.u_window_gather.win_origin_slot;
-      6       : return kokkola_klt_tb.dut.u_window_gather.s3_slot;
-      7       : return kokkola_klt_tb.dut.u_scheduler.allocate_slot;
-      8       : return kokkola_klt_tb.dut.u_scheduler.issue_pick;
-      9       : return kokkola_klt_tb.dut.u_scheduler.issue_slot;
-      10      : return kokkola_klt_tb.dut.u_scheduler.upd_slot;
-      11      : return kokkola_klt_tb.dut.u_scheduler.retire_pick;
-      12      : return kokkola_klt_tb.dut.u_translation_update.slot;
-      default : return kokkola_klt_tb.dut.u_template_unit.slot;
+      0       : return 8'(kokkola_klt_tb.dut.req_skid_write);
+      1       : return 8'(kokkola_klt_tb.dut.req_skid_read);
+      2       : return 8'(kokkola_klt_tb.dut.fill_skid_write);
+      3       : return 8'(kokkola_klt_tb.dut.fill_skid_read);
+      4       : return 8'(kokkola_klt_tb.dut.u_fill_ingress.block);
+      5       : return 8'(kokkola_klt_tb.dut.u_window_gather.win_origin_slot);
+      6       : return 8'(kokkola_klt_tb.dut.u_window_gather.s3_slot);
+      7       : return 8'(kokkola_klt_tb.dut.u_scheduler.allocate_slot);
+      8       : return 8'(kokkola_klt_tb.dut.u_scheduler.issue_pick);
+      9       : return 8'(kokkola_klt_tb.dut.u_scheduler.issue_slot);
+      10      : return 8'(kokkola_klt_tb.dut.u_scheduler.upd_slot);
+      11      : return 8'(kokkola_klt_tb.dut.u_scheduler.retire_pick);
+      12      : return 8'(kokkola_klt_tb.dut.u_translation_update.slot);
+      13      : return 8'(kokkola_klt_tb.dut.u_template_unit.slot);
+      default : return window_word();
     endcase
   endfunction
 
@@ -73,7 +96,8 @@
       10      : return kokkola_klt_tb.dut.u_scheduler.upd_valid;
       11      : return kokkola_klt_tb.dut.u_scheduler.retire_load;
       12      : return kokkola_klt_tb.dut.u_translation_update.busy && kokkola_klt_tb.dut.u_translation_update.phase == 4'd0;
-      default : return kokkola_klt_tb.dut.u_template_unit.state == TEMPLATE_DONE && !kokkola_klt_tb.dut.u_template_unit.ill;
+      13      : return kokkola_klt_tb.dut.u_template_unit.state == TEMPLATE_DONE && !kokkola_klt_tb.dut.u_template_unit.ill;
+      default : return |kokkola_klt_tb.dut.u_window_gather.bank_ce;
     endcase
   endfunction
 
@@ -93,7 +117,7 @@
   always @(posedge kokkola_klt_tb.core_strobe) begin
     if (kokkola_klt_tb.traffic_on && kokkola_klt_tb.dut.rst_n === 1'b1) begin
       for (int check = 0; check < CHECKS; check++) begin
-        if (used(check) !== 1'b0 && (index(check) < 4'(entries(check))) !== 1'b1) begin
+        if (used(check) !== 1'b0 && (index(check) < 8'(entries(check))) !== 1'b1) begin
           failures[check]++;
           if (failures[check] <= 4) begin
             kokkola_klt_tb.fail($sformatf("INDEX FAIL %s: index %0d with %0d entries",
@@ -110,28 +134,31 @@
   // Planted index
   // ==========================================================================
 
-  // +plant_index=NAME forces the register or net behind that index to the
-  // first value past the end for one cycle in which it is used, then ends
-  // the run 20 cycles later.
-  string plant_name = "";
-  int    plant      = -1;
+  // +plant_index=NAME forces the register or net behind that index to
+  // +plant_value=N, by default the first value past the end, for one cycle
+  // in which it is used, then ends the run 20 cycles later. A window word
+  // is planted on all four banks at once.
+  string plant_name  = "";
+  int    plant       = -1;
+  int    plant_value = -1;
 
   task automatic plant_force(input int check);
     case (check)
-      0       : force kokkola_klt_tb.dut.req_skid_write = 2'd3;
-      1       : force kokkola_klt_tb.dut.req_skid_read = 2'd3;
-      2       : force kokkola_klt_tb.dut.fill_skid_write = 2'd3;
-      3       : force kokkola_klt_tb.dut.fill_skid_read = 2'd3;
-      4       : force kokkola_klt_tb.dut.u_fill_ingress.block = 2'd3;
-      5       : force kokkola_klt_tb.dut.u_fill_ingress.fill_slot = 4'd14;
-      6       : force kokkola_klt_tb.dut.u_grid_interp.s3_slot = 4'd14;
-      7       : force kokkola_klt_tb.dut.u_scheduler.allocate_slot = 4'd14;
-      8       : force kokkola_klt_tb.dut.u_scheduler.issue_pick = 4'd14;
-      9       : force kokkola_klt_tb.dut.u_scheduler.issue_slot = 4'd14;
-      10      : force kokkola_klt_tb.dut.u_translation_update.upd_slot = 4'd14;
-      11      : force kokkola_klt_tb.dut.u_scheduler.retire_pick = 4'd14;
-      12      : force kokkola_klt_tb.dut.u_translation_update.slot = 4'd14;
-      default : force kokkola_klt_tb.dut.u_template_unit.slot = 4'd14;
+      0       : force kokkola_klt_tb.dut.req_skid_write = 2'(plant_value);
+      1       : force kokkola_klt_tb.dut.req_skid_read = 2'(plant_value);
+      2       : force kokkola_klt_tb.dut.fill_skid_write = 2'(plant_value);
+      3       : force kokkola_klt_tb.dut.fill_skid_read = 2'(plant_value);
+      4       : force kokkola_klt_tb.dut.u_fill_ingress.block = 2'(plant_value);
+      5       : force kokkola_klt_tb.dut.u_fill_ingress.fill_slot = 4'(plant_value);
+      6       : force kokkola_klt_tb.dut.u_grid_interp.s3_slot = 4'(plant_value);
+      7       : force kokkola_klt_tb.dut.u_scheduler.allocate_slot = 4'(plant_value);
+      8       : force kokkola_klt_tb.dut.u_scheduler.issue_pick = 4'(plant_value);
+      9       : force kokkola_klt_tb.dut.u_scheduler.issue_slot = 4'(plant_value);
+      10      : force kokkola_klt_tb.dut.u_translation_update.upd_slot = 4'(plant_value);
+      11      : force kokkola_klt_tb.dut.u_scheduler.retire_pick = 4'(plant_value);
+      12      : force kokkola_klt_tb.dut.u_translation_update.slot = 4'(plant_value);
+      13      : force kokkola_klt_tb.dut.u_template_unit.slot = 4'(plant_value);
+      default : force kokkola_klt_tb.dut.u_window_gather.bank_addr = {4{7'(plant_value)}};
     endcase
   endtask
 
@@ -150,7 +177,8 @@
       10      : release kokkola_klt_tb.dut.u_translation_update.upd_slot;
       11      : release kokkola_klt_tb.dut.u_scheduler.retire_pick;
       12      : release kokkola_klt_tb.dut.u_translation_update.slot;
-      default : release kokkola_klt_tb.dut.u_template_unit.slot;
+      13      : release kokkola_klt_tb.dut.u_template_unit.slot;
+      default : release kokkola_klt_tb.dut.u_window_gather.bank_addr;
     endcase
   endtask
 
@@ -166,6 +194,12 @@
         $error("INDEX PLANT %s is not a checked index", plant_name);
         $finish;
       end
+      if (!$value$plusargs("plant_value=%d", plant_value))
+        plant_value = entries(plant);
+      if (plant_value < entries(plant) || plant_value >= (plant < 5 ? 4 : plant < 14 ? 16 : 128)) begin
+        $error("INDEX PLANT %s: value %0d is not past the end of its %0d entries", plant_name, plant_value, entries(plant));
+        $finish;
+      end
       wait (kokkola_klt_tb.traffic_on);
       start = kokkola_klt_tb.core_cycle;
       do begin
@@ -176,7 +210,7 @@
         $error("INDEX PLANT %s: no cycle uses the index", plant_name);
         $finish;
       end
-      $display("INDEX PLANT %s at core cycle %0d", plant_name, kokkola_klt_tb.core_cycle);
+      $display("INDEX PLANT %s at core cycle %0d, value %0d", plant_name, kokkola_klt_tb.core_cycle, plant_value);
       plant_force(plant);
       @(negedge kokkola_klt_tb.core_clk);
       #0.001;
--- a/tb/kokkola_klt_tb.sv
+++ b/tb/kokkola_klt_tb.sv
@@ -16,18 +16,26 @@
   string test_name     = "workload";
   string case_root     = "tests/cases";
   string cap_case_root = "eco/max_iter/cases";
+  string override_root = "";
   int    seed          = 1;
   real   core_period   = 0.941;
   real   fab_period    = 1.25;
+  int    slots         = 14;
+  int    fill_delay    = 16;
+  int    fill_bound    = 1100;
   bit    settings_read = 1'b0;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("cap_cases=%s", cap_case_root));
+    void'($value$plusargs("case_override=%s", override_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("fab_period_ns=%f", fab_period));
+    void'($value$plusargs("slots=%d", slots));
+    void'($value$plusargs("fill_delay=%d", fill_delay));
+    void'($value$plusargs("fill_bound=%d", fill_bound));
     settings_read = 1'b1;
   end
 
@@ -304,6 +312,8 @@
     int    features;
     int    eight;
     folder = {case_root, "/", name};
+    if (override_root != "" && file_exists({override_root, "/", name, "/meta.hex"}))
+      folder = {override_root, "/", name};
     case_name = name;
     if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/req.hex"}) ||
         !file_exists({folder, "/fill.hex"}) || !file_exists({folder, "/res.hex"})) begin
@@ -340,6 +350,8 @@
     $display("INFO case %s: %0d request beats, %0d fill beats, %0d records, %0d features, fill rule %0d, sequential %0d",
              name, case_req_beats, case_fill_beats, case_records, features,
              case_fill_after_request, case_sequential);
+    if (folder != {case_root, "/", name})
+      $display("INFO case %s taken from %s", name, folder);
   endtask
 
   // ==========================================================================
@@ -349,7 +361,9 @@
   // The drivers play these lists. A segment is appended per case or replay.
   // request_need_results holds the result count that must have arrived
   // before a beat is offered, fill_need_request the request beat that must
-  // have transferred at least 16 cycles before a fill header is offered.
+  // have transferred at least fill_delay cycles (16 unless +fill_delay sets
+  // it) before a fill header is offered. No fill beat at or past fill_limit
+  // is offered.
   logic [128:0] play_req [PLAY_REQ_BEATS];
   int           request_need_results [PLAY_REQ_BEATS];
   longint       request_transfer_cycle [PLAY_REQ_BEATS];
@@ -362,6 +376,7 @@
   longint       fill_transfer_cycle [PLAY_FILL_BEATS];
   int           play_fill_count = 0;
   int           fill_pos        = 0;
+  int           fill_limit      = PLAY_FILL_BEATS;
 
   logic [127:0] expect_result  [PLAY_ENTRIES];
   logic [127:0] expect_handoff [PLAY_ENTRIES];
@@ -549,14 +564,14 @@
 
   function automatic bit fill_gate_open(input int index);
     int request;
-    if (index >= play_fill_count)
+    if (index >= fill_limit || index >= play_fill_count)
       return 1'b0;
     request = fill_need_request[index];
     if (request < 0)
       return 1'b1;
     if (req_pos <= request || request_transfer_cycle[request] < 0)
       return 1'b0;
-    return core_cycle - request_transfer_cycle[request] >= 16;
+    return core_cycle - request_transfer_cycle[request] >= longint'(fill_delay);
   endfunction
 
   always @(negedge core_clk) begin
@@ -1599,6 +1614,338 @@
   endtask
 
   // ==========================================================================
+  // Release 1.7: seven window slots
+  // ==========================================================================
+
+  // First feature of the loaded case behind each configuration packet that
+  // follows a feature, with the case's first feature as phase 0
+  int phase_first [CASE_RECORDS];
+  int phase_count;
+
+  function automatic void find_phases();
+    bit seen_feature;
+    int feature;
+    phase_count  = 1;
+    phase_first[0] = 0;
+    seen_feature = 1'b0;
+    feature      = 0;
+    for (int index = 0; index < case_req_beats; index++)
+      if (index == 0 || case_req[index - 1][128]) begin
+        if (case_req[index][127:124] == PACKET_FEATURE && case_req[index][128]) begin
+          seen_feature = 1'b1;
+          feature++;
+        end else if (seen_feature && case_req[index][127:124] inside {PACKET_CAMERA, PACKET_GLOBAL, PACKET_GRID}) begin
+          phase_first[phase_count] = feature;
+          phase_count++;
+          seen_feature = 1'b0;
+        end
+      end
+    phase_first[phase_count] = case_feature_count;
+  endfunction
+
+  // Feature requests among the play beats from start up to stop
+  function automatic int feature_beats(input int start, input int stop);
+    int count;
+    count = 0;
+    for (int index = start; index < stop; index++)
+      if ((index == 0 || play_req[index - 1][128]) && play_req[index][127:124] == PACKET_FEATURE && play_req[index][128])
+        count++;
+    return count;
+  endfunction
+
+  // Case slots. In each phase the fill stream is held at the phase's first
+  // fill header, so every request that gets a slot waits for its fill. With
+  // all slots held, one request in the ingress's output stage and the port's
+  // three-beat buffer full, the next feature request must stay offered with
+  // req_tready low. The fills are then released and every record must
+  // arrive.
+  task automatic test_slots();
+    int request_base;
+    int fill_base;
+    int results_base;
+    int header;
+    int expected;
+    int first;
+    int taken;
+    load_case("slots");
+    request_base = play_req_count;
+    fill_base    = play_fill_count;
+    results_base = results_received;
+    fill_limit   = fill_base;
+    append_case();
+    find_phases();
+
+    for (int phase = 0; phase < phase_count; phase++) begin
+      first  = phase_first[phase];
+      header = case_fill_beats;
+      for (int feature = first; feature < phase_first[phase + 1]; feature++)
+        if (case_feature_fill[feature] >= 0 && case_feature_fill[feature] < header)
+          header = case_feature_fill[feature];
+      if (phase_first[phase + 1] - first <= slots + 4 || header == case_fill_beats) begin
+        fail($sformatf("slots: phase %0d has %0d feature requests, more than %0d with fills are needed",
+                       phase, phase_first[phase + 1] - first, slots + 4));
+        finish_run();
+      end
+      fill_limit = fill_base + header;
+
+      wait_until_results(results_base + first, 200000);
+      expected = request_base + case_feature_beat[first + slots + 4];
+      wait_until_request(expected, 100000);
+      wait_cycles(400);
+      taken = feature_beats(request_base + case_feature_beat[first], req_pos);
+      $display("INFO slots: phase %0d: fill stream held at beat %0d, %0d feature requests transferred, request stream stopped at beat %0d",
+               phase, fill_pos, taken, req_pos);
+      if (req_pos != expected)
+        fail($sformatf("slots: phase %0d: %0d feature requests transferred with every slot waiting for its fill, expected %0d (%0d slots, the output stage and 3 in the buffer)",
+                       phase, taken, slots + 4, slots));
+      else if (!(req_tvalid && !req_ready_seen))
+        fail($sformatf("slots: phase %0d: the request after the full buffer is not held off by req_tready", phase));
+      if (fill_pos != fill_limit)
+        fail($sformatf("slots: phase %0d: fill beat %0d passed the hold at beat %0d", phase, fill_pos, fill_limit));
+    end
+
+    fill_limit = PLAY_FILL_BEATS;
+    wait_done("slots", 300000);
+  endtask
+
+  // Case latency with each fill header held until fill_delay cycles after
+  // its request transferred, and a feature request offered only while
+  // fewer than slots features are open, so that it is accepted as it
+  // transfers. A slot is then held for the fill latency and the iterations.
+  // The throughput is measured as in run workload, and the fill latency L as
+  // the cycles from the request's transfer to that of the fill's last beat,
+  // leaving out the first slots + 16 features and the last 16, whose fills
+  // wait behind each other at start-up or meet the drain.
+  //
+  // Within the bound (every L at most fill_bound) a feature must retire
+  // every 512 cycles. Past it, the figure must stay at or above 512 and the
+  // slot limit (L + 1,024) / slots, and far past it must meet that limit.
+  localparam real FEATURE_CYCLES  = 512.0;
+  localparam real PAIR_ITERATING  = 1024.0;
+  localparam real FAR_PAST_BOUND  = 6000.0;
+
+  // The throughput window is a whole number of retirement periods, but a
+  // period of seven or eight results read near the bound still misses by
+  // about 1% (506.3 cycles a feature at L = 1,128), so the limits of 512
+  // cycles take 1% within the bound. Far past it the figure is judged to 2%.
+  localparam real READING_ERROR   = 0.01;
+  localparam real FAR_TOLERANCE   = 0.02;
+
+  real measured_fill_latency;
+  int  measured_fill_latency_max;
+
+  task automatic test_latency(input bit bunched = 1'b0);
+    int     request_base;
+    int     fill_base;
+    int     results_base;
+    int     request;
+    int     last_beat;
+    longint total;
+    int     count;
+    int     latency;
+    real    slot_limit;
+    real    lowest;
+    result_ready_percent = 100;
+    request_gap_percent  = 10;
+    fill_gap_percent     = 10;
+    results_base         = results_received;
+
+    // Case short ahead, so that case bunched's global configuration waits
+    // for it to retire. Its first requests are held until then, because L
+    // counts from a request's transfer.
+    if (bunched) begin
+      load_case("short");
+      request_base = expect_count;
+      append_case();
+      results_base += expect_count - request_base;
+    end
+
+    load_case(bunched ? "bunched" : "latency");
+    if (!case_fill_after_request) begin
+      fail("latency: the case does not hold its fills for their requests");
+      finish_run();
+    end
+    request_base = play_req_count;
+    fill_base    = play_fill_count;
+    append_case();
+    for (int feature = slots; feature < case_feature_count; feature++)
+      request_need_results[request_base + case_feature_beat[feature]] = results_base + feature - slots + 1;
+    if (bunched) begin
+      for (int feature = 0; feature < slots && feature < case_feature_count; feature++)
+        request_need_results[request_base + case_feature_beat[feature]] = results_base;
+      wait_until_results(results_base, 200000);
+      $display("INFO latency: case short retired at core cycle %0d, case bunched takes every slot at once", core_cycle);
+    end
+
+    measure_on = 1'b1;
+    wait_done("latency", 350000);
+    measure_on = 1'b0;
+
+    total = 0;
+    count = 0;
+    measured_fill_latency_max = 0;
+    for (int feature = slots + 16; feature < case_feature_count - 16; feature++) begin
+      request   = request_base + case_feature_beat[feature];
+      last_beat = fill_base + case_feature_fill[feature] + FILL_BEATS - 1;
+      if (case_feature_fill[feature] < 0 || fill_transfer_cycle[last_beat] < 0 || request_transfer_cycle[request] < 0)
+        continue;
+      latency = int'(fill_transfer_cycle[last_beat] - request_transfer_cycle[request]);
+      total += latency;
+      count++;
+      if (latency > measured_fill_latency_max)
+        measured_fill_latency_max = latency;
+    end
+    if (count == 0) begin
+      fail("latency: no fill was measured");
+      return;
+    end
+    measured_fill_latency = real'(total) / real'(count);
+
+    if (!measure_throughput("latency", 16))
+      return;
+    slot_limit = (measured_fill_latency + PAIR_ITERATING) / real'(slots);
+    $display("INFO latency: fill delay %0d cycles, fill complete %0.1f cycles after its request (at most %0d), bound %0d for %0d slots",
+             fill_delay, measured_fill_latency, measured_fill_latency_max, fill_bound, slots);
+    $display("INFO latency: %0.2f cycles per iteration, %0.2f per eight-iteration feature, %0.2f from (L + 1024) / %0d",
+             measured_cycles_per_iteration, measured_cycles_per_feature, slot_limit, slots);
+
+    // Within the bound
+    if (measured_fill_latency_max <= fill_bound) begin
+      if (measured_cycles_per_feature > FEATURE_CYCLES * (1.0 + READING_ERROR))
+        fail($sformatf("latency: every fill within %0d cycles, but %0.2f cycles per feature",
+                       fill_bound, measured_cycles_per_feature));
+      if (measured_cycles_per_iteration > 64.0 * (1.0 + READING_ERROR))
+        fail($sformatf("latency: every fill within %0d cycles, but iteration starts %0.2f cycles apart",
+                       fill_bound, measured_cycles_per_iteration));
+      return;
+    end
+
+    // Past the bound
+    lowest = slot_limit > FEATURE_CYCLES ? slot_limit : FEATURE_CYCLES;
+    if (measured_cycles_per_feature < (1.0 - FAR_TOLERANCE) * lowest)
+      fail($sformatf("latency: %0.2f cycles per feature, faster than %0d slots allow at L = %0.1f (%0.2f)",
+                     measured_cycles_per_feature, slots, measured_fill_latency, lowest));
+    if (measured_fill_latency >= FAR_PAST_BOUND &&
+        measured_cycles_per_feature > (1.0 + FAR_TOLERANCE) * slot_limit)
+      fail($sformatf("latency: %0.2f cycles per feature at L = %0.1f, more than 2%% above (L + 1024) / %0d = %0.2f",
+                     measured_cycles_per_feature, measured_fill_latency, slots, slot_limit));
+  endtask
+
+  // Case dropped. The header of B's fill finds A waiting in the last free
+  // slot and B without one, so the packet must be taken and dropped before
+  // any of the six retires. The six must then retire exactly, and A and B
+  // stay held with no record until a core reset. Case short must then be
+  // exact. With more slots than the case needs, B holds a slot at its
+  // header and the case's own records are expected.
+  localparam int HELD_WAIT = 6000;
+
+  task automatic test_dropped();
+    int     fill_base;
+    int     results_base;
+    int     late;
+    int     header;
+    int     held_count;
+    int     stalled;
+    longint start;
+    load_case("dropped");
+    fill_base    = play_fill_count;
+    results_base = results_received;
+    append_case();
+
+    late   = -1;
+    header = -1;
+    for (int feature = 0; feature < case_feature_count; feature++)
+      if (case_feature_fill[feature] > header) begin
+        header = case_feature_fill[feature];
+        late   = feature;
+      end
+    if (late < 0) begin
+      fail("dropped: the case has no fill");
+      finish_run();
+    end
+    if (late < slots) begin
+      $display("INFO dropped: request %0d holds one of %0d slots at its fill header, so the case's records are expected",
+               late, slots);
+      wait_done("dropped", 60000);
+      return;
+    end
+
+    // Held requests
+    held_count = 0;
+    for (int feature = 0; feature < case_feature_count; feature++)
+      if (case_feature_fill[feature] < 0 || feature == late) begin
+        close_entry(case_feature_entry[feature]);
+        held_count++;
+        $display("INFO dropped: no record may come for tag %0d", request_tag(case_req[case_feature_beat[feature]][127:0]));
+      end
+
+    // Dropped fill
+    stalled = 0;
+    start   = core_cycle;
+    while (fill_pos < play_fill_count) begin
+      @(posedge core_clk);
+      if (fill_pos >= fill_base + header && fill_tvalid && fill_tready !== 1'b1)
+        stalled++;
+      if (results_received > results_base) begin
+        fail($sformatf("dropped: a feature retired before the fill of request %0d was taken (fill beat %0d of %0d)",
+                       late, fill_pos, play_fill_count));
+        finish_run();
+      end
+      if (core_cycle - start > 20000) begin
+        fail($sformatf("dropped: the fill of request %0d was not taken (fill beat %0d of %0d)", late, fill_pos, play_fill_count));
+        finish_run();
+      end
+    end
+    $display("INFO dropped: fill of request %0d taken in %0d cycles from its header, fill_tready low in %0d, no result yet",
+             late, fill_transfer_cycle[play_fill_count - 1] - fill_transfer_cycle[fill_base + header], stalled);
+
+    // Six results, then the hold
+    wait_until_results(results_base + case_feature_count - held_count, 100000);
+    wait_cycles(HELD_WAIT);
+    if (req_pos != play_req_count)
+      fail($sformatf("dropped: request beat %0d of %0d transferred", req_pos, play_req_count));
+    $display("INFO dropped: %0d results exact, %0d requests held with no record %0d cycles later",
+             results_received - results_base, held_count, HELD_WAIT);
+
+    core_reset_in_traffic("reset with two requests held", 4 + random_below(8));
+    wait_done("short after a reset with two requests held", 200000);
+  endtask
+
+  // Case refill, then the case again with its fills held, so that every
+  // slot waits for a fill and requests wait in the port buffer when a core
+  // reset comes. Case short must then be exact, its first feature starting
+  // in the first slot with no word of the slot's earlier window reused.
+  task automatic test_refill();
+    int     fill_base;
+    longint still;
+    run_case("refill", 100000);
+
+    load_case("refill");
+    fill_base  = play_fill_count;
+    fill_limit = fill_base;
+    append_case();
+    fill_limit = fill_base + case_feature_fill[0];
+    still      = 0;
+    while (still < 400) begin
+      int seen;
+      seen = req_pos;
+      wait_cycles(50);
+      still = req_pos == seen ? still + 50 : 0;
+      if (core_cycle > 300000) begin
+        fail("refill: the request stream never stops with the fills held");
+        finish_run();
+      end
+    end
+    $display("INFO refill: fills held at beat %0d, request stream stopped at beat %0d with req_tready %b",
+             fill_pos, req_pos, req_tready);
+    if (!(req_tvalid && !req_ready_seen))
+      fail("refill: the request stream stopped with no request held off by req_tready");
+    fill_limit = PLAY_FILL_BEATS;
+    core_reset_in_traffic("reset with every slot held", 4 + random_below(8));
+    wait_done("short after a reset with every slot held", 200000);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -1631,6 +1978,11 @@
       "reset_fabric" : test_reset_fabric();
       "stress"       : test_stress();
       "max_iter"     : test_max_iter();
+      "slots"        : test_slots();
+      "latency"      : test_latency();
+      "refill"       : test_refill();
+      "bunched"      : test_latency(1'b1);
+      "dropped"      : test_dropped();
       default        : fail($sformatf("unknown test %s", test_name));
     endcase
 
