// ============================================================================
// mdet_lane_tracker.sv
// Least metric and seen flag of one bit hypothesis
// ============================================================================

module mdet_lane_tracker
  import mdet_pkg::*;
(
  input  logic                   clk,

  input  logic                   first,
  input  logic                   match_a,
  input  logic                   match_b,
  input  logic [METRIC_BITS-1:0] metric_a,
  input  logic [METRIC_BITS-1:0] metric_b,
  input  logic                   b_smaller,

  output logic [METRIC_BITS-1:0] minimum,
  output logic                   seen
);

  logic                   match;
  logic                   use_b;
  logic [METRIC_BITS-1:0] offered;
  logic                   take;

  // input select, the smaller metric when both candidates match
  assign match   = match_a | match_b;
  assign use_b   = match_b & (~match_a | b_smaller);
  assign offered = use_b ? metric_b : metric_a;

  // The first pair of a tone overwrites the old tone's minimum, so the
  // tracker needs no separate clear cycle.
  assign take = match & (first | ~seen | (offered < minimum));

  always_ff @(posedge clk) begin
    if (take) begin
      minimum <= offered;
    end
    seen <= match | (seen & ~first);
  end

endmodule
