// ============================================================================
// mdet_lane_output.sv
// LLR output register, zero between beats
// ============================================================================

module mdet_lane_output
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BEAT_BITS-1:0] result,
  input  logic                 result_valid,

  output logic                 llr_valid,
  output logic [BEAT_BITS-1:0] llr_data
);

  logic data_enable;
  logic data_clk;

  // The data register is also clocked in the cycle after a beat and during
  // reset, so it returns to zero whenever llr_valid is low.
  assign data_enable = result_valid | llr_valid | ~rst_n;

  mdet_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n || !result_valid) begin
      llr_data <= '0;
    end else begin
      llr_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= result_valid;
    end
  end

endmodule
