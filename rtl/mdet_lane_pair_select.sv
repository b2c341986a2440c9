// ============================================================================
// mdet_lane_pair_select.sv
// Candidate pair multiplexer and pair register
// ============================================================================

module mdet_lane_pair_select
  import mdet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [TONE_BITS-1:0]  candidates,
  input  logic [PAIRS-1:0]      pair_select,

  output logic [LABEL_BITS-1:0] label_a,
  output logic [LABEL_BITS-1:0] label_b,
  output logic [DIST_BITS-1:0]  distance_a,
  output logic [DIST_BITS-1:0]  distance_b,
  output logic                  pair_valid,
  output logic                  pair_first,
  output logic                  pair_last
);

  localparam int DIST_BASE = LABEL_BITS * LIST_LEN;

  logic [LABEL_BITS-1:0] label_a_next;
  logic [LABEL_BITS-1:0] label_b_next;
  logic [DIST_BITS-1:0]  distance_a_next;
  logic [DIST_BITS-1:0]  distance_b_next;

  // one-hot AND-OR multiplexer
  always_comb begin
    label_a_next    = '0;
    label_b_next    = '0;
    distance_a_next = '0;
    distance_b_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      label_a_next    = label_a_next    | ({LABEL_BITS{pair_select[p]}} & candidates[LABEL_BITS*(2*p)   +: LABEL_BITS]);
      label_b_next    = label_b_next    | ({LABEL_BITS{pair_select[p]}} & candidates[LABEL_BITS*(2*p+1) +: LABEL_BITS]);
      distance_a_next = distance_a_next | ({DIST_BITS{pair_select[p]}}  & candidates[DIST_BASE + DIST_BITS*(2*p)   +: DIST_BITS]);
      distance_b_next = distance_b_next | ({DIST_BITS{pair_select[p]}}  & candidates[DIST_BASE + DIST_BITS*(2*p+1) +: DIST_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    label_a    <= label_a_next;
    label_b    <= label_b_next;
    distance_a <= distance_a_next;
    distance_b <= distance_b_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= |pair_select;
      pair_first <= pair_select[0];
      pair_last  <= pair_select[PAIRS-1];
    end
  end

endmodule
