// ============================================================================
// klt_tb_pkg.sv : testbench constants and record helpers
// ============================================================================

package klt_tb_pkg;

  // --------------------------------------------------------------------------
  // Packet and record codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] PACKET_NULL    = 4'd0;
  localparam logic [3:0] PACKET_FEATURE = 4'd1;
  localparam logic [3:0] PACKET_CAMERA  = 4'd2;
  localparam logic [3:0] PACKET_GLOBAL  = 4'd3;
  localparam logic [3:0] PACKET_GRID    = 4'd4;

  localparam logic [3:0] RECORD_RESULT  = 4'd1;
  localparam logic [3:0] RECORD_HANDOFF = 4'd2;

  localparam logic [3:0] STATUS_CONVERGED       = 4'd0;
  localparam logic [3:0] STATUS_MAX_ITERATIONS  = 4'd1;
  localparam logic [3:0] STATUS_OUT_OF_GRID     = 4'd2;
  localparam logic [3:0] STATUS_OUT_OF_WINDOW   = 4'd3;
  localparam logic [3:0] STATUS_ILL_CONDITIONED = 4'd4;
  localparam logic [3:0] STATUS_UNCONFIGURED    = 4'd5;
  localparam logic [3:0] STATUS_FILL_ERROR      = 4'd6;
  localparam logic [3:0] STATUS_FILL_MISSING    = 4'd7;

  localparam int FILL_BEATS = 81;

  // --------------------------------------------------------------------------
  // Storage sizes
  // --------------------------------------------------------------------------

  localparam int CASE_REQ_BEATS  = 8192;
  localparam int CASE_FILL_BEATS = 32768;
  localparam int CASE_RECORDS    = 4096;
  localparam int PLAY_REQ_BEATS  = 32768;
  localparam int PLAY_FILL_BEATS = 131072;
  localparam int PLAY_ENTRIES    = 8192;

  // --------------------------------------------------------------------------
  // Field access
  // --------------------------------------------------------------------------

  function automatic logic [3:0] record_type(input logic [127:0] record);
    return record[127:124];
  endfunction

  function automatic logic [3:0] record_status(input logic [127:0] record);
    return record[123:120];
  endfunction

  function automatic logic [7:0] record_tag(input logic [127:0] record);
    return record[101:94];
  endfunction

  function automatic logic [3:0] record_iterations(input logic [127:0] record);
    return record[45:42];
  endfunction

  function automatic logic [127:0] record_with_tag(input logic [127:0] record, input logic [7:0] tag);
    logic [127:0] result;
    result          = record;
    result[101:94]  = tag;
    return result;
  endfunction

  function automatic logic [7:0] request_tag(input logic [127:0] beat);
    return beat[105:98];
  endfunction

  function automatic logic [7:0] fill_tag(input logic [63:0] beat);
    return beat[47:40];
  endfunction

  function automatic string status_name(input logic [3:0] code);
    case (code)
      STATUS_CONVERGED       : return "CONVERGED";
      STATUS_MAX_ITERATIONS  : return "MAX_ITERATIONS";
      STATUS_OUT_OF_GRID     : return "OUT_OF_GRID";
      STATUS_OUT_OF_WINDOW   : return "OUT_OF_WINDOW";
      STATUS_ILL_CONDITIONED : return "ILL_CONDITIONED";
      STATUS_UNCONFIGURED    : return "UNCONFIGURED";
      STATUS_FILL_ERROR      : return "FILL_ERROR";
      STATUS_FILL_MISSING    : return "FILL_MISSING";
      default                : return "UNKNOWN";
    endcase
  endfunction

  // Decoded form for failure reports
  function automatic string describe(input logic [127:0] record);
    if (record[127:124] == RECORD_HANDOFF)
      return $sformatf("handoff cam %0d track %0d tag %0d u %0d v %0d (%h)",
                       record[119:118], record[117:102], record[101:94],
                       $signed(record[93:70]), $signed(record[69:46]), record);
    return $sformatf("type %0d %s cam %0d track %0d tag %0d u %0d v %0d it %0d conv %0d res %0d (%h)",
                     record[127:124], status_name(record[123:120]), record[119:118],
                     record[117:102], record[101:94], $signed(record[93:70]),
                     $signed(record[69:46]), record[45:42], record[41], record[40:9], record);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so the traffic follows +seed alone and ignores any reseed
  // of the simulator's generator.
  function automatic longint unsigned random_step(input longint unsigned state);
    longint unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic longint unsigned random_seed(input int seed, input int stream);
    longint unsigned x;
    x = 64'h9e37_79b9_7f4a_7c15 * (longint'(seed) + 1) + 64'hd1b5_4a32_d192_ed03 * (longint'(stream) + 1);
    if (x == 0)
      x = 1;
    repeat (4)
      x = random_step(x);
    return x;
  endfunction

endpackage
