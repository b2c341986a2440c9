// ============================================================================
// mdet_lane_candidates.sv
// Candidate register, loaded from the beat or the memories
// ============================================================================

module mdet_lane_candidates
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 load,
  input  logic                 from_memory,
  input  logic [TONE_BITS-1:0] tone_data,
  input  logic [TONE_BITS-1:0] stored_list,

  output logic [TONE_BITS-1:0] candidates
);

  logic load_clk;

  mdet_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    candidates <= from_memory ? stored_list : tone_data;
  end

endmodule
