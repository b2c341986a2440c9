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

  localparam int GATE_BITS = 96;
  localparam int GATES     = TONE_BITS / GATE_BITS;

  // One clock gate for every two candidates. The load enable comes from a
  // lane input, so each gate must sit low in the tree, next to its own
  // registers, for the enable to arrive in time.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    logic load_clk;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      candidates[g*GATE_BITS +: GATE_BITS] <= from_memory ? stored_list[g*GATE_BITS +: GATE_BITS]
                                                          : tone_data[g*GATE_BITS +: GATE_BITS];
    end
  end

endmodule
