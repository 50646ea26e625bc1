// ============================================================================
// klt_scheduler.sv : feature table, iteration issue and result records
// ============================================================================

module klt_scheduler
  import klt_pkg::*;
#(
  parameter int FEATURES_IN_FLIGHT = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Feature requests
  input  logic                  feat_valid,
  output logic                  feat_accept,
  input  logic                  feat_configured,
  input  logic [1:0]            feat_camera,
  input  logic [15:0]           feat_track,
  input  logic [7:0]            feat_tag,
  input  logic [23:0]           feat_u,
  input  logic [23:0]           feat_v,
  output logic                  drained,

  // Configuration
  input  logic [3:0][23:0]      cfg_origin_u,
  input  logic [3:0][15:0]      cfg_band_low,
  input  logic [3:0][15:0]      cfg_band_high,
  input  logic [15:0]           cfg_turn,

  // Waiting requests
  output logic [15:0]           wait_valid,
  output logic [15:0][7:0]      wait_tag,
  output logic [15:0][3:0]      wait_slot,
  output logic [3:0]            wait_head,

  // Fill progress
  input  logic                  match_valid,
  input  logic [3:0]            match_pos,
  input  logic [15:0]           match_older,
  input  logic [3:0]            fill_slot,
  input  logic                  fill_done_valid,
  input  logic                  fill_done_ok,

  // Template checks
  input  logic                  tpl_done_valid,
  input  logic [3:0]            tpl_done_slot,
  input  logic                  tpl_done_ok,

  // Iteration issue
  output logic                  issue_valid,
  input  logic                  issue_ready,
  output logic [3:0]            issue_slot,
  output logic [1:0]            issue_camera,
  output logic [23:0]           issue_u,
  output logic [23:0]           issue_v,

  // Feature state read by the update
  input  logic [3:0]            feat_rd_slot,
  output logic [23:0]           feat_rd_u,
  output logic [23:0]           feat_rd_v,
  output logic [1:0]            feat_rd_camera,

  // Iteration updates
  input  logic                  upd_valid,
  input  logic [3:0]            upd_slot,
  input  logic [1:0]            upd_fault,
  input  logic [23:0]           upd_u,
  input  logic [23:0]           upd_v,
  input  logic                  upd_converged,
  input  logic [31:0]           upd_residual,

  // Records to the result port
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [127:0]          rec_data
);

  localparam int RESULT_DEPTH = 4;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_FILL,
    SLOT_TEMPLATE,
    SLOT_READY,
    SLOT_IDLE,
    SLOT_BUSY,
    SLOT_RETIRE
  } slot_state_t;

  // ==========================================================================
  // Slot selection helpers
  // ==========================================================================

  function automatic logic [3:0] lowest_slot(input logic [SLOTS-1:0] mask);
    lowest_slot = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (mask[i])
        lowest_slot = 4'(i);
  endfunction

  // First set slot after the last one chosen, in cyclic order
  function automatic logic [3:0] next_slot(input logic [SLOTS-1:0] mask, input logic [3:0] last);
    logic [SLOTS-1:0] after;
    for (int i = 0; i < SLOTS; i++)
      after[i] = i > int'(last);
    if (|(mask & after))
      next_slot = lowest_slot(mask & after);
    else
      next_slot = lowest_slot(mask);
  endfunction

  // ==========================================================================
  // Feature table
  // ==========================================================================

  slot_state_t       slot_state [SLOTS];
  logic [2:0]        slot_status [SLOTS];
  logic [1:0]        slot_camera [SLOTS];
  logic [15:0]       slot_track [SLOTS];
  logic [7:0]        slot_tag [SLOTS];
  logic [23:0]       slot_u [SLOTS];
  logic [23:0]       slot_v [SLOTS];
  logic [3:0]        slot_iterations [SLOTS];
  logic [31:0]       slot_residual [SLOTS];
  logic [1:0]        slot_handoff [SLOTS];

  logic [SLOTS-1:0]  free_mask;
  logic [SLOTS-1:0]  ready_mask;
  logic [SLOTS-1:0]  idle_mask;
  logic [SLOTS-1:0]  retire_mask;
  logic [SLOTS-1:0]  missing_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_mask[s]   = slot_state[s] == SLOT_FREE;
      ready_mask[s]  = slot_state[s] == SLOT_READY;
      idle_mask[s]   = slot_state[s] == SLOT_IDLE;
      retire_mask[s] = slot_state[s] == SLOT_RETIRE;
    end
  end

  // Slots that an out-of-order fill passes over
  always_comb begin
    missing_mask = '0;
    for (int i = 0; i < 16; i++)
      for (int s = 0; s < SLOTS; s++)
        if (match_valid && match_older[i] && wait_slot[i] == 4'(s))
          missing_mask[s] = 1'b1;
  end

  // Feature state read
  assign feat_rd_u      = slot_u[feat_rd_slot];
  assign feat_rd_v      = slot_v[feat_rd_slot];
  assign feat_rd_camera = slot_camera[feat_rd_slot];

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  // The free slot is chosen a cycle ahead. A free slot only leaves that
  // state by allocation, so the choice stays good.
  logic        allocate;
  logic [3:0]  allocate_slot;
  logic        free_any;
  logic        retire_valid;
  logic        result_full;
  logic        unconfigured_push;
  logic [SLOTS-1:0] free_left;

  always_comb begin
    free_left = free_mask;
    if (allocate)
      free_left[allocate_slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any      <= 1'b0;
      allocate_slot <= 4'd0;
    end else begin
      free_any      <= |free_left;
      allocate_slot <= lowest_slot(free_left);
    end
  end

  assign unconfigured_push = feat_valid && !feat_configured && !retire_valid && !result_full;
  assign allocate          = feat_valid && feat_configured && free_any;
  assign feat_accept       = allocate || unconfigured_push;

  // ==========================================================================
  // Waiting for fill
  // ==========================================================================

  logic [3:0] wait_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_head  <= 4'd0;
      wait_tail  <= 4'd0;
    end else begin
      if (match_valid) begin
        wait_valid            <= wait_valid & ~match_older;
        wait_valid[match_pos] <= 1'b0;
        wait_head             <= match_pos + 4'd1;
      end
      if (allocate) begin
        wait_valid[wait_tail] <= 1'b1;
        wait_tail             <= wait_tail + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      wait_slot[wait_tail] <= allocate_slot;
      wait_tag[wait_tail]  <= feat_tag;
    end
  end

  // ==========================================================================
  // Admission to the iterating set
  // ==========================================================================

  // A slot is chosen in one cycle and admitted in the next, so admissions
  // come at most every other cycle and the count is exact when checked.
  logic       admit;
  logic [3:0] admit_slot;
  logic [3:0] admit_last;
  logic [3:0] iterating;
  logic       leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit      <= 1'b0;
      admit_slot <= 4'd0;
      admit_last <= 4'(SLOTS - 1);
      iterating  <= 4'd0;
    end else begin
      admit <= !admit && |ready_mask && iterating < 4'(FEATURES_IN_FLIGHT);
      if (!admit)
        admit_slot <= next_slot(ready_mask, admit_last);
      else
        admit_last <= admit_slot;
      iterating <= iterating + 4'(admit) - 4'(leave);
    end
  end

  // ==========================================================================
  // Iteration issue
  // ==========================================================================

  logic       issue_take;
  logic [3:0] issue_pick;
  logic [3:0] issue_last;

  assign issue_take = issue_valid && issue_ready;
  assign issue_pick = next_slot(idle_mask, issue_last);

  // The offer is rebuilt every cycle, and it drops for one cycle after a
  // take so that the taken slot is not offered again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last  <= 4'(SLOTS - 1);
    end else if (issue_take) begin
      issue_valid <= 1'b0;
      issue_last  <= issue_slot;
    end else begin
      issue_valid <= |idle_mask && !result_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_take) begin
      issue_slot   <= issue_pick;
      issue_camera <= slot_camera[issue_pick];
      issue_u      <= slot_u[issue_pick];
      issue_v      <= slot_v[issue_pick];
    end
  end

  // ==========================================================================
  // Update write-back
  // ==========================================================================

  // The position, count and residual of an applied update are written to
  // the entry at once. The retirement decision follows four cycles later,
  // after the band test, and the slot stays busy until then.
  logic        upd_applied;
  logic [1:0]  upd_camera;

  assign upd_applied = upd_valid && upd_fault == FAULT_NONE;
  assign upd_camera  = slot_camera[upd_slot];

  // Stage 1: update as received, with the camera's origin and bands
  logic        upd1_valid;
  logic [3:0]  upd1_slot;
  logic [1:0]  upd1_fault;
  logic        upd1_converged;
  logic [3:0]  upd1_iterations;
  logic [23:0] upd1_u;
  logic [23:0] upd1_origin;
  logic [15:0] upd1_band_low;
  logic [15:0] upd1_band_high;
  logic        upd1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd1_valid <= 1'b0;
    else
      upd1_valid <= upd_valid;
  end

  klt_clock_gate u_upd1_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .test_en   (test_en),
    .gated_clk (upd1_clk)
  );

  always_ff @(posedge upd1_clk) begin
    upd1_slot       <= upd_slot;
    upd1_fault      <= upd_fault;
    upd1_converged  <= upd_converged;
    upd1_iterations <= slot_iterations[upd_slot] + 4'd1;
    upd1_u          <= upd_u;
    upd1_origin     <= cfg_origin_u[upd_camera];
    upd1_band_low   <= cfg_band_low[upd_camera];
    upd1_band_high  <= cfg_band_high[upd_camera];
  end

  // Stage 2: offset from the grid origin
  logic               upd2_valid;
  logic [3:0]         upd2_slot;
  logic [1:0]         upd2_fault;
  logic               upd2_converged;
  logic [3:0]         upd2_iterations;
  logic [15:0]        upd2_band_low;
  logic [15:0]        upd2_band_high;
  logic signed [24:0] upd2_offset;
  logic               upd2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd2_valid <= 1'b0;
    else
      upd2_valid <= upd1_valid;
  end

  klt_clock_gate u_upd2_gate (
    .clk       (clk),
    .enable    (upd1_valid),
    .test_en   (test_en),
    .gated_clk (upd2_clk)
  );

  always_ff @(posedge upd2_clk) begin
    upd2_slot       <= upd1_slot;
    upd2_fault      <= upd1_fault;
    upd2_converged  <= upd1_converged;
    upd2_iterations <= upd1_iterations;
    upd2_band_low   <= upd1_band_low;
    upd2_band_high  <= upd1_band_high;
    upd2_offset     <= 25'(signed'(upd1_u)) - 25'(signed'(upd1_origin));
  end

  // Stage 3: the offset one turn either way
  logic               upd3_valid;
  logic [3:0]         upd3_slot;
  logic [1:0]         upd3_fault;
  logic               upd3_converged;
  logic [3:0]         upd3_iterations;
  logic [15:0]        upd3_band_low;
  logic [15:0]        upd3_band_high;
  logic signed [24:0] upd3_offset;
  logic signed [25:0] upd3_offset_down;
  logic signed [24:0] upd3_offset_up;
  logic               upd3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd3_valid <= 1'b0;
    else
      upd3_valid <= upd2_valid;
  end

  klt_clock_gate u_upd3_gate (
    .clk       (clk),
    .enable    (upd2_valid),
    .test_en   (test_en),
    .gated_clk (upd3_clk)
  );

  always_ff @(posedge upd3_clk) begin
    upd3_slot        <= upd2_slot;
    upd3_fault       <= upd2_fault;
    upd3_converged   <= upd2_converged;
    upd3_iterations  <= upd2_iterations;
    upd3_band_low    <= upd2_band_low;
    upd3_band_high   <= upd2_band_high;
    upd3_offset      <= upd2_offset;
    upd3_offset_down <= 26'(upd2_offset) - 26'(cfg_turn);
    upd3_offset_up   <= upd2_offset + 25'(cfg_turn);
  end

  // Stage 4: seam wrap and band test
  logic               upd4_valid;
  logic [3:0]         upd4_slot;
  logic [1:0]         upd4_fault;
  logic               upd4_converged;
  logic [3:0]         upd4_iterations;
  logic               upd4_below_band;
  logic               upd4_above_band;
  logic               upd4_clk;
  logic signed [24:0] seam;

  always_comb begin
    if (!upd3_offset_down[25])
      seam = upd3_offset_down[24:0];
    else if (upd3_offset[24])
      seam = upd3_offset_up;
    else
      seam = upd3_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      upd4_valid <= 1'b0;
    else
      upd4_valid <= upd3_valid;
  end

  klt_clock_gate u_upd4_gate (
    .clk       (clk),
    .enable    (upd3_valid),
    .test_en   (test_en),
    .gated_clk (upd4_clk)
  );

  always_ff @(posedge upd4_clk) begin
    upd4_slot       <= upd3_slot;
    upd4_fault      <= upd3_fault;
    upd4_converged  <= upd3_converged;
    upd4_iterations <= upd3_iterations;
    upd4_below_band <= seam < $signed({9'd0, upd3_band_low});
    upd4_above_band <= seam >= $signed({9'd0, upd3_band_high});
  end

  // Retirement decision
  logic        write_back;
  logic        retire_now;
  logic [2:0]  update_status;
  logic [1:0]  update_handoff;

  assign write_back = upd4_valid;

  always_comb begin
    retire_now     = 1'b1;
    update_handoff = 2'b00;
    if (upd4_fault == FAULT_GRID) begin
      update_status = ST_OUT_OF_GRID[2:0];
    end else if (upd4_fault != FAULT_NONE) begin
      update_status = ST_OUT_OF_WINDOW[2:0];
    end else if (upd4_converged) begin
      update_status  = ST_CONVERGED[2:0];
      update_handoff = upd4_below_band ? 2'b01 : upd4_above_band ? 2'b10 : 2'b00;
    end else if (upd4_iterations == 4'(MAX_ITERATIONS)) begin
      update_status = ST_MAX_ITERATIONS[2:0];
    end else begin
      update_status = ST_CONVERGED[2:0];
      retire_now    = 1'b0;
    end
  end

  assign leave = write_back && retire_now;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic        retire_load;
  logic        retire_any;
  logic [3:0]  retire_pick;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        if (allocate && allocate_slot == 4'(s))
          slot_state[s] <= SLOT_WAIT;

        if (match_valid && fill_slot == 4'(s))
          slot_state[s] <= SLOT_FILL;

        if (missing_mask[s]) begin
          slot_state[s]  <= SLOT_RETIRE;
          slot_status[s] <= ST_FILL_MISSING[2:0];
        end

        if (fill_done_valid && fill_slot == 4'(s) && slot_state[s] == SLOT_FILL) begin
          if (fill_done_ok) begin
            slot_state[s] <= SLOT_TEMPLATE;
          end else begin
            slot_state[s]  <= SLOT_RETIRE;
            slot_status[s] <= ST_FILL_ERROR[2:0];
          end
        end

        // The template check may finish before the fill end is seen here
        if (tpl_done_valid && tpl_done_slot == 4'(s) &&
            (slot_state[s] == SLOT_TEMPLATE || slot_state[s] == SLOT_FILL)) begin
          if (tpl_done_ok) begin
            slot_state[s] <= SLOT_READY;
          end else begin
            slot_state[s]  <= SLOT_RETIRE;
            slot_status[s] <= ST_ILL_CONDITIONED[2:0];
          end
        end

        if (admit && admit_slot == 4'(s))
          slot_state[s] <= SLOT_IDLE;

        if (issue_take && issue_slot == 4'(s))
          slot_state[s] <= SLOT_BUSY;

        if (write_back && upd4_slot == 4'(s)) begin
          slot_state[s]   <= retire_now ? SLOT_RETIRE : SLOT_IDLE;
          slot_status[s]  <= update_status;
          slot_handoff[s] <= update_handoff;
        end

        if (retire_load && retire_pick == 4'(s))
          slot_state[s] <= SLOT_FREE;
      end
    end
  end

  // ==========================================================================
  // Feature entries
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic        identity_clk;
    logic        position_clk;
    logic        new_feature;
    logic        new_position;
    logic [1:0]  camera;
    logic [15:0] track;
    logic [7:0]  tag;
    logic [23:0] u;
    logic [23:0] v;
    logic [3:0]  iterations;
    logic [31:0] residual;

    assign new_feature  = allocate && allocate_slot == 4'(s);
    assign new_position = new_feature || (upd_applied && upd_slot == 4'(s));

    klt_clock_gate u_identity_gate (
      .clk       (clk),
      .enable    (new_feature),
      .test_en   (test_en),
      .gated_clk (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      camera <= feat_camera;
      track  <= feat_track;
      tag    <= feat_tag;
    end

    klt_clock_gate u_position_gate (
      .clk       (clk),
      .enable    (new_position),
      .test_en   (test_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (new_feature) begin
        u          <= feat_u;
        v          <= feat_v;
        iterations <= 4'd0;
        residual   <= 32'd0;
      end else begin
        u          <= upd_u;
        v          <= upd_v;
        iterations <= iterations + 4'd1;
        residual   <= upd_residual;
      end
    end

    assign slot_camera[s]     = camera;
    assign slot_track[s]      = track;
    assign slot_tag[s]        = tag;
    assign slot_u[s]          = u;
    assign slot_v[s]          = v;
    assign slot_iterations[s] = iterations;
    assign slot_residual[s]   = residual;
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  logic        retire_second;
  logic [2:0]  retire_status;
  logic [1:0]  retire_camera;
  logic [15:0] retire_track;
  logic [7:0]  retire_tag;
  logic [23:0] retire_u;
  logic [23:0] retire_v;
  logic [3:0]  retire_iterations;
  logic [31:0] retire_residual;
  logic [1:0]  retire_handoff;
  logic        retire_push;
  logic        retire_done;
  logic        retire_converged;

  assign retire_converged = retire_status == ST_CONVERGED[2:0];
  assign retire_push      = retire_valid && !result_full;
  assign retire_done      = retire_push && (retire_second || !(retire_converged && |retire_handoff));
  assign retire_load      = retire_any && (!retire_valid || retire_done);

  // Chosen a cycle ahead, as for allocation
  logic [SLOTS-1:0] retire_left;

  always_comb begin
    retire_left = retire_mask;
    if (retire_load)
      retire_left[retire_pick] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_any  <= 1'b0;
      retire_pick <= 4'd0;
    end else begin
      retire_any  <= |retire_left;
      retire_pick <= lowest_slot(retire_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid  <= 1'b0;
      retire_second <= 1'b0;
    end else if (retire_load) begin
      retire_valid  <= 1'b1;
      retire_second <= 1'b0;
    end else if (retire_done) begin
      retire_valid  <= 1'b0;
      retire_second <= 1'b0;
    end else if (retire_push) begin
      retire_second <= 1'b1;
    end
  end

  // The residual is reported for the two statuses that end on an update
  always_ff @(posedge clk) begin
    if (retire_load) begin
      retire_status     <= slot_status[retire_pick];
      retire_camera     <= slot_camera[retire_pick];
      retire_track      <= slot_track[retire_pick];
      retire_tag        <= slot_tag[retire_pick];
      retire_u          <= slot_u[retire_pick];
      retire_v          <= slot_v[retire_pick];
      retire_iterations <= slot_iterations[retire_pick];
      retire_handoff    <= slot_handoff[retire_pick];
      if (slot_status[retire_pick] <= ST_MAX_ITERATIONS[2:0])
        retire_residual <= slot_residual[retire_pick];
      else
        retire_residual <= 32'd0;
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [127:0] result_record;
  logic [127:0] handoff_record;
  logic [127:0] unconfigured_record;
  logic [1:0]   neighbour;

  assign neighbour = retire_handoff[0] ? retire_camera - 2'd1 : retire_camera + 2'd1;

  assign result_record = {
    REC_RESULT,
    1'b0, retire_status,
    retire_camera,
    retire_track,
    retire_tag,
    retire_u,
    retire_v,
    retire_iterations,
    retire_converged,
    retire_residual,
    9'd0
  };

  assign handoff_record = {
    REC_HANDOFF,
    4'd0,
    neighbour,
    retire_track,
    retire_tag,
    retire_u,
    retire_v,
    46'd0
  };

  assign unconfigured_record = {
    REC_RESULT,
    ST_UNCONFIGURED,
    feat_camera,
    feat_track,
    feat_tag,
    feat_u,
    feat_v,
    4'd0,
    1'b0,
    32'd0,
    9'd0
  };

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic [127:0] result_entry [RESULT_DEPTH];
  logic [1:0]   result_write;
  logic [1:0]   result_read;
  logic [2:0]   result_count;
  logic         result_push;
  logic         result_pop;

  assign result_full = result_count == 3'(RESULT_DEPTH);
  assign result_push = retire_push || unconfigured_push;
  assign result_pop  = rec_valid && rec_ready;
  assign rec_valid   = result_count != 3'd0;
  assign rec_data    = result_entry[result_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 2'd0;
      result_read  <= 2'd0;
      result_count <= 3'd0;
    end else begin
      if (result_push)
        result_write <= result_write + 2'd1;
      if (result_pop)
        result_read <= result_read + 2'd1;
      result_count <= result_count + 3'(result_push) - 3'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_push)
      result_entry[result_write] <= retire_second ? handoff_record : result_record;
    else if (unconfigured_push)
      result_entry[result_write] <= unconfigured_record;
  end

  // ==========================================================================
  // Drain for configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      drained <= 1'b0;
    else
      drained <= &free_mask && !retire_valid && !feat_valid;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [3:0] iterating_count;

  always_comb begin
    iterating_count = 4'd0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == SLOT_IDLE || slot_state[s] == SLOT_BUSY)
        iterating_count = iterating_count + 4'd1;
  end

  iterating_tracked : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) iterating == iterating_count);

  iterating_limited : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) iterating <= 4'(FEATURES_IN_FLIGHT));

  update_for_busy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_valid |-> slot_state[upd_slot] == SLOT_BUSY);

  issue_of_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid |-> slot_state[issue_slot] == SLOT_IDLE);

endmodule
