// ============================================================================
// mdet_lane_tracker_bank.sv
// Sixteen minimum trackers of one spatial layer
// ============================================================================

module mdet_lane_tracker_bank
  import mdet_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,

  input  logic                             valid,
  input  logic                             first,
  input  logic [METRIC_BITS-1:0]           metric_a,
  input  logic [METRIC_BITS-1:0]           metric_b,
  input  logic                             b_smaller,
  input  logic [7:0]                       label_a,
  input  logic [7:0]                       label_b,

  output logic [7:0][1:0][METRIC_BITS-1:0] minimum,
  output logic [7:0][1:0]                  seen
);

  logic update_clk;

  mdet_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bit
    mdet_lane_tracker u_zero (
      .clk       (update_clk),
      .first     (first),
      .match_a   (~label_a[b]),
      .match_b   (~label_b[b]),
      .metric_a  (metric_a),
      .metric_b  (metric_b),
      .b_smaller (b_smaller),
      .minimum   (minimum[b][0]),
      .seen      (seen[b][0])
    );

    mdet_lane_tracker u_one (
      .clk       (update_clk),
      .first     (first),
      .match_a   (label_a[b]),
      .match_b   (label_b[b]),
      .metric_a  (metric_a),
      .metric_b  (metric_b),
      .b_smaller (b_smaller),
      .minimum   (minimum[b][1]),
      .seen      (seen[b][1])
    );
  end

endmodule
