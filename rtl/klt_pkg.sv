// ============================================================================
// klt_pkg.sv : shared constants of the tracker
// ============================================================================

package klt_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOTS          = 14;
  localparam int MAX_ITERATIONS = 8;
  localparam int GRID_BEATS     = 256;
  localparam int WINDOW_BEATS   = 72;
  localparam int TEMPLATE_BEATS = 8;

  // --------------------------------------------------------------------------
  // Request packet types
  // --------------------------------------------------------------------------

  localparam logic [3:0] PKT_NULL    = 4'd0;
  localparam logic [3:0] PKT_FEATURE = 4'd1;
  localparam logic [3:0] PKT_CAMERA  = 4'd2;
  localparam logic [3:0] PKT_GLOBAL  = 4'd3;
  localparam logic [3:0] PKT_GRID    = 4'd4;

  // --------------------------------------------------------------------------
  // Result record types
  // --------------------------------------------------------------------------

  localparam logic [3:0] REC_RESULT  = 4'd1;
  localparam logic [3:0] REC_HANDOFF = 4'd2;

  // --------------------------------------------------------------------------
  // Status codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] ST_CONVERGED       = 4'd0;
  localparam logic [3:0] ST_MAX_ITERATIONS  = 4'd1;
  localparam logic [3:0] ST_OUT_OF_GRID     = 4'd2;
  localparam logic [3:0] ST_OUT_OF_WINDOW   = 4'd3;
  localparam logic [3:0] ST_ILL_CONDITIONED = 4'd4;
  localparam logic [3:0] ST_UNCONFIGURED    = 4'd5;
  localparam logic [3:0] ST_FILL_ERROR      = 4'd6;
  localparam logic [3:0] ST_FILL_MISSING    = 4'd7;

  // --------------------------------------------------------------------------
  // Update faults
  // --------------------------------------------------------------------------

  localparam logic [1:0] FAULT_NONE   = 2'd0;
  localparam logic [1:0] FAULT_GRID   = 2'd1;
  localparam logic [1:0] FAULT_WINDOW = 2'd2;

endpackage
