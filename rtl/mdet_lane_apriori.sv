// ============================================================================
// mdet_lane_apriori.sv
// A-priori input, penalty and LLR-stage registers
// ============================================================================

module mdet_lane_apriori
  import mdet_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic                                apriori_load,
  input  logic [BEAT_BITS-1:0]                tone_apriori,
  input  logic                                penalty_load,
  input  logic                                llr_load,
  input  logic                                redetect,
  input  logic [7:0]                          layer_used,

  output logic [LABEL_BITS-1:0]               penalty_sign,
  output logic [LABEL_BITS-1:0][LLR_BITS-1:0] penalty_magnitude,
  output logic [LABEL_BITS/2-1:0][LLR_BITS:0] pair_magnitude,
  output logic [LABEL_BITS-1:0][LLR_BITS-1:0] llr_apriori
);

  logic                                penalty_clk;
  logic                                llr_clk;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0] apriori;
  logic [LABEL_BITS-1:0]               active;
  logic [LABEL_BITS-1:0]               sign;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0] magnitude;
  logic [LABEL_BITS/2-1:0][LLR_BITS:0] pair_next;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0] apriori_next;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  // One clock gate for every eight bits of a-priori input, placed next to
  // its registers, since the load enable comes from a lane input.
  for (genvar g = 0; g < LABEL_BITS / 8; g++) begin : g_apriori_gate
    logic apriori_clk;

    mdet_clock_gate u_apriori_gate (
      .clk         (clk),
      .enable      (apriori_load),
      .test_enable (scan_en),
      .gated_clk   (apriori_clk)
    );

    always_ff @(posedge apriori_clk) begin
      apriori[g*8 +: 8] <= tone_apriori[g*8*LLR_BITS +: 8*LLR_BITS];
    end
  end

  // ------------------------------------------------------------------------
  // Penalty register
  // ------------------------------------------------------------------------

  // Unused bits and the whole first pass get a zero sign and magnitude, so
  // they add no penalty and subtract nothing in the LLR stage. The input
  // register is never loaded before the first re-detection, so the sign is
  // masked too to keep its unknown value out of a netlist simulation.
  for (genvar k = 0; k < LABEL_BITS; k++) begin : g_magnitude
    assign active[k]    = redetect & layer_used[k % 8];
    assign sign[k]      = active[k] & apriori[k][LLR_BITS-1];
    assign magnitude[k] = active[k] ? (sign[k] ? -apriori[k] : apriori[k]) : '0;
  end

  for (genvar g = 0; g < LABEL_BITS / 2; g++) begin : g_pair
    assign pair_next[g] = {1'b0, magnitude[2*g]} + {1'b0, magnitude[2*g+1]};
  end

  mdet_clock_gate u_penalty_gate (
    .clk         (clk),
    .enable      (penalty_load),
    .test_enable (scan_en),
    .gated_clk   (penalty_clk)
  );

  always_ff @(posedge penalty_clk) begin
    penalty_sign      <= sign;
    penalty_magnitude <= magnitude;
    pair_magnitude    <= pair_next;
  end

  // ------------------------------------------------------------------------
  // LLR-stage register
  // ------------------------------------------------------------------------

  mdet_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (llr_load),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  for (genvar k = 0; k < LABEL_BITS; k++) begin : g_apriori
    assign apriori_next[k] = penalty_sign[k] ? -penalty_magnitude[k] : penalty_magnitude[k];
  end

  always_ff @(posedge llr_clk) begin
    llr_apriori <= apriori_next;
  end

endmodule
