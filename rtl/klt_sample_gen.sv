// ============================================================================
// klt_sample_gen.sv : patch sample coordinates of one iteration
// ============================================================================

module klt_sample_gen (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Issue from the scheduler
  input  logic                  issue_valid,
  output logic                  issue_ready,
  input  logic [3:0]            issue_slot,
  input  logic [1:0]            issue_camera,
  input  logic [23:0]           issue_u,
  input  logic [23:0]           issue_v,

  // Configuration
  input  logic [3:0][23:0]      cfg_origin_u,
  input  logic [3:0][23:0]      cfg_origin_v,
  input  logic [3:0][15:0]      cfg_step,
  input  logic [15:0]           cfg_turn,

  // Write-wait stall from the window gather
  input  logic                  stall,

  // S0 sample to the grid interpolator
  output logic                  s0_fire,
  output logic [3:0]            s0_slot,
  output logic [1:0]            s0_camera,
  output logic [5:0]            s0_k,
  output logic signed [25:0]    s0_u,
  output logic signed [25:0]    s0_v
);

  // --------------------------------------------------------------------------
  // Issue handshake
  // --------------------------------------------------------------------------

  logic s0_valid;
  logic issue_take;

  assign s0_fire     = s0_valid && !stall;
  assign issue_ready = (!s0_valid || (s0_k == 6'd63)) && !stall;
  assign issue_take  = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (issue_take) begin
      s0_valid <= 1'b1;
    end else if (s0_fire && (s0_k == 6'd63)) begin
      s0_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // First sample of the iteration
  // --------------------------------------------------------------------------

  // The sample register holds W(u_k - origin_u) and v_k - origin_v, so the
  // grid stage starts from the wrapped grid-relative coordinate.
  logic        [15:0] first_step;
  logic signed [25:0] first_u;
  logic signed [25:0] first_v;

  assign first_step = cfg_step[issue_camera];

  assign first_u = 26'(signed'(issue_u)) - 26'(signed'(cfg_origin_u[issue_camera]))
                 - 26'({first_step, 2'b00});
  assign first_v = 26'(signed'(issue_v)) - 26'(signed'(cfg_origin_v[issue_camera]))
                 - 26'({first_step, 2'b00});

  // --------------------------------------------------------------------------
  // Sample walk
  // --------------------------------------------------------------------------

  logic               s0_clk;
  logic        [15:0] step;
  logic signed [25:0] row_start_u;
  logic signed [25:0] walk_u;
  logic signed [25:0] next_u;
  logic signed [25:0] turn;
  logic signed [25:0] next_less_turn;
  logic signed [25:0] next_plus_turn;
  logic signed [25:0] next_wrapped;

  always_comb begin
    if (issue_take) begin
      next_u = first_u;
    end else if (s0_k[2:0] == 3'd7) begin
      next_u = row_start_u;
    end else begin
      next_u = walk_u + 26'(step);
    end
  end

  // Wrap, one step. With turn = 0 all three arms are equal.
  assign turn           = 26'(cfg_turn);
  assign next_less_turn = next_u - turn;
  assign next_plus_turn = next_u + turn;

  always_comb begin
    if (next_u < 0) begin
      next_wrapped = next_plus_turn;
    end else if (next_less_turn >= 0) begin
      next_wrapped = next_less_turn;
    end else begin
      next_wrapped = next_u;
    end
  end

  klt_clock_gate u_s0_gate (
    .clk       (clk),
    .enable    (issue_take || s0_fire),
    .test_en   (test_en),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    if (issue_take) begin
      s0_slot     <= issue_slot;
      s0_camera   <= issue_camera;
      s0_k        <= 6'd0;
      s0_v        <= first_v;
      row_start_u <= first_u;
      step        <= first_step;
    end else begin
      s0_k <= s0_k + 6'd1;
      if (s0_k[2:0] == 3'd7) begin
        s0_v <= s0_v + 26'(step);
      end
    end
    walk_u <= next_u;
    s0_u   <= next_wrapped;
  end

endmodule
