// ============================================================================
// klt_request_ingress.sv : request decode, configuration and grid loads
// ============================================================================

module klt_request_ingress
  import klt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // Request beats from the port buffer
  input  logic                  in_valid,
  input  logic [127:0]          in_data,
  input  logic                  in_last,
  output logic                  in_pop,

  // Feature requests to the scheduler
  output logic                  feat_valid,
  input  logic                  feat_accept,
  output logic                  feat_configured,
  output logic [1:0]            feat_camera,
  output logic [15:0]           feat_track,
  output logic [7:0]            feat_tag,
  output logic [23:0]           feat_u,
  output logic [23:0]           feat_v,
  input  logic                  drained,

  // Configuration
  output logic [3:0][23:0]      cfg_origin_u,
  output logic [3:0][23:0]      cfg_origin_v,
  output logic [3:0][15:0]      cfg_step,
  output logic [3:0][15:0]      cfg_band_low,
  output logic [3:0][15:0]      cfg_band_high,
  output logic [15:0]           cfg_threshold,
  output logic [15:0]           cfg_turn,

  // Grid bank writes
  output logic                  grid_wr_valid,
  output logic                  grid_wr_row_parity,
  output logic [7:0]            grid_wr_addr,
  output logic [127:0]          grid_wr_data_even,
  output logic [127:0]          grid_wr_data_odd
);

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_START,
    FRAME_GRID
  } frame_t;

  frame_t      frame;
  logic [1:0]  grid_camera;
  logic [7:0]  node_beat;
  logic [3:0]  configured;

  logic [3:0]  head_type;
  logic [1:0]  head_camera;
  logic        stage_free;

  assign head_type   = in_data[127:124];
  assign head_camera = in_data[123:122];
  assign stage_free  = !feat_valid || feat_accept;

  // The drain flag is a cycle old, so a request that has just entered the
  // feature stage also holds configuration back.
  logic settled;

  assign settled = drained && !feat_valid;

  // Beat decode
  logic take_feature;
  logic take_camera;
  logic take_global;
  logic take_opener;
  logic take_node;
  logic node_pair_end;
  logic node_final;

  always_comb begin
    in_pop       = 1'b0;
    take_feature = 1'b0;
    take_camera  = 1'b0;
    take_global  = 1'b0;
    take_opener  = 1'b0;
    take_node    = 1'b0;

    if (in_valid) begin
      case (frame)
        FRAME_DROP: begin
          in_pop = 1'b1;
        end

        FRAME_START: begin
          if (head_type == PKT_GRID) begin
            take_opener = settled;
            in_pop      = settled;
          end else if (!in_last) begin
            in_pop = 1'b1;
          end else begin
            case (head_type)
              PKT_NULL: begin
                in_pop = 1'b1;
              end
              PKT_FEATURE: begin
                take_feature = stage_free;
                in_pop       = stage_free;
              end
              PKT_CAMERA: begin
                take_camera = settled;
                in_pop      = settled;
              end
              PKT_GLOBAL: begin
                take_global = settled;
                in_pop      = settled;
              end
              default: begin
                in_pop = 1'b1;
              end
            endcase
          end
        end

        default: begin
          take_node = 1'b1;
          in_pop    = 1'b1;
        end
      endcase
    end
  end

  assign node_pair_end = node_beat[0];
  assign node_final    = node_beat == 8'(GRID_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame       <= FRAME_DROP;
      grid_camera <= 2'd0;
      node_beat   <= 8'd0;
    end else begin
      if (in_valid && frame == FRAME_DROP && in_last)
        frame <= FRAME_START;

      if (take_opener) begin
        grid_camera <= head_camera;
        node_beat   <= 8'd0;
        if (!in_last)
          frame <= FRAME_GRID;
      end

      if (take_node) begin
        node_beat <= node_beat + 8'd1;
        if (in_last)
          frame <= FRAME_START;
        else if (node_final)
          frame <= FRAME_DROP;
      end

      // A one-beat packet without tlast
      if (in_valid && frame == FRAME_START && head_type != PKT_GRID && !in_last)
        frame <= FRAME_DROP;
    end
  end

  // ==========================================================================
  // Configured flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 4'b0000;
    end else begin
      if (take_opener)
        configured[head_camera] <= 1'b0;
      if (take_node && in_last && node_final)
        configured[grid_camera] <= 1'b1;
    end
  end

  // ==========================================================================
  // Feature stage
  // ==========================================================================

  logic signed [23:0] raw_u;
  logic signed [24:0] u_minus_turn;
  logic signed [23:0] u_plus_turn;
  logic        [23:0] wrapped_u;

  assign raw_u        = in_data[97:74];
  assign u_minus_turn = {raw_u[23], raw_u} - $signed({9'd0, cfg_turn});
  assign u_plus_turn  = raw_u + $signed({8'd0, cfg_turn});

  // Wrap of u
  always_comb begin
    if (!u_minus_turn[24])
      wrapped_u = u_minus_turn[23:0];
    else if (raw_u[23])
      wrapped_u = u_plus_turn;
    else
      wrapped_u = raw_u;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      feat_valid <= 1'b0;
    else if (take_feature)
      feat_valid <= 1'b1;
    else if (feat_accept)
      feat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_feature) begin
      feat_configured <= configured[head_camera];
      feat_camera     <= head_camera;
      feat_track      <= in_data[121:106];
      feat_tag        <= in_data[105:98];
      feat_u          <= wrapped_u;
      feat_v          <= in_data[73:50];
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Gated registers are cleared through their gate, so every gate opens
  // while the block is in reset.
  logic global_clk;

  klt_clock_gate u_global_gate (
    .clk       (clk),
    .enable    (take_global || !rst_n),
    .test_en   (test_en),
    .gated_clk (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      cfg_threshold <= 16'd0;
      cfg_turn      <= 16'd0;
    end else begin
      cfg_threshold <= in_data[121:106];
      cfg_turn      <= in_data[105:90];
    end
  end

  for (genvar cam = 0; cam < 4; cam++) begin : g_camera
    logic        camera_clk;
    logic [23:0] origin_u;
    logic [23:0] origin_v;
    logic [15:0] step;
    logic [15:0] band_low;
    logic [15:0] band_high;

    klt_clock_gate u_camera_gate (
      .clk       (clk),
      .enable    ((take_camera && head_camera == cam) || !rst_n),
      .test_en   (test_en),
      .gated_clk (camera_clk)
    );

    always_ff @(posedge camera_clk) begin
      if (!rst_n) begin
        origin_u  <= 24'd0;
        origin_v  <= 24'd0;
        step      <= 16'd0;
        band_low  <= 16'd0;
        band_high <= 16'd0;
      end else begin
        origin_u  <= in_data[121:98];
        origin_v  <= in_data[97:74];
        step      <= in_data[73:58];
        band_low  <= in_data[57:42];
        band_high <= in_data[41:26];
      end
    end

    assign cfg_origin_u[cam]  = origin_u;
    assign cfg_origin_v[cam]  = origin_v;
    assign cfg_step[cam]      = step;
    assign cfg_band_low[cam]  = band_low;
    assign cfg_band_high[cam] = band_high;
  end

  // ==========================================================================
  // Grid word assembly
  // ==========================================================================

  // Two node beats make one word per column parity: the even beat gives
  // lanes 0 and 1, the odd beat lanes 2 and 3.
  logic         first_load;
  logic         word_load;
  logic         first_clk;
  logic         word_clk;
  logic [127:0] first_beat;

  assign first_load = take_node && !node_pair_end;
  assign word_load  = take_node && node_pair_end;

  klt_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .test_en   (test_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= in_data;
  end

  klt_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .test_en   (test_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    grid_wr_row_parity <= node_beat[3];
    grid_wr_addr       <= {grid_camera, node_beat[7:4], node_beat[2:1]};
    grid_wr_data_even  <= {in_data[95:64], in_data[31:0], first_beat[95:64], first_beat[31:0]};
    grid_wr_data_odd   <= {in_data[127:96], in_data[63:32], first_beat[127:96], first_beat[63:32]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      grid_wr_valid <= 1'b0;
    else
      grid_wr_valid <= word_load;
  end

endmodule
