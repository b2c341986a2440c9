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

  logic in_reset;
  logic data_enable;
  logic data_clk;

  // The data register is also clocked in the cycle after a beat and from the
  // second cycle of a reset, so it returns to zero whenever llr_valid is low.
  // The reset reaches the enable through a register, because the clock gate
  // sits early in the tree and the reset input arrives late.
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

  assign data_enable = result_valid | llr_valid | in_reset;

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
