// ============================================================================
// kokkola_klt_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module kokkola_klt_tb;

  import klt_tb_pkg::*;
  import klt_tb_geometry_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name     = "workload";
  string case_root     = "tests/cases";
  int    seed          = 1;
  real   core_period   = 0.941;
  real   fab_period    = 1.25;
  bit    settings_read = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    settings_read = 1'b1;
  end

  // ==========================================================================
  // Clocks and strobes
  // ==========================================================================

  // Each strobe rises halfway through the low phase of its clock. Checkers
  // sample there, when the bench's own drives and the block's registered
  // outputs have both settled.
  logic core_clk    = 1'b0;
  logic core_strobe = 1'b0;
  logic fab_clk     = 1'b0;
  logic fab_strobe  = 1'b0;

  real  core_low;
  real  core_high;
  real  fab_low;
  real  fab_high;
  real  fab_phase;

  initial begin
    wait (settings_read);
    core_low  = $floor(core_period * 500.0) / 1000.0;
    core_high = core_period - core_low;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    wait (settings_read);
    fab_low   = $floor(fab_period * 500.0) / 1000.0;
    fab_high  = fab_period - fab_low;
    fab_phase = real'((seed * 37) % 100) * fab_period / 100.0;
    #(fab_phase);
    forever begin
      #(fab_low) fab_clk = 1'b1;
      #(fab_high) fab_clk = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    #(core_low / 2.0) core_strobe = 1'b1;
    #(core_low / 4.0) core_strobe = 1'b0;
  end

  always @(negedge fab_clk) begin
    #(fab_low / 2.0) fab_strobe = 1'b1;
    #(fab_low / 4.0) fab_strobe = 1'b0;
  end

  longint core_cycle = 0;
  longint fab_cycle  = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         fab_rst_n  = 1'b0;

  logic         req_tvalid = 1'b0;
  logic         req_tready;
  logic [127:0] req_tdata  = '0;
  logic         req_tlast  = 1'b0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [63:0]  fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [127:0] res_tdata;
  logic         res_tlast;

  logic         pxw_s_valid;
  logic [511:0] pxw_s_data;
  logic         pxw_n_valid;
  logic [511:0] pxw_n_data;

  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;
  logic [3:0]   fab_scan_in  = '0;
  logic [3:0]   fab_scan_out;

  kokkola_klt dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req_tvalid   (req_tvalid),
    .req_tready   (req_tready),
    .req_tdata    (req_tdata),
    .req_tlast    (req_tlast),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready),
    .fill_tdata   (fill_tdata),
    .fill_tlast   (fill_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pxw_s_valid  (pxw_s_valid),
    .pxw_s_data   (pxw_s_data),
    .pxw_n_valid  (pxw_n_valid),
    .pxw_n_data   (pxw_n_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fab_scan_in  (fab_scan_in),
    .fab_scan_out (fab_scan_out)
  );

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int  req_violations;
  int  fill_violations;
  int  res_violations;
  int  reset_violations;
  int  core_releases;
  int  pixel_violations;
  int  pixel_carried;
  int  pixel_lost;
  logic pixel_dense = 1'b0;

  klt_tb_stream_checker #(.WIDTH(128), .NAME("request"), .SOURCE_IS_DUT(1'b0)) u_request_checker (
    .clk        (core_clk),
    .strobe     (core_strobe),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .tvalid     (req_tvalid),
    .tready     (req_tready),
    .tdata      (req_tdata),
    .tlast      (req_tlast),
    .violations (req_violations)
  );

  klt_tb_stream_checker #(.WIDTH(64), .NAME("fill"), .SOURCE_IS_DUT(1'b0)) u_fill_checker (
    .clk        (core_clk),
    .strobe     (core_strobe),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .tvalid     (fill_tvalid),
    .tready     (fill_tready),
    .tdata      (fill_tdata),
    .tlast      (fill_tlast),
    .violations (fill_violations)
  );

  klt_tb_stream_checker #(.WIDTH(128), .NAME("result"), .SOURCE_IS_DUT(1'b1)) u_result_checker (
    .clk        (core_clk),
    .strobe     (core_strobe),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .tvalid     (res_tvalid),
    .tready     (res_tready),
    .tdata      (res_tdata),
    .tlast      (res_tlast),
    .violations (res_violations)
  );

  klt_tb_reset_checker u_reset_checker (
    .clk         (core_clk),
    .strobe      (core_strobe),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .req_tready  (req_tready),
    .fill_tready (fill_tready),
    .res_tvalid  (res_tvalid),
    .violations  (reset_violations),
    .releases    (core_releases)
  );

  klt_tb_pixel_bus u_pixel_bus (
    .clk         (fab_clk),
    .strobe      (fab_strobe),
    .rst_n       (fab_rst_n),
    .test_mode   (test_mode),
    .dense       (pixel_dense),
    .pxw_s_valid (pxw_s_valid),
    .pxw_s_data  (pxw_s_data),
    .pxw_n_valid (pxw_n_valid),
    .pxw_n_data  (pxw_n_data),
    .violations  (pixel_violations),
    .carried     (pixel_carried),
    .lost        (pixel_lost)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int bench_errors = 0;

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + req_violations + fill_violations + res_violations
         + reset_violations + pixel_violations;
  endfunction

  // ==========================================================================
  // Random traffic shape
  // ==========================================================================

  longint unsigned core_random;
  int              request_gap_percent = 20;
  int              fill_gap_percent    = 20;
  int              result_ready_percent = 70;
  bit              result_hold_low     = 1'b0;
  bit              core_dense          = 1'b0;

  initial begin
    wait (settings_read);
    core_random = random_seed(seed, 1);
  end

  function automatic int unsigned random_below(input int unsigned limit);
    core_random = random_step(core_random);
    return int'(core_random[50:19] % limit);
  endfunction

  function automatic logic [127:0] random_wide();
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      core_random = random_step(core_random);
      value[32*word +: 32] = core_random[47:16];
    end
    return value;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [128:0] case_req  [CASE_REQ_BEATS];
  logic [64:0]  case_fill [CASE_FILL_BEATS];
  logic [127:0] case_res  [CASE_RECORDS];
  logic [31:0]  case_meta [8];
  string        case_name;
  int           case_req_beats;
  int           case_fill_beats;
  int           case_records;
  bit           case_fill_after_request;
  bit           case_sequential;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    features;
    int    eight;
    folder = {case_root, "/", name};
    case_name = name;
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/req.hex"}) ||
        !file_exists({folder, "/fill.hex"}) || !file_exists({folder, "/res.hex"})) begin
      fail($sformatf("case %s is missing in %s", name, case_root));
      finish_run();
    end
    for (int word = 0; word < 8; word++)
      case_meta[word] = '0;
    $readmemh({folder, "/meta.hex"}, case_meta);
    case_req_beats          = int'(case_meta[0]);
    case_fill_beats         = int'(case_meta[1]);
    case_records            = int'(case_meta[2]);
    case_fill_after_request = case_meta[5][0];
    case_sequential         = case_meta[6][0];
    if (case_req_beats > CASE_REQ_BEATS || case_fill_beats > CASE_FILL_BEATS || case_records > CASE_RECORDS) begin
      fail($sformatf("case %s is larger than the bench's storage", name));
      finish_run();
    end
    $readmemh({folder, "/req.hex"}, case_req, 0, case_req_beats - 1);
    $readmemh({folder, "/fill.hex"}, case_fill, 0, case_fill_beats - 1);
    $readmemh({folder, "/res.hex"}, case_res, 0, case_records - 1);

    features = 0;
    eight    = 0;
    for (int index = 0; index < case_records; index++)
      if (record_type(case_res[index]) == RECORD_RESULT) begin
        features++;
        if (record_iterations(case_res[index]) == 4'd8)
          eight++;
      end
    if (features != int'(case_meta[3]) || eight != int'(case_meta[4]))
      fail($sformatf("case %s: res.hex holds %0d results (%0d of eight iterations), meta.hex says %0d (%0d)",
                     name, features, eight, case_meta[3], case_meta[4]));
    $display("INFO case %s: %0d request beats, %0d fill beats, %0d records, %0d features, fill rule %0d, sequential %0d",
             name, case_req_beats, case_fill_beats, case_records, features,
             case_fill_after_request, case_sequential);
  endtask

  // ==========================================================================
  // Play lists
  // ==========================================================================

  // The drivers play these lists. A segment is appended per case or replay.
  // request_need_results holds the result count that must have arrived
  // before a beat is offered, fill_need_request the request beat that must
  // have transferred at least 16 cycles before a fill header is offered.
  logic [128:0] play_req [PLAY_REQ_BEATS];
  int           request_need_results [PLAY_REQ_BEATS];
  longint       request_transfer_cycle [PLAY_REQ_BEATS];
  int           play_req_count = 0;
  int           req_pos        = 0;
  int           req_limit      = PLAY_REQ_BEATS;

  logic [64:0]  play_fill [PLAY_FILL_BEATS];
  int           fill_need_request [PLAY_FILL_BEATS];
  longint       fill_transfer_cycle [PLAY_FILL_BEATS];
  int           play_fill_count = 0;
  int           fill_pos        = 0;

  logic [127:0] expect_result  [PLAY_ENTRIES];
  logic [127:0] expect_handoff [PLAY_ENTRIES];
  bit           expect_has_handoff [PLAY_ENTRIES];
  bit           expect_closed [PLAY_ENTRIES];
  int           expect_count      = 0;
  int           expect_first_open = 0;

  int           results_received  = 0;
  int           records_received  = 0;
  int           records_discarded = 0;
  int           pending_handoff   = -1;

  // Feature list of the loaded case, for replays
  int           case_feature_beat [CASE_RECORDS];
  int           case_feature_fill [CASE_RECORDS];
  int           case_feature_entry [CASE_RECORDS];
  int           case_feature_count;

  task automatic append_case();
    int request_base;
    int fill_base;
    int entry_base;
    int results_base;
    int features;
    int last_served;
    int search;
    int entry;
    bit starts;

    request_base = play_req_count;
    fill_base    = play_fill_count;
    entry_base   = expect_count;
    results_base = results_received;

    // Requests
    features = 0;
    for (int index = 0; index < case_req_beats; index++) begin
      play_req[request_base + index]             = case_req[index];
      request_need_results[request_base + index] = -1;
      request_transfer_cycle[request_base + index] = -1;
      starts = (index == 0) || case_req[index - 1][128];
      if (starts && case_req[index][127:124] == PACKET_FEATURE && case_req[index][128]) begin
        if (case_sequential)
          request_need_results[request_base + index] = results_base + features;
        case_feature_beat[features] = index;
        case_feature_fill[features] = -1;
        features++;
      end
    end
    case_feature_count = features;

    // Fills, matched to the request that they serve by tag in stream order
    last_served = -1;
    for (int index = 0; index < case_fill_beats; index++) begin
      play_fill[fill_base + index]           = case_fill[index];
      fill_need_request[fill_base + index]   = -1;
      fill_transfer_cycle[fill_base + index] = -1;
      starts = (index == 0) || case_fill[index - 1][64];
      if (starts && !case_fill[index][64]) begin
        search = last_served + 1;
        while (search < features && request_tag(case_req[case_feature_beat[search]][127:0]) != fill_tag(case_fill[index][63:0]))
          search++;
        if (search < features) begin
          last_served = search;
          if (case_feature_fill[search] < 0)
            case_feature_fill[search] = index;
        end
        if (case_fill_after_request && last_served >= 0)
          fill_need_request[fill_base + index] = request_base + case_feature_beat[last_served];
      end
    end

    // Expected records
    entry = -1;
    for (int index = 0; index < case_records; index++) begin
      if (record_type(case_res[index]) == RECORD_HANDOFF && entry >= 0 && !expect_has_handoff[entry]) begin
        expect_handoff[entry]     = case_res[index];
        expect_has_handoff[entry] = 1'b1;
      end else begin
        entry = expect_count;
        expect_result[entry]      = case_res[index];
        expect_handoff[entry]     = '0;
        expect_has_handoff[entry] = 1'b0;
        expect_closed[entry]      = 1'b0;
        expect_count++;
        if (record_type(case_res[index]) != RECORD_RESULT)
          fail($sformatf("case %s: res.hex line %0d is neither a result nor a handoff after one", case_name, index));
      end
    end

    // Feature to expected entry, by tag in request order
    entry = entry_base;
    for (int feature = 0; feature < features; feature++) begin
      case_feature_entry[feature] = -1;
      for (int look = entry_base; look < expect_count; look++)
        if (record_tag(expect_result[look]) == request_tag(case_req[case_feature_beat[feature]][127:0]) &&
            look >= entry) begin
          case_feature_entry[feature] = look;
          entry = look + 1;
          break;
        end
    end

    play_req_count  = request_base + case_req_beats;
    play_fill_count = fill_base + case_fill_beats;
  endtask

  // Copies of chosen features of the loaded case, retagged. The result of
  // a feature depends only on its request, its fill and the configuration,
  // so every copy expects the case's own record with its new tag.
  int replay_tag = 0;

  task automatic append_replay(input int copies, input bit chosen [CASE_RECORDS]);
    int beat;
    int fill_start;
    int entry;
    logic [7:0] tag;
    for (int copy = 0; copy < copies; copy++)
      for (int feature = 0; feature < case_feature_count; feature++) begin
        if (!chosen[feature])
          continue;
        beat       = case_feature_beat[feature];
        fill_start = case_feature_fill[feature];
        entry      = case_feature_entry[feature];
        tag        = 8'(replay_tag);
        replay_tag++;

        play_req[play_req_count]               = case_req[beat];
        play_req[play_req_count][105:98]       = tag;
        request_need_results[play_req_count]   = -1;
        request_transfer_cycle[play_req_count] = -1;
        play_req_count++;

        for (int index = 0; index < FILL_BEATS; index++) begin
          play_fill[play_fill_count]           = case_fill[fill_start + index];
          fill_need_request[play_fill_count]   = -1;
          fill_transfer_cycle[play_fill_count] = -1;
          if (index == 0)
            play_fill[play_fill_count][47:40] = tag;
          play_fill_count++;
        end

        expect_result[expect_count]      = record_with_tag(expect_result[entry], tag);
        expect_handoff[expect_count]     = record_with_tag(expect_handoff[entry], tag);
        expect_has_handoff[expect_count] = expect_has_handoff[entry];
        expect_closed[expect_count]      = 1'b0;
        expect_count++;
      end
  endtask

  // A feature can be replayed when its fill is one clean packet and its
  // outcome does not hang on fill timing.
  function automatic bit replayable(input int feature);
    int fill_start;
    int entry;
    fill_start = case_feature_fill[feature];
    entry      = case_feature_entry[feature];
    if (fill_start < 0 || entry < 0 || fill_start + FILL_BEATS > case_fill_beats)
      return 1'b0;
    for (int index = 0; index < FILL_BEATS - 1; index++)
      if (case_fill[fill_start + index][64])
        return 1'b0;
    if (!case_fill[fill_start + FILL_BEATS - 1][64])
      return 1'b0;
    return record_status(expect_result[entry]) <= STATUS_ILL_CONDITIONED;
  endfunction

  // ==========================================================================
  // Request and fill sources
  // ==========================================================================

  // Both sources decide at the falling edge. A beat offered there meets the
  // next rising edge together with the ready that is visible now.
  logic req_ready_seen  = 1'b0;
  logic fill_ready_seen = 1'b0;

  function automatic bit request_gate_open(input int index);
    if (index >= req_limit || index >= play_req_count)
      return 1'b0;
    if (request_need_results[index] >= 0 && results_received < request_need_results[index])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fill_gate_open(input int index);
    int request;
    if (index >= play_fill_count)
      return 1'b0;
    request = fill_need_request[index];
    if (request < 0)
      return 1'b1;
    if (req_pos <= request || request_transfer_cycle[request] < 0)
      return 1'b0;
    return core_cycle - request_transfer_cycle[request] >= 16;
  endfunction

  always @(negedge core_clk) begin
    if (req_tvalid && req_ready_seen) begin
      request_transfer_cycle[req_pos] = core_cycle;
      req_pos++;
      req_tvalid = 1'b0;
    end
    if (!req_tvalid) begin
      if (request_gate_open(req_pos) && (core_dense || random_below(100) >= request_gap_percent)) begin
        req_tvalid = 1'b1;
        req_tdata  = play_req[req_pos][127:0];
        req_tlast  = play_req[req_pos][128];
      end else begin
        req_tdata  = random_wide();
        req_tlast  = random_below(2) == 1;
      end
    end
    req_ready_seen = (req_tready === 1'b1);
  end

  // Stalls of window beats 4 to 72 of a packet. Beat 3 can wait behind a
  // held header, because the port's buffer holds three beats.
  int fill_beat_offset  = 0;
  int fill_stall        = 0;
  int fill_stall_worst  = 0;
  int fill_stall_offset = 0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1)
      fill_stall = 0;
    if (fill_tvalid && fill_ready_seen) begin
      fill_transfer_cycle[fill_pos] = core_cycle;
      fill_beat_offset = play_fill[fill_pos][64] ? 0 : fill_beat_offset + 1;
      fill_stall = 0;
      fill_pos++;
      fill_tvalid = 1'b0;
    end else if (fill_tvalid && fill_beat_offset >= 4 && fill_beat_offset <= 72) begin
      fill_stall++;
      if (fill_stall > fill_stall_worst) begin
        fill_stall_worst  = fill_stall;
        fill_stall_offset = fill_beat_offset;
      end
    end
    if (!fill_tvalid) begin
      if (fill_gate_open(fill_pos) && (core_dense || random_below(100) >= fill_gap_percent)) begin
        fill_tvalid = 1'b1;
        fill_tdata  = play_fill[fill_pos][63:0];
        fill_tlast  = play_fill[fill_pos][64];
      end else begin
        fill_tdata  = 64'(random_wide());
        fill_tlast  = random_below(2) == 1;
      end
    end
    fill_ready_seen = (fill_tready === 1'b1);
  end

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================

  // Result arrivals of the measured span
  longint measure_cycle [PLAY_ENTRIES];
  int     measure_iterations [PLAY_ENTRIES];
  int     measure_count = 0;
  bit     measure_on    = 1'b0;

  function automatic void close_entry(input int entry);
    expect_closed[entry] = 1'b1;
    while (expect_first_open < expect_count && expect_closed[expect_first_open])
      expect_first_open++;
  endfunction

  function automatic void receive_record(input logic [127:0] record, input logic last, input longint edge_number);
    int entry;
    records_received++;
    if (last !== 1'b1)
      fail($sformatf("record without res_tlast: %s", describe(record)));

    // A result in place of the handoff is judged as a result as well.
    if (pending_handoff >= 0) begin
      entry           = pending_handoff;
      pending_handoff = -1;
      if (record !== expect_handoff[entry])
        fail($sformatf("record after the result of tag %0d is not its handoff\n  expected %s\n  received %s",
                       record_tag(expect_result[entry]), describe(expect_handoff[entry]), describe(record)));
      if (record_type(record) != RECORD_RESULT)
        return;
    end

    if (record_type(record) !== RECORD_RESULT) begin
      fail($sformatf("unexpected record, no result precedes it: %s", describe(record)));
      return;
    end

    entry = -1;
    for (int look = expect_first_open; look < expect_count; look++)
      if (!expect_closed[look] && record_tag(expect_result[look]) == record_tag(record)) begin
        entry = look;
        break;
      end
    if (entry < 0) begin
      fail($sformatf("unexpected result, no open request has its tag: %s", describe(record)));
      return;
    end

    results_received++;
    close_entry(entry);
    if (record !== expect_result[entry])
      fail($sformatf("result mismatch for tag %0d\n  expected %s\n  received %s",
                     record_tag(record), describe(expect_result[entry]), describe(record)));
    if (expect_has_handoff[entry])
      pending_handoff = entry;

    if (measure_on && measure_count < PLAY_ENTRIES) begin
      measure_cycle[measure_count]      = edge_number;
      measure_iterations[measure_count] = int'(record_iterations(record));
      measure_count++;
    end
  endfunction

  // The sink stays idle until the first reset is released, because the
  // outputs mean nothing before the reset has acted.
  bit traffic_on = 1'b0;

  always @(negedge core_clk) begin
    if (result_hold_low || !traffic_on)
      res_tready = 1'b0;
    else
      res_tready = random_below(100) < result_ready_percent;
    if (traffic_on && res_tvalid === 1'b1 && res_tready)
      receive_record(res_tdata, res_tlast, core_cycle + 1);
  end

  function automatic int open_entries();
    int count;
    count = 0;
    for (int look = expect_first_open; look < expect_count; look++)
      if (!expect_closed[look])
        count++;
    return count + (pending_handoff >= 0 ? 1 : 0);
  endfunction

  function automatic void report_missing(input string phase);
    int shown;
    shown = 0;
    for (int look = expect_first_open; look < expect_count && shown < 8; look++)
      if (!expect_closed[look]) begin
        fail($sformatf("%s: missing %s", phase, describe(expect_result[look])));
        shown++;
      end
    if (pending_handoff >= 0)
      fail($sformatf("%s: missing handoff %s", phase, describe(expect_handoff[pending_handoff])));
  endfunction

  // A core reset drops the features in flight and the queued records.
  function automatic void discard_open_entries();
    for (int look = expect_first_open; look < expect_count; look++)
      if (!expect_closed[look]) begin
        expect_closed[look] = 1'b1;
        records_discarded++;
      end
    expect_first_open = expect_count;
    pending_handoff   = -1;
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic finish_run();
    int errors;
    repeat (4) @(posedge core_clk);
    errors = total_errors();
    $display("INFO %s: %0d records received, %0d discarded by reset, %0d core resets, %0d pixel beats carried, %0d lost in resets",
             test_name, records_received, records_discarded, core_releases, pixel_carried, pixel_lost);
    $display("INFO %s: longest stall of a window beat %0d cycles, at beat %0d of its fill",
             test_name, fill_stall_worst, fill_stall_offset);
    $display("INFO %s: errors bench %0d request %0d fill %0d result %0d reset %0d pixel %0d",
             test_name, bench_errors, req_violations, fill_violations, res_violations,
             reset_violations, pixel_violations);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
      $error("kokkola_klt_tb %s failed", test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits until every beat is played and every expected record is in.
  task automatic wait_done(input string phase, input int limit);
    longint start;
    start = core_cycle;
    while (!(req_pos >= play_req_count && fill_pos >= play_fill_count && open_entries() == 0)) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%s: no completion after %0d cycles (request beat %0d of %0d, fill beat %0d of %0d, %0d records open)",
                       phase, limit, req_pos, play_req_count, fill_pos, play_fill_count, open_entries()));
        report_missing(phase);
        finish_run();
      end
      if (total_errors() > 2000) begin
        fail($sformatf("%s: stopped after too many errors", phase));
        finish_run();
      end
    end
    wait_cycles(200);
    $display("INFO %0t %s done at core cycle %0d", $realtime, phase, core_cycle);
  endtask

  task automatic wait_until_request(input int index, input int limit);
    longint start;
    start = core_cycle;
    while (req_pos < index) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("request beat %0d not reached after %0d cycles (at %0d)", index, limit, req_pos));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_fill(input int index, input int limit);
    longint start;
    start = core_cycle;
    while (fill_pos < index) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("fill beat %0d not reached after %0d cycles (at %0d)", index, limit, fill_pos));
        finish_run();
      end
    end
  endtask

  task automatic run_case(input string name, input int limit);
    load_case(name);
    append_case();
    wait_done(name, limit);
  endtask

  // Index of the first beat at or after index that carries tlast
  function automatic int request_packet_end(input int index);
    int look;
    look = index;
    while (look < play_req_count && !play_req[look][128])
      look++;
    return look;
  endfunction

  function automatic int fill_packet_end(input int index);
    int look;
    look = index;
    while (look < play_fill_count && !play_fill[look][64])
      look++;
    return look;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint core_release_edge = 0;
  int     first_request_after_reset;
  int     first_fill_after_reset;

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_cycle + 1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // After a core reset the source completes the packet that the reset cut,
  // then starts again with a null packet. The rest of the cut case is
  // dropped, with its open records.
  task automatic cut_after_core_reset();
    int request_end;
    int fill_end;
    @(posedge core_clk);
    request_end = req_pos;
    if (req_pos < play_req_count && (req_tvalid || !(req_pos == 0 || play_req[req_pos - 1][128])))
      request_end = request_packet_end(req_pos) + 1;
    if (request_end > play_req_count)
      request_end = play_req_count;
    for (int index = req_pos; index < request_end; index++)
      request_need_results[index] = -1;
    play_req_count = request_end;

    fill_end = fill_pos;
    if (fill_pos < play_fill_count && (fill_tvalid || !(fill_pos == 0 || play_fill[fill_pos - 1][64])))
      fill_end = fill_packet_end(fill_pos) + 1;
    if (fill_end > play_fill_count)
      fill_end = play_fill_count;
    for (int index = fill_pos; index < fill_end; index++)
      fill_need_request[index] = -1;
    play_fill_count = fill_end;

    discard_open_entries();
    first_request_after_reset = req_pos;
    first_fill_after_reset    = fill_pos;
  endtask

  // Checks that the first beats offered after a core reset transfer at
  // edge R0 + 4 (R0 + 1 in test mode), the first edge that allows it.
  task automatic check_first_transfers(input string phase);
    int latency;
    latency = test_mode ? 1 : 4;
    wait_cycles(12);
    if (first_request_after_reset < play_req_count &&
        request_transfer_cycle[first_request_after_reset] < 0)
      fail($sformatf("%s: first request beat after the reset did not transfer", phase));
    else if (first_request_after_reset < play_req_count &&
        request_transfer_cycle[first_request_after_reset] != core_release_edge + latency)
      fail($sformatf("%s: first request beat after the reset transferred at edge R0 + %0d, expected R0 + %0d",
                     phase, request_transfer_cycle[first_request_after_reset] - core_release_edge, latency));
    if (first_fill_after_reset < play_fill_count &&
        fill_transfer_cycle[first_fill_after_reset] < 0)
      fail($sformatf("%s: first fill beat after the reset did not transfer", phase));
    else if (first_fill_after_reset < play_fill_count &&
        fill_transfer_cycle[first_fill_after_reset] != core_release_edge + latency)
      fail($sformatf("%s: first fill beat after the reset transferred at edge R0 + %0d, expected R0 + %0d",
                     phase, fill_transfer_cycle[first_fill_after_reset] - core_release_edge, latency));
  endtask

  // Core reset with a beat offered in every cycle around it, then a case
  // from its null packets.
  task automatic core_reset_in_traffic(input string phase, input int cycles, input string next_case = "short");
    core_dense = 1'b1;
    wait_cycles(6);
    core_reset(cycles);
    cut_after_core_reset();
    load_case(next_case);
    append_case();
    check_first_transfers(phase);
    core_dense = 1'b0;
    $display("INFO %0t %s: core reset of %0d cycles, released at edge %0d", $realtime, phase, cycles, core_release_edge);
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  // Iteration starts are not visible at the ports, so the spacing is taken
  // from result arrivals. Start-up and drain are cut off, and the window
  // spans a whole number of periods of the retirement pattern. The features
  // in flight then stand at the same progress at both ends, and the
  // iteration counts of the records inside the window are exactly the
  // iterations started within it.
  real measured_cycles_per_iteration;
  real measured_cycles_per_feature;

  function automatic bit measure_throughput(input string label, input int skip);
    int     low;
    int     high;
    int     period;
    longint spread;
    longint best_spread;
    int     best_period;
    longint span;
    longint least;
    longint most;
    int     iterations;
    int     eight;
    int     window_end;

    low  = skip;
    high = measure_count - 1 - skip;
    if (high - low < 16) begin
      fail($sformatf("%s: %0d results are too few to measure throughput", label, measure_count));
      return 1'b0;
    end

    best_period = 1;
    best_spread = 64'h7fff_ffff_ffff_ffff;
    for (period = 1; period <= 14 && period <= (high - low) / 2; period++) begin
      least = 64'h7fff_ffff_ffff_ffff;
      most  = 0;
      for (int index = low; index + period <= high; index++) begin
        span = measure_cycle[index + period] - measure_cycle[index];
        if (span < least) least = span;
        if (span > most)  most  = span;
      end
      spread = most - least;
      if (spread < best_spread) begin
        best_spread = spread;
        best_period = period;
      end
      if (spread == 0)
        break;
    end

    window_end = low + best_period * ((high - low) / best_period);
    iterations = 0;
    eight      = 0;
    for (int index = low + 1; index <= window_end; index++) begin
      iterations += measure_iterations[index];
      if (measure_iterations[index] == 8)
        eight++;
    end
    span = measure_cycle[window_end] - measure_cycle[low];
    measured_cycles_per_iteration = real'(span) / real'(iterations);
    measured_cycles_per_feature   = eight > 0 ? real'(span) / real'(eight) : 0.0;
    $display("INFO %s: results %0d to %0d of %0d, edges %0d to %0d, %0d cycles, %0d iterations, %0d eight-iteration features, pattern period %0d results (spread %0d cycles)",
             label, low, window_end, measure_count, measure_cycle[low], measure_cycle[window_end],
             span, iterations, eight, best_period, best_spread);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    result_ready_percent = 100;
    request_gap_percent  = 10;
    fill_gap_percent     = 10;
    measure_on           = 1'b1;
    run_case("workload", 200000);
    measure_on           = 1'b0;
    if (measure_throughput("workload", 16)) begin
      $display("FIGURE cycles_per_iteration %0.2f", measured_cycles_per_iteration);
      $display("FIGURE cycles_per_feature %0.2f", measured_cycles_per_feature);
      if (measured_cycles_per_iteration > 64.0)
        fail($sformatf("workload: iteration starts %0.2f cycles apart, the specification gives 64",
                       measured_cycles_per_iteration));
    end
  endtask

  task automatic test_directed(input string name);
    run_case(name, 100000);
  endtask

  task automatic test_errors();
    run_case("errors", 100000);
    run_case("missing", 200000);
  endtask

  // Sequential case twice, with a core reset between, so the second run
  // reads window word 0 of slot 0 first after a reset.
  task automatic test_reuse();
    run_case("reuse", 300000);
    core_reset(6);
    cut_after_core_reset();
    wait_cycles(8);
    run_case("reuse", 300000);
  endtask

  // The first feature request is held back until its fill header has been
  // waiting long enough to show that the fill stream stalls.
  task automatic test_order();
    int first_feature;
    int header;
    int fill_seen;
    load_case("order");
    append_case();
    if (case_feature_count == 0 || case_feature_fill[0] < 0) begin
      fail("order: the case has no feature with a fill");
      wait_done("order", 300000);
      return;
    end
    first_feature = case_feature_beat[0];
    header        = case_feature_fill[0];
    req_limit     = first_feature;
    wait_until_fill(header, 100000);
    wait_cycles(1000);
    fill_seen = fill_pos;
    wait_cycles(1000);
    $display("INFO order: fill header at beat %0d offered with no request waiting, stream stopped at beat %0d",
             header, fill_pos);
    if (fill_pos != fill_seen)
      fail($sformatf("order: the fill stream moved from beat %0d to %0d with no request waiting",
                     fill_seen, fill_pos));
    req_limit = PLAY_REQ_BEATS;
    wait_done("order", 300000);
  endtask

  // A window beat carries at most two window words, and a fill write waits
  // at most 64 cycles before it stalls sample issue for a cycle.
  localparam int FILL_STALL_LIMIT = 160;

  // Sustained copies of the eight-iteration features, first those within
  // the spacing bound, then those beyond it. Within the bound, fills must
  // cost no throughput. Beyond it, the write-wait stall may cost some, and
  // the results must stay exact.
  task automatic spacing_copies(input string label, input bit beyond, input bit check);
    bit     chosen [CASE_RECORDS];
    int     count;
    longint spacing;
    count = 0;
    for (int feature = 0; feature < CASE_RECORDS; feature++)
      chosen[feature] = 1'b0;
    for (int feature = 0; feature < case_feature_count; feature++)
      if (replayable(feature) && record_iterations(expect_result[case_feature_entry[feature]]) == 4'd8) begin
        spacing = row_spacing(case_req[case_feature_beat[feature]][127:0]);
        if (spacing >= 0 && ((spacing > 64) == beyond)) begin
          chosen[feature] = 1'b1;
          count++;
        end
      end
    if (count == 0) begin
      fail($sformatf("spacing: no eight-iteration feature %s", label));
      return;
    end
    result_ready_percent = 100;
    measure_count        = 0;
    measure_on           = 1'b1;
    fill_stall_worst     = 0;
    append_replay((64 + count - 1) / count, chosen);
    wait_done({"spacing ", label}, 300000);
    measure_on           = 1'b0;
    $display("INFO spacing %s: longest stall of a window beat %0d cycles, at beat %0d of its fill",
             label, fill_stall_worst, fill_stall_offset);
    if (fill_stall_worst > FILL_STALL_LIMIT)
      fail($sformatf("spacing %s: window beat %0d of a fill waited %0d cycles, more than %0d",
                     label, fill_stall_offset, fill_stall_worst, FILL_STALL_LIMIT));
    if (measure_throughput({"spacing ", label}, 16)) begin
      $display("INFO spacing %s: %0d features, %0.2f cycles per iteration, %0.2f per eight-iteration feature",
               label, count, measured_cycles_per_iteration, measured_cycles_per_feature);
      if (check && measured_cycles_per_iteration > 64.0)
        fail($sformatf("spacing %s: iteration starts %0.2f cycles apart, fills must cost no throughput",
                       label, measured_cycles_per_iteration));
    end
  endtask

  // Copies beyond the bound behind held results. Iteration stops once the
  // record queue is full, so the fills of every slot complete and the slots
  // hold features ready to run. After the release those keep sample issue
  // busy in every cycle while the fills of later copies arrive.
  task automatic spacing_held();
    bit     chosen [CASE_RECORDS];
    int     count;
    longint spacing;
    count = 0;
    for (int feature = 0; feature < CASE_RECORDS; feature++)
      chosen[feature] = 1'b0;
    for (int feature = 0; feature < case_feature_count; feature++)
      if (replayable(feature) && record_iterations(expect_result[case_feature_entry[feature]]) == 4'd8) begin
        spacing = row_spacing(case_req[case_feature_beat[feature]][127:0]);
        if (spacing > 64) begin
          chosen[feature] = 1'b1;
          count++;
        end
      end
    if (count == 0) begin
      fail("spacing: no eight-iteration feature beyond the bound");
      return;
    end
    result_hold_low  = 1'b1;
    fill_stall_worst = 0;
    append_replay((32 + count - 1) / count, chosen);
    wait_cycles(8000);
    $display("INFO spacing held results: %0d records received, request beat %0d of %0d, fill beat %0d of %0d at the release",
             records_received, req_pos, play_req_count, fill_pos, play_fill_count);
    result_hold_low = 1'b0;
    wait_done("spacing held results", 300000);
    $display("INFO spacing held results: longest stall of a window beat %0d cycles, at beat %0d of its fill",
             fill_stall_worst, fill_stall_offset);
    if (fill_stall_worst > FILL_STALL_LIMIT)
      fail($sformatf("spacing held results: window beat %0d of a fill waited %0d cycles, more than %0d",
                     fill_stall_offset, fill_stall_worst, FILL_STALL_LIMIT));
  endtask

  // Case lastword behind held results. Its fill errors fill the record
  // queue, so iteration stops and the fills of its features complete with
  // no sample load. After the release those features keep window banks 1
  // and 3 busy in every cycle while a copy of the last one is filled. The
  // bank 3 words of the copy's last row then wait with no other write
  // pending, and the copy reads them in its first iteration.
  task automatic lastword_held();
    bit chosen [CASE_RECORDS];
    int last;
    last = -1;
    result_ready_percent = 100;
    result_hold_low      = 1'b1;
    fill_stall_worst     = 0;
    load_case("lastword");
    append_case();
    for (int feature = 0; feature < case_feature_count; feature++)
      if (replayable(feature))
        last = feature;
    wait_until_fill(play_fill_count, 100000);
    wait_cycles(1000);
    $display("INFO lastword: %0d records received, request beat %0d of %0d, fill beat %0d of %0d at the release",
             records_received, req_pos, play_req_count, fill_pos, play_fill_count);
    result_hold_low = 1'b0;
    if (last < 0) begin
      fail("lastword: the case has no feature to copy");
      return;
    end

    for (int feature = 0; feature < CASE_RECORDS; feature++)
      chosen[feature] = feature == last;
    append_replay(1, chosen);
    wait_done("lastword", 100000);
    $display("INFO lastword: longest stall of a window beat %0d cycles, at beat %0d of its fill",
             fill_stall_worst, fill_stall_offset);
    if (fill_stall_worst > FILL_STALL_LIMIT)
      fail($sformatf("lastword: window beat %0d of a fill waited %0d cycles, more than %0d",
                     fill_stall_offset, fill_stall_worst, FILL_STALL_LIMIT));
  endtask

  task automatic test_spacing();
    run_case("spacing", 300000);
    read_configuration(case_req, case_req_beats);
    spacing_copies("within the bound", 1'b0, 1'b1);
    spacing_copies("beyond the bound", 1'b1, 1'b0);
    spacing_held();
    lastword_held();
  endtask

  // Core reset in the middle of a grid load and in the middle of a fill.
  task automatic test_reset_core();
    int opener;
    int header;
    int waiting;
    bit seen_feature;

    run_case("short", 200000);

    // Grid load cut by the reset
    load_case("short");
    opener = -1;
    for (int index = 0; index < case_req_beats; index++)
      if ((index == 0 || case_req[index - 1][128]) && case_req[index][127:124] == PACKET_GRID) begin
        opener = play_req_count + index;
        break;
      end
    append_case();
    if (opener < 0) begin
      fail("reset_core: the short case has no grid load");
      finish_run();
    end
    wait_until_request(opener + 40 + random_below(150), 100000);
    core_reset_in_traffic("reset in grid load", 4 + random_below(8));
    wait_done("short after grid load reset", 200000);

    // Fill packet cut by the reset, with features in flight
    load_case("short");
    header = play_fill_count;
    append_case();
    if (case_feature_count < 3 || case_feature_fill[2] < 0) begin
      fail("reset_core: the short case needs three features with fills");
      finish_run();
    end
    wait_until_fill(header + case_feature_fill[2] + 20 + random_below(50), 100000);
    core_reset_in_traffic("reset in fill", 4 + random_below(8));
    wait_done("short after fill reset", 200000);

    // Request buffer full behind a configuration packet that waits for the
    // features in flight. The reset must discard the two feature requests
    // held behind it, and case defaults then runs on cleared registers.
    load_case("order");
    waiting = -1;
    seen_feature = 1'b0;
    for (int index = 0; index < case_req_beats && waiting < 0; index++)
      if (index == 0 || case_req[index - 1][128]) begin
        if (case_req[index][127:124] == PACKET_FEATURE)
          seen_feature = 1'b1;
        else if (seen_feature && case_req[index][127:124] inside {PACKET_CAMERA, PACKET_GLOBAL, PACKET_GRID})
          waiting = play_req_count + index;
      end
    append_case();
    if (waiting < 0 || play_req[waiting + 1][127:124] != PACKET_FEATURE || !play_req[waiting + 1][128] ||
        play_req[waiting + 2][127:124] != PACKET_FEATURE || !play_req[waiting + 2][128]) begin
      fail("reset_core: case order has no configuration packet with two feature requests behind features");
      finish_run();
    end
    wait_until_request(waiting + 3, 100000);
    wait_cycles(32);
    $display("INFO reset_core: configuration packet at beat %0d waits, request stream stopped at beat %0d",
             waiting, req_pos);
    if (req_pos != waiting + 3)
      fail($sformatf("reset_core: %0d beats behind a waiting configuration packet transferred, the buffer holds two",
                     req_pos - waiting - 1));
    core_reset_in_traffic("reset behind configuration", 4, "defaults");
    wait_done("defaults after reset", 200000);
  endtask

  // Fabric resets while the tracker runs, then both resets together.
  task automatic test_reset_fabric();
    int header;
    int length;
    load_case("short");
    append_case();
    repeat (3) begin
      repeat (200 + random_below(400)) @(negedge fab_clk);
      pixel_dense = 1'b1;
      repeat (6) @(negedge fab_clk);
      length = 4 + random_below(10);
      fabric_reset(length);
      $display("INFO %0t fabric reset of %0d cycles while the tracker runs", $realtime, length);
      repeat (8) @(negedge fab_clk);
      pixel_dense = 1'b0;
    end
    wait_done("short through fabric resets", 200000);

    // Both resets at their shortest, in mid-traffic
    load_case("short");
    header = play_fill_count;
    append_case();
    wait_until_fill(header + case_feature_fill[1] + 10 + random_below(60), 100000);
    pixel_dense = 1'b1;
    core_dense  = 1'b1;
    fork
      core_reset(4);
      begin
        #(0.001);
        fabric_reset(4);
      end
    join
    $display("INFO %0t both resets of four cycles each, core released at edge %0d", $realtime, core_release_edge);
    cut_after_core_reset();
    load_case("short");
    append_case();
    check_first_transfers("both resets");
    core_dense = 1'b0;
    repeat (8) @(negedge fab_clk);
    pixel_dense = 1'b0;
    wait_done("short after both resets", 200000);

    // Test mode with scan_en at 0, raised while both resets are held
    set_test_mode(1'b1);
    load_case("short");
    append_case();
    check_first_transfers("test mode");
    core_dense = 1'b0;
    repeat (8) @(negedge fab_clk);
    pixel_dense = 1'b0;
    repeat (2) begin
      repeat (200 + random_below(400)) @(negedge fab_clk);
      pixel_dense = 1'b1;
      repeat (6) @(negedge fab_clk);
      length = 4 + random_below(10);
      fabric_reset(length);
      $display("INFO %0t fabric reset of %0d cycles in test mode", $realtime, length);
      repeat (8) @(negedge fab_clk);
      pixel_dense = 1'b0;
    end
    wait_done("short in test mode", 200000);

    load_case("short");
    header = play_fill_count;
    append_case();
    wait_until_fill(header + case_feature_fill[1] + 10 + random_below(60), 100000);
    core_reset_in_traffic("core reset in test mode", 4 + random_below(8));
    wait_done("short after a core reset in test mode", 200000);
  endtask

  // Both resets are held while test_mode changes, so that every checker
  // sees the pins low for longer than either latency on both sides of it.
  task automatic set_test_mode(input bit value);
    core_dense  = 1'b1;
    pixel_dense = 1'b1;
    wait_cycles(6);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
      end
    join
    repeat (8) @(negedge core_clk);
    test_mode = value;
    repeat (8) @(negedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_edge = core_cycle + 1;
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    cut_after_core_reset();
    $display("INFO %0t test_mode %0d, core released at edge %0d", $realtime, value, core_release_edge);
  endtask

  // Long result backpressure with more requests than slots, each feature
  // twice or more under one track ID.
  task automatic test_stress();
    bit chosen [CASE_RECORDS];
    int count;
    int accepted;
    int stalled;
    run_case("short", 200000);

    count = 0;
    for (int feature = 0; feature < CASE_RECORDS; feature++)
      chosen[feature] = 1'b0;
    for (int feature = 0; feature < case_feature_count; feature++)
      if (replayable(feature)) begin
        chosen[feature] = 1'b1;
        count++;
      end
    if (count == 0) begin
      fail("stress: the short case has no feature to repeat");
      return;
    end

    // Once the record queue and the slots are full, the request stream
    // must stop. The hold is long enough for that at any queue depth that
    // leaves copies over.
    result_hold_low = 1'b1;
    accepted = req_pos;
    append_replay((96 + count - 1) / count, chosen);
    wait_cycles(10000);
    stalled = req_pos;
    wait_cycles(2000);
    $display("INFO stress: %0d of %0d copies taken while results were held",
             req_pos - accepted, play_req_count - accepted);
    if (req_pos >= play_req_count)
      $display("NOTE stress: every copy was taken during the hold, the stall was not reached");
    else if (req_pos != stalled)
      fail($sformatf("stress: requests still taken after 10000 cycles of held results (beat %0d to %0d)", stalled, req_pos));
    result_hold_low = 1'b0;
    wait_done("stress", 300000);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    wait (settings_read);
    $display("INFO test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns, cases in %s",
             test_name, seed, core_period, fab_period, case_root);

    // Both resets from time zero, released apart
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_cycle + 1;
    repeat (3) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_cycles(4);
    traffic_on = 1'b1;

    case (test_name)
      "workload"     : test_workload();
      "converge"     : test_directed("converge");
      "weights"      : test_directed("weights");
      "bounds"       : test_directed("bounds");
      "hessian"      : test_directed("hessian");
      "short"        : test_directed("short");
      "errors"       : test_errors();
      "spacing"      : test_spacing();
      "reuse"        : test_reuse();
      "order"        : test_order();
      "reset_core"   : test_reset_core();
      "reset_fabric" : test_reset_fabric();
      "stress"       : test_stress();
      default        : fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // A random start can leave the block's internal reset high for its first
  // edges, so the RTL's assertions are held off until the first reset has
  // acted.
  initial begin
    $assertoff;
    wait (traffic_on);
    $asserton;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (settings_read);
    #(core_period * 400000.0);
    $display("BENCH FAIL %s: watchdog expired at core cycle %0d (request beat %0d of %0d, fill beat %0d of %0d, %0d records open)",
             test_name, core_cycle, req_pos, play_req_count, fill_pos, play_fill_count, open_entries());
    $error("kokkola_klt_tb watchdog");
    $finish;
  end

endmodule
