// ============================================================================
// mdet_apri_stage.sv
// Westward a-priori transport stage
// ============================================================================

module mdet_apri_stage
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // beat from the east
  input  logic [LANES-1:0]     east_strobe,
  input  logic [BEAT_BITS-1:0] east_data,

  // stage registers
  output logic [LANES-1:0]     strobe,
  output logic [BEAT_BITS-1:0] data
);

  logic load;

  assign load = |east_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= east_strobe;
    end
  end

  mdet_gated_reg #(
    .WIDTH (BEAT_BITS)
  ) u_data (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (east_data),
    .q       (data)
  );

endmodule
