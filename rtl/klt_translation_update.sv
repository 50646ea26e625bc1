// ============================================================================
// klt_translation_update.sv : Gauss-Newton increment and position update
// ============================================================================

module klt_translation_update
  import klt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Configuration
  input  logic [3:0][15:0]      cfg_step,
  input  logic [15:0]           cfg_threshold,
  input  logic [15:0]           cfg_turn,

  // Iteration sums from the residual accumulator
  input  logic                  s12_valid,
  input  logic [3:0]            s12_slot,
  input  logic                  s12_grid_out,
  input  logic                  s12_window_out,
  input  logic signed [31:0]    s12_bx,
  input  logic signed [31:0]    s12_by,
  input  logic [31:0]           s12_sa,

  // Inverse Hessian from the template unit
  output logic [3:0]            inv_slot,
  input  logic signed [23:0]    inv_xx,
  input  logic signed [23:0]    inv_xy,
  input  logic signed [23:0]    inv_yy,
  input  logic [4:0]            inv_exp,

  // Feature state from the scheduler
  output logic [3:0]            feat_rd_slot,
  input  logic [23:0]           feat_rd_u,
  input  logic [23:0]           feat_rd_v,
  input  logic [1:0]            feat_rd_camera,

  // Update to the scheduler
  output logic                  upd_valid,
  output logic [3:0]            upd_slot,
  output logic [1:0]            upd_fault,
  output logic [23:0]           upd_u,
  output logic [23:0]           upd_v,
  output logic                  upd_converged,
  output logic [31:0]           upd_residual
);

  // ==========================================================================
  // Phase counter
  // ==========================================================================

  // A product is ready three phases after its operands are chosen.
  localparam logic [3:0] PH_FETCH   = 4'd0;
  localparam logic [3:0] PH_MUL_XX  = 4'd1;
  localparam logic [3:0] PH_MUL_XY  = 4'd2;
  localparam logic [3:0] PH_MUL_YX  = 4'd3;
  localparam logic [3:0] PH_MUL_YY  = 4'd4;
  localparam logic [3:0] PH_SUM_X0  = 4'd4;
  localparam logic [3:0] PH_SUM_X1  = 4'd5;
  localparam logic [3:0] PH_SUM_Y0  = 4'd6;
  localparam logic [3:0] PH_SUM_Y1  = 4'd7;
  localparam logic [3:0] PH_ROUND   = 4'd8;
  localparam logic [3:0] PH_CLAMP   = 4'd9;
  localparam logic [3:0] PH_MUL_DU  = 4'd10;
  localparam logic [3:0] PH_MUL_DV  = 4'd11;
  localparam logic [3:0] PH_MOVE_U  = 4'd13;
  localparam logic [3:0] PH_MOVE_V  = 4'd14;
  localparam logic [3:0] PH_WRAP    = 4'd15;

  logic       busy;
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= '0;
    end else if (s12_valid) begin
      busy  <= 1'b1;
      phase <= PH_FETCH;
    end else if (busy) begin
      phase <= phase + 4'd1;
      if (phase == PH_WRAP) begin
        busy <= 1'b0;
      end
    end
  end

  a_one_iteration_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s12_valid |-> !busy);

  // ==========================================================================
  // Iteration operands
  // ==========================================================================

  // |Bx| and |By| stay below 64 x 255 x 255 < 2^22, so 24 bits carry them.
  logic [3:0]         slot;
  logic [1:0]         fault;
  logic [31:0]        residual_sum;
  logic signed [23:0] sum_bx;
  logic signed [23:0] sum_by;
  logic signed [23:0] sum_bx_next;
  logic signed [23:0] sum_by_next;

  assign sum_bx_next = 24'(s12_bx);
  assign sum_by_next = 24'(s12_by);

  a_sums_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s12_valid && !s12_grid_out && !s12_window_out |-> (s12_bx == 32'(sum_bx_next)) && (s12_by == 32'(sum_by_next)));

  always_ff @(posedge clk) begin
    if (s12_valid) begin
      slot         <= s12_slot;
      fault        <= s12_grid_out ? FAULT_GRID : (s12_window_out ? FAULT_WINDOW : FAULT_NONE);
      residual_sum <= s12_sa;
      sum_bx       <= sum_bx_next;
      sum_by       <= sum_by_next;
    end
  end

  assign inv_slot     = slot;
  assign feat_rd_slot = slot;

  logic signed [23:0] hinv_xx;
  logic signed [23:0] hinv_xy;
  logic signed [23:0] hinv_yy;
  logic [4:0]         shift;
  logic signed [23:0] pos_u;
  logic signed [23:0] pos_v;
  logic [15:0]        step;

  always_ff @(posedge clk) begin
    if (busy && (phase == PH_FETCH)) begin
      hinv_xx <= inv_xx;
      hinv_xy <= inv_xy;
      hinv_yy <= inv_yy;
      shift   <= inv_exp + 5'd5;
      pos_u   <= signed'(feat_rd_u);
      pos_v   <= signed'(feat_rd_v);
      step    <= cfg_step[feat_rd_camera];
    end
  end

  // ==========================================================================
  // Pipelined multiplier
  // ==========================================================================

  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [23:0] mul_a_q;
  logic signed [23:0] mul_b_q;
  logic signed [36:0] mul_low;
  logic signed [36:0] mul_high;
  logic signed [47:0] mul_product;
  logic signed [11:0] delta_x;
  logic signed [11:0] delta_y;

  always_comb begin
    case (phase)
      PH_MUL_XX: begin mul_a = hinv_xx;       mul_b = sum_bx;       end
      PH_MUL_XY: begin mul_a = hinv_xy;       mul_b = sum_by;       end
      PH_MUL_YX: begin mul_a = hinv_xy;       mul_b = sum_bx;       end
      PH_MUL_YY: begin mul_a = hinv_yy;       mul_b = sum_by;       end
      PH_MUL_DU: begin mul_a = 24'(delta_x);  mul_b = 24'(step);    end
      PH_MUL_DV: begin mul_a = 24'(delta_y);  mul_b = 24'(step);    end
      default:   begin mul_a = '0;            mul_b = '0;           end
    endcase
  end

  // The low half of mul_b is unsigned, the high half carries the sign.
  always_ff @(posedge clk) begin
    if (busy) begin
      mul_a_q     <= mul_a;
      mul_b_q     <= mul_b;
      mul_low     <= 37'(mul_a_q) * signed'(37'({1'b0, mul_b_q[11:0]}));
      mul_high    <= 37'(mul_a_q) * 37'(signed'(mul_b_q[23:12]));
      mul_product <= 48'(mul_low) + 48'({mul_high, 12'd0});
    end
  end

  // ==========================================================================
  // Increment
  // ==========================================================================

  logic signed [47:0] inc_x;
  logic signed [47:0] inc_y;

  always_ff @(posedge clk) begin
    case (phase)
      PH_SUM_X0: inc_x <= mul_product;
      PH_SUM_X1: inc_x <= inc_x + mul_product;
      PH_SUM_Y0: inc_y <= mul_product;
      PH_SUM_Y1: inc_y <= inc_y + mul_product;
      default: ;
    endcase
  end

  // RNE(n, s) = (n + 2^(s-1) - 1 + n[s]) >> s, then SAT to +-1024
  logic signed [47:0] half_less_one;
  logic signed [47:0] round_x;
  logic signed [47:0] round_y;
  logic signed [47:0] quot_x;
  logic signed [47:0] quot_y;

  assign half_less_one = (48'sd1 <<< (shift - 5'd1)) - 48'sd1;

  always_ff @(posedge clk) begin
    if (phase == PH_ROUND) begin
      round_x <= inc_x + half_less_one + 48'(inc_x[{1'b0, shift}]);
      round_y <= inc_y + half_less_one + 48'(inc_y[{1'b0, shift}]);
    end
  end

  assign quot_x = round_x >>> shift;
  assign quot_y = round_y >>> shift;

  function automatic logic signed [11:0] saturate(input logic signed [47:0] value);
    if (value > 48'sd1024) begin
      return 12'sd1024;
    end else if (value < -48'sd1024) begin
      return -12'sd1024;
    end else begin
      return 12'(value);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (phase == PH_CLAMP) begin
      delta_x <= saturate(quot_x);
      delta_y <= saturate(quot_y);
    end
  end

  // ==========================================================================
  // Position move and wrap
  // ==========================================================================

  logic signed [47:0] move_round;
  logic signed [25:0] moved_u;
  logic signed [23:0] moved_v;
  logic signed [25:0] turn;
  logic signed [25:0] u_less_turn;
  logic signed [23:0] u_plus_turn;
  logic signed [23:0] u_wrapped;

  assign move_round = mul_product + 48'sd127 + 48'(mul_product[8]);

  always_ff @(posedge clk) begin
    case (phase)
      PH_MOVE_U: moved_u <= 26'(pos_u) - 26'(move_round >>> 8);
      PH_MOVE_V: moved_v <= pos_v - 24'(move_round >>> 8);
      default: ;
    endcase
  end

  assign turn        = 26'(cfg_turn);
  assign u_less_turn = moved_u - turn;
  assign u_plus_turn = 24'(moved_u + turn);

  always_comb begin
    if (moved_u < 0) begin
      u_wrapped = u_plus_turn;
    end else if (u_less_turn >= 0) begin
      u_wrapped = 24'(u_less_turn);
    end else begin
      u_wrapped = 24'(moved_u);
    end
  end

  logic [11:0] abs_x;
  logic [11:0] abs_y;

  assign abs_x = delta_x[11] ? 12'(-delta_x) : 12'(delta_x);
  assign abs_y = delta_y[11] ? 12'(-delta_y) : 12'(delta_y);

  // ==========================================================================
  // Update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= busy && (phase == PH_WRAP);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (phase == PH_WRAP)) begin
      upd_slot      <= slot;
      upd_fault     <= fault;
      upd_u         <= u_wrapped;
      upd_v         <= moved_v;
      upd_converged <= (16'(abs_x) <= cfg_threshold) && (16'(abs_y) <= cfg_threshold);
      upd_residual  <= residual_sum;
    end
  end

endmodule
