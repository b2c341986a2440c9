// ============================================================================
// mdet_column_ctrl.sv
// Control registers of one lane column
// ============================================================================

module mdet_column_ctrl #(
  parameter int EVENTS = 4
) (
  input  logic              clk,

  // reset, registered once in every column
  input  logic              rst_in_n,
  output logic              rst_n,

  // pass control from the centre side
  input  logic              start_in,
  input  logic              abort_in,
  input  logic              redetect_in,
  input  logic [1:0]        qam_bits_in,
  input  logic [2:0]        llr_shift_in,
  input  logic [6:0]        llr_clip_in,
  input  logic [11:0]       count_in,

  // pass control toward the lanes and the edge
  output logic              start_out,
  output logic              abort_out,
  output logic              redetect_out,
  output logic [1:0]        qam_bits_out,
  output logic [2:0]        llr_shift_out,
  output logic [6:0]        llr_clip_out,
  output logic [11:0]       count_out,

  // events from the edge side toward the centre
  input  logic [EVENTS-1:0] event_in,
  output logic [EVENTS-1:0] event_out
);

  // reset pipeline
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // pulses and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_out <= 1'b0;
      abort_out <= 1'b0;
      event_out <= '0;
    end else begin
      start_out <= start_in;
      abort_out <= abort_in;
      event_out <= event_in;
    end
  end

  // These copies need neither reset nor enable, because the configuration
  // only changes with a start pulse, which travels beside it.
  always_ff @(posedge clk) begin
    redetect_out  <= redetect_in;
    qam_bits_out  <= qam_bits_in;
    llr_shift_out <= llr_shift_in;
    llr_clip_out  <= llr_clip_in;
    count_out     <= count_in;
  end

endmodule
