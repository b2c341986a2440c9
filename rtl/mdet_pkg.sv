// ============================================================================
// mdet_pkg.sv
// Sizes shared by the detector top and its lanes
// ============================================================================

package mdet_pkg;

  // list length, even, 12 to 20
  localparam int LIST_LEN    = 16;

  // candidate and beat formats
  localparam int LABEL_BITS  = 32;
  localparam int DIST_BITS   = 16;
  localparam int CAND_BITS   = LABEL_BITS + DIST_BITS;
  localparam int TONE_BITS   = CAND_BITS * LIST_LEN;
  localparam int LLR_BITS    = 8;
  localparam int BEAT_BITS   = LLR_BITS * LABEL_BITS;
  localparam int METRIC_BITS = 20;

  // lane schedule
  localparam int LANES       = 8;
  localparam int PAIRS       = LIST_LEN / 2;
  localparam int TONE_CYCLES = PAIRS;
  localparam int MAX_TONES   = 2048;
  localparam int LANE_TONES  = MAX_TONES / LANES;

  // list memories
  localparam int RAM_WIDTH   = 128;
  localparam int RAM_DEPTH   = 256;
  localparam int RAM_ADDR    = 8;
  localparam int LABEL_RAMS  = (LIST_LEN + 3) / 4;
  localparam int DIST_RAMS   = (LIST_LEN + 7) / 8;
  localparam int LIST_RAMS   = LABEL_RAMS + DIST_RAMS;

  // scan
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
