// ============================================================================
// klt_template_unit.sv : template gradients, Hessian inverse, template reads
// ============================================================================

module klt_template_unit
  import klt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Template rows from the fill ingress
  input  logic                  tpl_row_valid,
  output logic                  tpl_row_ready,
  input  logic [3:0]            tpl_row_slot,
  input  logic                  tpl_row_first,
  input  logic                  tpl_row_last,
  input  logic [63:0]           tpl_row_data,

  // Template done to the scheduler
  output logic                  tpl_done_valid,
  output logic [3:0]            tpl_done_slot,
  output logic                  tpl_done_ok,

  // Per-sample template read
  input  logic                  s6_valid,
  input  logic [3:0]            s6_slot,
  input  logic [5:0]            s6_k,
  output logic [127:0]          s8_tpl_word,

  // Inverse Hessian of a slot
  input  logic [3:0]            inv_slot,
  output logic signed [23:0]    inv_xx,
  output logic signed [23:0]    inv_xy,
  output logic signed [23:0]    inv_yy,
  output logic [4:0]            inv_exp
);

  typedef enum logic [2:0] {
    ST_ROWS,
    ST_PASS,
    ST_PRODUCT,
    ST_DIVIDE,
    ST_DONE
  } state_t;

  state_t state;

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  logic            row_take;
  logic [2:0]      row_index;
  logic [2:0]      row_count;
  logic [3:0]      slot;
  logic [63:0]     rows [8];
  logic            row_shift;

  assign tpl_row_ready = (state == ST_ROWS);
  assign row_take      = tpl_row_valid && tpl_row_ready;
  assign row_index     = tpl_row_first ? 3'd0 : row_count;

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_count <= row_index + 3'd1;
      slot      <= tpl_row_slot;
    end
  end

  // During the pass the buffer moves up one row at the end of every row, so
  // rows[0] is row j and rows[1] is row min(j + 1, 7).
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic row_clk;
    logic row_load;

    assign row_load = row_take && (row_index == 3'(r));

    klt_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_load || ((r < 7) && row_shift)),
      .test_en   (test_en),
      .gated_clk (row_clk)
    );

    logic [63:0] row;

    if (r < 7) begin : g_shift
      always_ff @(posedge row_clk) begin
        row <= row_shift ? rows[r + 1] : tpl_row_data;
      end
    end else begin : g_last
      always_ff @(posedge row_clk) begin
        row <= tpl_row_data;
      end
    end

    assign rows[r] = row;
  end

  // ==========================================================================
  // Pass, gradients
  // ==========================================================================

  logic        pass_run;
  logic        pass_issued;
  logic [5:0]  pass_k;
  logic [2:0]  col;
  logic [63:0] row_above;
  logic [63:0] above;
  logic [63:0] current;
  logic [63:0] below;
  logic        write_pending;

  assign col     = pass_k[2:0];
  assign current = rows[0];
  assign below   = rows[1];
  assign above   = (pass_k[5:3] == 3'd0) ? rows[0] : row_above;

  // Hold the fourth sample of a word while the previous word waits to be
  // written, so the word register is never overwritten.
  assign pass_run  = (state == ST_PASS) && !pass_issued
                  && !(write_pending && (pass_k[1:0] == 2'd3));
  assign row_shift = pass_run && (col == 3'd7);

  always_ff @(posedge clk) begin
    if (row_shift) begin
      row_above <= rows[0];
    end
  end

  logic [7:0] luma;
  logic [7:0] left;
  logic [7:0] right;
  logic [7:0] up;
  logic [7:0] down;

  logic [2:0] col_left;
  logic [2:0] col_right;

  assign col_left  = (col == 3'd0) ? 3'd0 : col - 3'd1;
  assign col_right = (col == 3'd7) ? 3'd7 : col + 3'd1;
  assign luma      = current[8 * col +: 8];
  assign left      = current[8 * col_left +: 8];
  assign right     = current[8 * col_right +: 8];
  assign up    = above[8 * col +: 8];
  assign down  = below[8 * col +: 8];

  logic              grad_valid;
  logic [5:0]        grad_k;
  logic [7:0]        grad_luma;
  logic signed [8:0] grad_x;
  logic signed [8:0] grad_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= pass_run;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_run) begin
      grad_k    <= pass_k;
      grad_luma <= luma;
      grad_x    <= signed'({1'b0, right}) - signed'({1'b0, left});
      grad_y    <= signed'({1'b0, down}) - signed'({1'b0, up});
    end
  end

  // ==========================================================================
  // Hessian sums
  // ==========================================================================

  logic signed [23:0] hess_xx;
  logic signed [23:0] hess_xy;
  logic signed [23:0] hess_yy;

  always_ff @(posedge clk) begin
    if (row_take && tpl_row_last) begin
      hess_xx <= '0;
      hess_xy <= '0;
      hess_yy <= '0;
    end else if (grad_valid) begin
      hess_xx <= hess_xx + 24'(grad_x) * 24'(grad_x);
      hess_xy <= hess_xy + 24'(grad_x) * 24'(grad_y);
      hess_yy <= hess_yy + 24'(grad_y) * 24'(grad_y);
    end
  end

  // ==========================================================================
  // Template words
  // ==========================================================================

  // A word is four samples of 32 bits: luma 7:0, gx 16:8, gy 25:17.
  logic [31:0]  grad_lane;
  logic [95:0]  word_low;
  logic [127:0] write_word;
  logic [7:0]   write_addr;
  logic         write_go;
  logic         read_go;
  logic [7:0]   read_addr;

  assign grad_lane = {6'd0, grad_y, grad_x, grad_luma};

  // Lanes are written with constant selects. A variable part-select on the
  // left becomes a shift by a negative amount in the netlist, which the
  // simulator reads as lane 0 and so clears lanes 1 and 2.
  always_ff @(posedge clk) begin
    if (grad_valid) begin
      case (grad_k[1:0])
        2'd0:    word_low[31:0]  <= grad_lane;
        2'd1:    word_low[63:32] <= grad_lane;
        2'd2:    word_low[95:64] <= grad_lane;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grad_valid && (grad_k[1:0] == 2'd3)) begin
      write_word <= {grad_lane, word_low};
      write_addr <= {slot, grad_k[5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (grad_valid && (grad_k[1:0] == 2'd3)) begin
      write_pending <= 1'b1;
    end else if (write_go) begin
      write_pending <= 1'b0;
    end
  end

  // Reads come at most once in four cycles and always win the port.
  assign read_go   = s6_valid && (s6_k[1:0] == 2'd0);
  assign read_addr = {s6_slot, s6_k[5:2]};
  assign write_go  = write_pending && !read_go;

  logic [127:0] tm_rdata;

  klt_sram_256x128 u_tm (
    .clk   (clk),
    .ce    (read_go || write_go),
    .we    (write_go),
    .addr  (read_go ? read_addr : write_addr),
    .wdata (write_word),
    .rdata (tm_rdata)
  );

  logic s7_read;
  logic s8_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_read <= 1'b0;
    end else begin
      s7_read <= read_go;
    end
  end

  klt_clock_gate u_s8_gate (
    .clk       (clk),
    .enable    (s7_read),
    .test_en   (test_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_tpl_word <= tm_rdata;
  end

  // ==========================================================================
  // Products: Hxx Hyy, Hxy^2, tr^2
  // ==========================================================================

  // Sums of squares stay below 2^22, so every factor fits 23 bits unsigned.
  logic [22:0] trace;
  logic [22:0] hxy_magnitude;
  logic [2:0]  product_step;
  logic [22:0] mul_a;
  logic [22:0] mul_b;
  logic [22:0] mul_a_q;
  logic [22:0] mul_b_q;
  logic [33:0] mul_low;
  logic [33:0] mul_high;
  logic [45:0] mul_product;

  assign trace         = 23'(hess_xx) + 23'(hess_yy);
  assign hxy_magnitude = hess_xy[23] ? 23'(-hess_xy) : 23'(hess_xy);

  always_comb begin
    case (product_step)
      3'd0:    begin mul_a = 23'(hess_xx); mul_b = 23'(hess_yy); end
      3'd1:    begin mul_a = hxy_magnitude; mul_b = hxy_magnitude; end
      default: begin mul_a = trace;        mul_b = trace;        end
    endcase
  end

  // Three-stage multiplier: operands, 23 x 12 halves, their sum
  always_ff @(posedge clk) begin
    if (state == ST_PRODUCT) begin
      mul_a_q     <= mul_a;
      mul_b_q     <= mul_b;
      mul_low     <= 34'(mul_a_q) * 34'(mul_b_q[11:0]);
      mul_high    <= 34'(mul_a_q) * 34'(mul_b_q[22:12]);
      mul_product <= 46'(mul_low) + {mul_high, 12'd0};
    end
  end

  logic [45:0] hxx_hyy;
  logic [43:0] det;
  logic [45:0] trace_sq;
  logic [4:0]  trace_bits;
  logic        ill;

  always_ff @(posedge clk) begin
    if (state == ST_PRODUCT) begin
      case (product_step)
        3'd3:    hxx_hyy  <= mul_product;
        3'd4:    det      <= 44'(hxx_hyy - mul_product);
        3'd5:    trace_sq <= mul_product;
        default: ;
      endcase
    end
  end

  always_comb begin
    trace_bits = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (trace[i]) begin
        trace_bits = 5'(i + 1);
      end
    end
  end

  assign ill = ({det, 6'd0} <= 50'(trace_sq));

  // ==========================================================================
  // Sequential divider
  // ==========================================================================

  // Q = floor(2 N / det) in 24 steps, N = n 2^(E+14). Each entry is below
  // 2^22 under the conditioning test, so the first partial remainder
  // M >> 24 is already below det.
  logic [1:0]         divide_entry;
  logic [4:0]         divide_count;
  logic               divide_setup;
  logic [22:0]        numerator;
  logic               negate;
  logic [63:0]        shifted;
  logic [43:0]        remainder;
  logic [23:0]        dividend_low;
  logic [23:0]        quotient;
  logic [44:0]        trial;
  logic [44:0]        trial_less;
  logic [22:0]        quotient_half;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [23:0] result;
  logic [4:0]         exp_e;

  always_comb begin
    case (divide_entry)
      2'd0:    numerator = 23'(hess_yy);
      2'd1:    numerator = hxy_magnitude;
      default: numerator = 23'(hess_xx);
    endcase
  end

  assign negate  = (divide_entry == 2'd1) && !hess_xy[23] && (hess_xy != '0);
  assign shifted = 64'(numerator) << (6'(exp_e) + 6'd15);

  assign trial      = {remainder, dividend_low[23]};
  assign trial_less = trial - 45'(det);

  assign quotient_half = quotient[23:1];
  assign round_up      = quotient[0] && ((remainder != '0) || quotient_half[0]);
  assign rounded       = 24'(quotient_half) + 24'(round_up);
  assign result        = negate ? -signed'(rounded) : signed'(rounded);

  always_ff @(posedge clk) begin
    if (state == ST_DIVIDE) begin
      if (divide_setup) begin
        remainder    <= 44'(shifted[63:24]);
        dividend_low <= shifted[23:0];
        quotient     <= '0;
      end else if (divide_count != 5'd0) begin
        if (!trial_less[44]) begin
          remainder <= trial_less[43:0];
          quotient  <= {quotient[22:0], 1'b1};
        end else begin
          remainder <= trial[43:0];
          quotient  <= {quotient[22:0], 1'b0};
        end
        dividend_low <= {dividend_low[22:0], 1'b0};
      end
    end
  end

  logic signed [23:0] result_xx;
  logic signed [23:0] result_xy;
  logic signed [23:0] result_yy;

  always_ff @(posedge clk) begin
    if ((state == ST_DIVIDE) && !divide_setup && (divide_count == 5'd0)) begin
      case (divide_entry)
        2'd0:    result_xx <= result;
        2'd1:    result_xy <= result;
        default: result_yy <= result;
      endcase
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= ST_ROWS;
      pass_k         <= '0;
      pass_issued    <= 1'b0;
      product_step   <= '0;
      divide_entry   <= '0;
      divide_count   <= '0;
      divide_setup   <= 1'b0;
      exp_e          <= '0;
      tpl_done_valid <= 1'b0;
      tpl_done_slot  <= '0;
      tpl_done_ok    <= 1'b0;
    end else begin
      tpl_done_valid <= 1'b0;
      case (state)
        ST_ROWS: begin
          if (row_take && tpl_row_last && (row_index == 3'd7)) begin
            state       <= ST_PASS;
            pass_k      <= '0;
            pass_issued <= 1'b0;
          end
        end

        ST_PASS: begin
          if (pass_run) begin
            pass_k <= pass_k + 6'd1;
            if (pass_k == 6'd63) begin
              pass_issued <= 1'b1;
            end
          end
          if (pass_issued && !grad_valid && !write_pending) begin
            state        <= ST_PRODUCT;
            product_step <= '0;
          end
        end

        ST_PRODUCT: begin
          product_step <= product_step + 3'd1;
          if (product_step == 3'd6) begin
            exp_e <= trace_bits;
            if (ill) begin
              state <= ST_DONE;
            end else begin
              state        <= ST_DIVIDE;
              divide_entry <= '0;
              divide_setup <= 1'b1;
            end
          end
        end

        ST_DIVIDE: begin
          if (divide_setup) begin
            divide_setup <= 1'b0;
            divide_count <= 5'd24;
          end else if (divide_count != 5'd0) begin
            divide_count <= divide_count - 5'd1;
          end else if (divide_entry == 2'd2) begin
            state <= ST_DONE;
          end else begin
            divide_entry <= divide_entry + 2'd1;
            divide_setup <= 1'b1;
          end
        end

        default: begin
          state          <= ST_ROWS;
          tpl_done_valid <= 1'b1;
          tpl_done_slot  <= slot;
          tpl_done_ok    <= !ill;
        end
      endcase
    end
  end

  // ==========================================================================
  // Inverse table
  // ==========================================================================

  logic [SLOTS-1:0][23:0] table_xx;
  logic [SLOTS-1:0][23:0] table_xy;
  logic [SLOTS-1:0][23:0] table_yy;
  logic [SLOTS-1:0][4:0]  table_exp;

  for (genvar s = 0; s < SLOTS; s++) begin : g_inverse
    logic entry_clk;

    klt_clock_gate u_gate (
      .clk       (clk),
      .enable    ((state == ST_DONE) && !ill && (slot == 4'(s))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    logic [23:0] entry_xx;
    logic [23:0] entry_xy;
    logic [23:0] entry_yy;
    logic [4:0]  entry_exp;

    always_ff @(posedge entry_clk) begin
      entry_xx  <= result_xx;
      entry_xy  <= result_xy;
      entry_yy  <= result_yy;
      entry_exp <= exp_e;
    end

    assign table_xx[s]  = entry_xx;
    assign table_xy[s]  = entry_xy;
    assign table_yy[s]  = entry_yy;
    assign table_exp[s] = entry_exp;
  end

  always_comb begin
    inv_xx  = '0;
    inv_xy  = '0;
    inv_yy  = '0;
    inv_exp = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (inv_slot == 4'(s)) begin
        inv_xx  = table_xx[s];
        inv_xy  = table_xy[s];
        inv_yy  = table_yy[s];
        inv_exp = table_exp[s];
      end
    end
  end

endmodule
