// ============================================================================
// mdet_lane_metric.sv
// Penalty, metric addition and pair comparison
// ============================================================================

module mdet_lane_metric
  import mdet_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LABEL_BITS-1:0]               label_a,
  input  logic [LABEL_BITS-1:0]               label_b,
  input  logic [DIST_BITS-1:0]                distance_a,
  input  logic [DIST_BITS-1:0]                distance_b,
  input  logic                                pair_valid,
  input  logic                                pair_first,
  input  logic                                pair_last,
  input  logic [LABEL_BITS-1:0]               penalty_sign,
  input  logic [LABEL_BITS-1:0][LLR_BITS-1:0] penalty_magnitude,
  input  logic [LABEL_BITS/2-1:0][LLR_BITS:0] pair_magnitude,
  input  logic [2:0]                          llr_shift,

  output logic [METRIC_BITS-1:0]              metric_a,
  output logic [METRIC_BITS-1:0]              metric_b,
  output logic                                b_smaller,
  output logic [LABEL_BITS-1:0]               metric_label_a,
  output logic [LABEL_BITS-1:0]               metric_label_b,
  output logic                                metric_valid,
  output logic                                metric_first,
  output logic                                metric_last
);

  // 32 terms of at most 128
  localparam int PENALTY_BITS = 13;

  logic [1:0][LABEL_BITS-1:0]   label;
  logic [1:0][DIST_BITS-1:0]    distance;
  logic [1:0][METRIC_BITS-1:0]  partial_sum_next;
  logic [1:0][METRIC_BITS-1:0]  partial_carry_next;
  logic [1:0][METRIC_BITS-1:0]  partial_sum;
  logic [1:0][METRIC_BITS-1:0]  partial_carry;
  logic [1:0][METRIC_BITS-1:0]  metric;

  assign label    = {label_b, label_a};
  assign distance = {distance_b, distance_a};

  // ------------------------------------------------------------------------
  // Penalty stage, both candidates
  // ------------------------------------------------------------------------

  // The metric leaves this stage in carry-save form. The shifted penalty and
  // the distance always sum below 2^20, so no carry is lost at the top.
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [PENALTY_BITS-1:0] penalty_sum;
    logic [PENALTY_BITS-1:0] penalty_carry;
    logic [METRIC_BITS-1:0]  shifted_sum;
    logic [METRIC_BITS-1:0]  shifted_carry;
    logic [METRIC_BITS-1:0]  padded_distance;

    mdet_lane_penalty #(
      .PENALTY_BITS (PENALTY_BITS)
    ) u_penalty (
      .label          (label[c]),
      .sign           (penalty_sign),
      .magnitude      (penalty_magnitude),
      .pair_magnitude (pair_magnitude),
      .penalty_sum    (penalty_sum),
      .penalty_carry  (penalty_carry)
    );

    assign shifted_sum     = METRIC_BITS'(penalty_sum) << llr_shift;
    assign shifted_carry   = METRIC_BITS'(penalty_carry) << llr_shift;
    assign padded_distance = METRIC_BITS'(distance[c]);

    assign partial_sum_next[c]   = shifted_sum ^ shifted_carry ^ padded_distance;
    assign partial_carry_next[c] = ((shifted_sum & shifted_carry) | (shifted_sum & padded_distance) | (shifted_carry & padded_distance)) << 1;
  end

  always_ff @(posedge clk) begin
    partial_sum    <= partial_sum_next;
    partial_carry  <= partial_carry_next;
    metric_label_a <= label_a;
    metric_label_b <= label_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_first <= 1'b0;
      metric_last  <= 1'b0;
    end else begin
      metric_valid <= pair_valid;
      metric_first <= pair_first;
      metric_last  <= pair_last;
    end
  end

  // ------------------------------------------------------------------------
  // Metric addition and pair comparison
  // ------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_addition
    mdet_lane_adder #(
      .WIDTH    (METRIC_BITS),
      .CARRY_IN (1'b0)
    ) u_adder (
      .a   (partial_sum[c]),
      .b   (partial_carry[c]),
      .sum (metric[c])
    );
  end

  assign metric_a  = metric[0];
  assign metric_b  = metric[1];
  assign b_smaller = metric_b < metric_a;

endmodule
