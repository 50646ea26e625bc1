// ============================================================================
// klt_tb_geometry_pkg.sv : patch sample spacing from a case's configuration
// ============================================================================

package klt_tb_geometry_pkg;

  import klt_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Configuration of the loaded case
  // --------------------------------------------------------------------------

  logic [15:0] grid_x [4][32][32];
  logic [15:0] grid_y [4][32][32];
  longint      origin_u [4];
  longint      origin_v [4];
  longint      sample_step [4];
  longint      turn;

  function automatic void read_configuration(input logic [128:0] beats [CASE_REQ_BEATS], input int count);
    int   index;
    int   node_beat;
    logic [127:0] beat;
    turn  = 0;
    index = 0;
    while (index < count) begin
      beat = beats[index][127:0];
      case (beat[127:124])
        PACKET_CAMERA : begin
          origin_u[beat[123:122]]    = longint'($signed(beat[121:98]));
          origin_v[beat[123:122]]    = longint'($signed(beat[97:74]));
          sample_step[beat[123:122]] = longint'(beat[73:58]);
        end
        PACKET_GLOBAL :
          turn = longint'(beat[105:90]);
        PACKET_GRID :
          for (node_beat = 0; node_beat < 256 && index + 1 + node_beat < count; node_beat++)
            for (int node = 0; node < 4; node++) begin
              grid_x[beat[123:122]][node_beat >> 3][4 * (node_beat & 7) + node] =
                beats[index + 1 + node_beat][32 * node +: 16];
              grid_y[beat[123:122]][node_beat >> 3][4 * (node_beat & 7) + node] =
                beats[index + 1 + node_beat][32 * node + 16 +: 16];
            end
        default : ;
      endcase
      while (index < count && !beats[index][128])
        index++;
      index++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample positions
  // --------------------------------------------------------------------------

  function automatic longint round_even(input longint value, input int shift);
    longint quotient;
    longint remainder;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (longint'(1) <<< (shift - 1)) ||
        (remainder == (longint'(1) <<< (shift - 1)) && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint wrap_u(input longint value);
    if (turn != 0 && value >= turn)
      return value - turn;
    if (turn != 0 && value < 0)
      return value + turn;
    return value;
  endfunction

  function automatic bit fisheye_point(input int camera, input longint u, input longint v,
                                       input int column, input int row,
                                       output longint x, output longint y);
    longint grid_u;
    longint grid_v;
    longint cell_x;
    longint cell_y;
    longint weight_x;
    longint weight_y;
    grid_u   = round_even(wrap_u(u + (column - 4) * sample_step[camera] - origin_u[camera]), 3);
    grid_v   = round_even(v + (row - 4) * sample_step[camera] - origin_v[camera], 3);
    cell_x   = grid_u >>> 5;
    cell_y   = grid_v >>> 5;
    weight_x = grid_u - (cell_x <<< 5);
    weight_y = grid_v - (cell_y <<< 5);
    if (cell_x < 0 || cell_x > 30 || cell_y < 0 || cell_y > 30)
      return 1'b0;
    x = round_even((32 - weight_x) * (32 - weight_y) * longint'(grid_x[camera][cell_y][cell_x])
                 + weight_x * (32 - weight_y) * longint'(grid_x[camera][cell_y][cell_x + 1])
                 + (32 - weight_x) * weight_y * longint'(grid_x[camera][cell_y + 1][cell_x])
                 + weight_x * weight_y * longint'(grid_x[camera][cell_y + 1][cell_x + 1]), 10);
    y = round_even((32 - weight_x) * (32 - weight_y) * longint'(grid_y[camera][cell_y][cell_x])
                 + weight_x * (32 - weight_y) * longint'(grid_y[camera][cell_y][cell_x + 1])
                 + (32 - weight_x) * weight_y * longint'(grid_y[camera][cell_y + 1][cell_x])
                 + weight_x * weight_y * longint'(grid_y[camera][cell_y + 1][cell_x + 1]), 10);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Row spacing
  // --------------------------------------------------------------------------

  // Largest step between neighbouring samples of a patch row at the
  // requested position, in 1/32 pixel, or -1 when a sample falls outside
  // the grid. Two pixels (64) is the spacing bound.
  function automatic longint row_spacing(input logic [127:0] request);
    int     camera;
    longint u;
    longint v;
    longint x [8];
    longint y [8];
    longint largest;
    longint step_x;
    longint step_y;
    camera  = int'(request[123:122]);
    u       = wrap_u(longint'($signed(request[97:74])));
    v       = longint'($signed(request[73:50]));
    largest = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++)
        if (!fisheye_point(camera, u, v, column, row, x[column], y[column]))
          return -1;
      for (int column = 0; column < 7; column++) begin
        step_x = x[column + 1] - x[column];
        step_y = y[column + 1] - y[column];
        if (step_x < 0) step_x = -step_x;
        if (step_y < 0) step_y = -step_y;
        if (step_x > largest) largest = step_x;
        if (step_y > largest) largest = step_y;
      end
    end
    return largest;
  endfunction

endpackage
