// ============================================================================
// mdet_lane_metric_copy.sv
// Pair metric register feeding one tracker bank
// ============================================================================

module mdet_lane_metric_copy
  import mdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [METRIC_BITS-1:0] metric_a,
  input  logic [METRIC_BITS-1:0] metric_b,
  input  logic                   b_smaller,
  input  logic [7:0]             label_a,
  input  logic [7:0]             label_b,
  input  logic                   valid,
  input  logic                   first,

  output logic [METRIC_BITS-1:0] copy_metric_a,
  output logic [METRIC_BITS-1:0] copy_metric_b,
  output logic                   copy_b_smaller,
  output logic [7:0]             copy_label_a,
  output logic [7:0]             copy_label_b,
  output logic                   copy_valid,
  output logic                   copy_first
);

  always_ff @(posedge clk) begin
    copy_metric_a   <= metric_a;
    copy_metric_b   <= metric_b;
    copy_b_smaller  <= b_smaller;
    copy_label_a    <= label_a;
    copy_label_b    <= label_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_first <= 1'b0;
    end else begin
      copy_valid <= valid;
      copy_first <= first;
    end
  end

endmodule
