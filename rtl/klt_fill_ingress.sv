// ============================================================================
// klt_fill_ingress.sv : fill matching, window tiles and template rows
// ============================================================================

module klt_fill_ingress
  import klt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Fill beats from the port buffer
  input  logic                  in_valid,
  input  logic [63:0]           in_data,
  input  logic                  in_last,
  output logic                  in_pop,

  // Waiting requests, oldest at wait_head
  input  logic [15:0]           wait_valid,
  input  logic [15:0][7:0]      wait_tag,
  input  logic [15:0][3:0]      wait_slot,
  input  logic [3:0]            wait_head,

  // Match and end of fill to the scheduler
  output logic                  match_valid,
  output logic [3:0]            match_pos,
  output logic [15:0]           match_older,
  output logic [3:0]            fill_slot,
  output logic                  fill_done_valid,
  output logic                  fill_done_ok,

  // Window words
  output logic                  win_wr_valid,
  input  logic                  win_wr_ready,
  output logic [1:0]            win_wr_bank,
  output logic [7:0]            win_wr_addr,
  output logic [63:0]           win_wr_data,

  // Window origin
  output logic                  win_origin_valid,
  output logic [3:0]            win_origin_slot,
  output logic [11:0]           win_origin_x,
  output logic [11:0]           win_origin_y,

  // Template rows
  output logic                  tpl_row_valid,
  input  logic                  tpl_row_ready,
  output logic [3:0]            tpl_row_slot,
  output logic                  tpl_row_first,
  output logic                  tpl_row_last,
  output logic [63:0]           tpl_row_data
);

  // ==========================================================================
  // Packet state
  // ==========================================================================

  typedef enum logic [2:0] {
    FILL_DROP,
    FILL_HEAD,
    FILL_LOOKUP,
    FILL_RESOLVE,
    FILL_BODY
  } fill_state_t;

  fill_state_t state;
  logic [7:0]  header_tag;
  logic        found;
  logic [3:0]  found_pos;

  logic [6:0]  beat;
  logic [4:0]  row;
  logic [1:0]  block;
  logic        odd_half;
  logic [7:0]  slot_base;

  logic        win_free;
  logic        tpl_free;
  logic        in_window;
  logic        final_beat;
  logic        tile_row;

  assign win_free   = !win_wr_valid || win_wr_ready;
  assign tpl_free   = !tpl_row_valid || tpl_row_ready;
  assign in_window  = beat < 7'(WINDOW_BEATS);
  assign final_beat = beat == 7'(WINDOW_BEATS + TEMPLATE_BEATS - 1);
  assign tile_row   = row[1];

  // ==========================================================================
  // Header lookup
  // ==========================================================================

  logic [15:0] hits;
  logic [15:0] hits_behind;
  logic [15:0] from_head;
  logic        hit_any;
  logic [3:0]  hit_pos;

  assign from_head = ~((16'd1 << wait_head) - 16'd1);

  always_comb begin
    for (int i = 0; i < 16; i++)
      hits[i] = wait_valid[i] && wait_tag[i] == header_tag;
  end

  // Oldest first: positions from the head onward come before the wrap.
  assign hits_behind = hits & from_head;
  assign hit_any     = |hits;

  always_comb begin
    hit_pos = 4'd0;
    if (|hits_behind) begin
      for (int i = 15; i >= 0; i--)
        if (hits_behind[i])
          hit_pos = 4'(i);
    end else begin
      for (int i = 15; i >= 0; i--)
        if (hits[i])
          hit_pos = 4'(i);
    end
  end

  // Requests older than the match retire with FILL_MISSING
  logic [15:0] below_found;
  logic [15:0] older;

  assign below_found = (16'd1 << found_pos) - 16'd1;
  assign older       = found_pos >= wait_head ? below_found & from_head : below_found | from_head;

  // ==========================================================================
  // Beat handling
  // ==========================================================================

  logic take_header;
  logic store_row;
  logic emit_word;
  logic emit_row;
  logic end_ok;
  logic end_error;

  always_comb begin
    in_pop      = 1'b0;
    take_header = 1'b0;
    store_row   = 1'b0;
    emit_word   = 1'b0;
    emit_row    = 1'b0;
    end_ok      = 1'b0;
    end_error   = 1'b0;

    if (in_valid) begin
      case (state)
        FILL_DROP: begin
          in_pop = 1'b1;
        end

        FILL_HEAD: begin
          if (in_last) begin
            in_pop = 1'b1;
          end else if (|wait_valid) begin
            in_pop      = 1'b1;
            take_header = 1'b1;
          end
        end

        FILL_BODY: begin
          if (final_beat) begin
            // The last row waits for the window words ahead of it
            if (!in_last) begin
              in_pop    = 1'b1;
              end_error = 1'b1;
            end else if (tpl_free && !win_wr_valid) begin
              in_pop   = 1'b1;
              emit_row = 1'b1;
              end_ok   = 1'b1;
            end
          end else if (in_last) begin
            in_pop    = 1'b1;
            end_error = 1'b1;
          end else if (!in_window) begin
            in_pop   = tpl_free;
            emit_row = tpl_free;
          end else if (!tile_row) begin
            in_pop    = 1'b1;
            store_row = 1'b1;
          end else begin
            in_pop    = win_free && odd_half;
            emit_word = win_free;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= FILL_DROP;
      beat     <= 7'd0;
      row      <= 5'd0;
      block    <= 2'd0;
      odd_half <= 1'b0;
    end else begin
      case (state)
        FILL_DROP: begin
          if (in_valid && in_last)
            state <= FILL_HEAD;
        end

        FILL_HEAD: begin
          if (take_header)
            state <= FILL_LOOKUP;
        end

        FILL_LOOKUP: begin
          state <= FILL_RESOLVE;
        end

        FILL_RESOLVE: begin
          state    <= found ? FILL_BODY : FILL_DROP;
          beat     <= 7'd0;
          row      <= 5'd0;
          block    <= 2'd0;
          odd_half <= 1'b0;
        end

        default: begin
          if (end_ok || (end_error && in_last))
            state <= FILL_HEAD;
          else if (end_error)
            state <= FILL_DROP;

          if (emit_word)
            odd_half <= !odd_half;

          if (in_pop) begin
            beat <= beat + 7'd1;
            if (block == 2'd2) begin
              block <= 2'd0;
              row   <= row + 5'd1;
            end else begin
              block <= block + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (take_header) begin
      header_tag   <= in_data[47:40];
      win_origin_x <= in_data[39:28];
      win_origin_y <= in_data[27:16];
    end
    if (state == FILL_LOOKUP) begin
      found     <= hit_any;
      found_pos <= hit_pos;
    end
    if (state == FILL_RESOLVE && found) begin
      fill_slot <= wait_slot[found_pos];
      slot_base <= {wait_slot[found_pos], 4'd0} + {3'd0, wait_slot[found_pos], 1'b0};
    end
  end

  assign win_origin_slot = fill_slot;

  // ==========================================================================
  // Scheduler notices
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid      <= 1'b0;
      win_origin_valid <= 1'b0;
      fill_done_valid  <= 1'b0;
    end else begin
      match_valid      <= state == FILL_RESOLVE && found;
      win_origin_valid <= state == FILL_RESOLVE && found;
      fill_done_valid  <= end_ok || end_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL_RESOLVE) begin
      match_pos   <= found_pos;
      match_older <= older;
    end
    if (end_ok || end_error)
      fill_done_ok <= end_ok;
  end

  // ==========================================================================
  // Window tiles
  // ==========================================================================

  // Rows 4q and 4q+1 wait here for rows 4q+2 and 4q+3 of the same tiles.
  logic [1:0][2:0][63:0] held_row;

  for (genvar parity = 0; parity < 2; parity++) begin : g_held_parity
    for (genvar column = 0; column < 3; column++) begin : g_held_block
      logic        held_clk;
      logic [63:0] held;

      klt_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (store_row && row[0] == parity && block == column),
        .test_en   (test_en),
        .gated_clk (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held <= in_data;
      end

      assign held_row[parity][column] = held;
    end
  end

  logic [63:0] upper_beat;
  logic [63:0] lower_beat;
  logic [31:0] upper_half;
  logic [31:0] lower_half;
  logic [7:0]  tile;

  assign upper_beat = held_row[row[0]][block];
  assign lower_beat = in_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upper_half[8*k +: 8] = upper_beat[8*(2*k + int'(odd_half)) +: 8];
      lower_half[8*k +: 8] = lower_beat[8*(2*k + int'(odd_half)) +: 8];
    end
  end

  // Tile number (row >> 2) * 3 + block
  assign tile = {4'd0, row[4:2], 1'b0} + {5'd0, row[4:2]} + {6'd0, block};

  always_ff @(posedge clk) begin
    if (!rst_n)
      win_wr_valid <= 1'b0;
    else if (emit_word)
      win_wr_valid <= 1'b1;
    else if (win_wr_ready)
      win_wr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit_word) begin
      win_wr_bank <= {row[0], odd_half};
      win_wr_addr <= slot_base + tile;
      win_wr_data <= {lower_half, upper_half};
    end
  end

  // ==========================================================================
  // Template rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      tpl_row_valid <= 1'b0;
    else if (emit_row)
      tpl_row_valid <= 1'b1;
    else if (tpl_row_ready)
      tpl_row_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit_row) begin
      tpl_row_slot  <= fill_slot;
      tpl_row_first <= beat == 7'(WINDOW_BEATS);
      tpl_row_last  <= final_beat;
      tpl_row_data  <= in_data;
    end
  end

endmodule
