// ============================================================================
// mdet_merge_stage.sv
// LLR merge stage at one lane column
// ============================================================================

module mdet_merge_stage
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // merged beat from the west
  input  logic                 west_valid,
  input  logic [BEAT_BITS-1:0] west_data,

  // the column's lanes
  input  logic                 north_valid,
  input  logic [BEAT_BITS-1:0] north_data,
  input  logic                 south_valid,
  input  logic [BEAT_BITS-1:0] south_data,

  // stage registers
  output logic                 valid,
  output logic [BEAT_BITS-1:0] data
);

  logic                 valid_next;
  logic [BEAT_BITS-1:0] data_next;

  // Every input is masked by its own valid, because gated stages and lane
  // output registers hold their last beat.
  assign valid_next = west_valid | north_valid | south_valid;
  assign data_next  = ({BEAT_BITS{west_valid}} & west_data)
                    | ({BEAT_BITS{north_valid}} & north_data)
                    | ({BEAT_BITS{south_valid}} & south_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_next;
    end
  end

  mdet_gated_reg #(
    .WIDTH (BEAT_BITS)
  ) u_data (
    .clk     (clk),
    .enable  (valid_next),
    .scan_en (scan_en),
    .d       (data_next),
    .q       (data)
  );

endmodule
