// ============================================================================
// trg_pkg.sv : sizes and pipeline constants of the trigger
// ============================================================================

package trg_pkg;

  // Lanes and passes
  localparam int LANES  = 8;
  localparam int PASSES = 96 / (4 * LANES);

  // Geometry
  localparam int FRAME_SIDE  = 22;
  localparam int CENTERS     = 256;
  localparam int FRAME_WORDS = 242;
  localparam int ROW_COLUMNS = 22;
  localparam int PASS_CYCLES = 16 * ROW_COLUMNS;

  // Word widths
  localparam int COL_BITS   = 56;
  localparam int SCORE_BITS = 16;
  localparam int TNUM_BITS  = 7;
  localparam int KEY_BITS   = SCORE_BITS + TNUM_BITS;

  // Cycles from col_in to the merge register's input
  localparam int PART_DELAY = 7;

  // Engine start after the last template memory access
  localparam int LOAD_WAIT = 16;

endpackage
