// ============================================================================
// mdet_lane.sv
// Lane partition: list store, metric pipeline, LLR stage
// ============================================================================

module mdet_lane
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // pass configuration
  input  logic                 cfg_start,
  input  logic                 cfg_redetect,
  input  logic [1:0]           cfg_qam_bits,
  input  logic [2:0]           cfg_llr_shift,
  input  logic [6:0]           cfg_llr_clip,

  // list or a-priori beat
  input  logic                 tone_valid,
  input  logic [TONE_BITS-1:0] tone_data,

  // extrinsic LLR beat
  output logic                 llr_valid,
  output logic [BEAT_BITS-1:0] llr_data,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

endmodule
