// ============================================================================
// mdet_llr_out.sv
// LLR output register at the east edge
// ============================================================================

module mdet_llr_out
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // last merge stage
  input  logic                 merge_valid,
  input  logic [BEAT_BITS-1:0] merge_data,

  // LLR port
  output logic                 llr_valid,
  output logic [BEAT_BITS-1:0] llr_data
);

  logic                 keep;
  logic                 load;
  logic [BEAT_BITS-1:0] data_next;

  // The data is cleared whenever valid falls and throughout a reset, so the
  // port reads zero in every cycle without a beat.
  assign keep      = merge_valid & rst_n;
  assign load      = keep | llr_valid | !rst_n;
  assign data_next = {BEAT_BITS{keep}} & merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= merge_valid;
    end
  end

  mdet_gated_reg #(
    .WIDTH (BEAT_BITS)
  ) u_data (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (data_next),
    .q       (llr_data)
  );

endmodule
