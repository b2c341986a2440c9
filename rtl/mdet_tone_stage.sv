// ============================================================================
// mdet_tone_stage.sv
// Tone bus stage at one lane column
// ============================================================================

module mdet_tone_stage
  import mdet_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // list beat from the west
  input  logic [LANES-1:0]     west_strobe,
  input  logic [TONE_BITS-1:0] west_data,

  // a-priori beat, used at column 0 only
  input  logic [LANES-1:0]     apri_strobe,
  input  logic [BEAT_BITS-1:0] apri_data,

  // stage registers, tapped by the column's lanes
  output logic [LANES-1:0]     strobe,
  output logic [TONE_BITS-1:0] data
);

  // lanes of this column and east of it
  localparam logic [LANES-1:0] REACH = {LANES{1'b1}} << (2 * COLUMN);

  logic [LANES-1:0]     strobe_next;
  logic                 load;
  logic [TONE_BITS-1:0] data_next;

  assign load = |strobe_next;

  // a-priori beats join the bus here, in the low bits
  if (COLUMN == 0) begin : gen_entry
    logic apri_beat;

    assign apri_beat   = |apri_strobe;
    assign strobe_next = (west_strobe | apri_strobe) & REACH;
    assign data_next   = apri_beat ? {{(TONE_BITS - BEAT_BITS){1'b0}}, apri_data} : west_data;
  end else begin : gen_bus
    logic unused_apri;

    assign strobe_next = west_strobe & REACH;
    assign data_next   = west_data;
    assign unused_apri = &{1'b0, apri_strobe, apri_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= strobe_next;
    end
  end

  mdet_gated_reg #(
    .WIDTH (TONE_BITS)
  ) u_data (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (data_next),
    .q       (data)
  );

endmodule
