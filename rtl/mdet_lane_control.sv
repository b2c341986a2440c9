// ============================================================================
// mdet_lane_control.sv
// Pass kind, tone valid pipeline, address and pair sequence
// ============================================================================

module mdet_lane_control
  import mdet_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                cfg_start,
  input  logic                cfg_redetect,
  input  logic [1:0]          cfg_qam_bits,
  input  logic [2:0]          cfg_llr_shift,
  input  logic [6:0]          cfg_llr_clip,
  input  logic                tone_valid,
  input  logic                test_mode,

  output logic                redetect,
  output logic [7:0]          layer_used,
  output logic [2:0]          llr_shift,
  output logic [6:0]          llr_clip,

  output logic                memory_enable,
  output logic                memory_write,
  output logic [RAM_ADDR-1:0] memory_address,

  output logic                candidate_load,
  output logic                apriori_load,
  output logic [PAIRS-1:0]    pair_select
);

  logic [1:0]       qam_bits;
  logic             tone_accepted;
  logic             list_read;
  logic             list_loaded;
  logic             stream_start;
  logic [PAIRS-1:1] pair_shift;

  // ------------------------------------------------------------------------
  // Pass configuration
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redetect <= 1'b0;
    end else if (cfg_start) begin
      redetect <= cfg_redetect;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_start) begin
      qam_bits  <= cfg_qam_bits;
      llr_shift <= cfg_llr_shift;
      llr_clip  <= cfg_llr_clip;
    end
  end

  // used bits of a layer, 2 to 8 from the bottom
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      layer_used[b] = (b / 2) <= int'(qam_bits);
    end
  end

  // ------------------------------------------------------------------------
  // Tone valid pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_accepted <= 1'b0;
      list_read     <= 1'b0;
      list_loaded   <= 1'b0;
    end else begin
      tone_accepted <= tone_valid;
      list_read     <= tone_accepted & redetect;
      list_loaded   <= list_read;
    end
  end

  // ------------------------------------------------------------------------
  // List memory access
  // ------------------------------------------------------------------------

  // The address moves one cycle after the tone is accepted, so the counter
  // itself addresses the memories in the access cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_start) begin
      memory_address <= '0;
    end else if (tone_accepted) begin
      memory_address <= memory_address + 1'b1;
    end
  end

  assign memory_enable = tone_accepted & ~test_mode;
  assign memory_write  = ~redetect;

  // ------------------------------------------------------------------------
  // Register loads
  // ------------------------------------------------------------------------

  assign candidate_load = (tone_valid & ~redetect) | list_read;
  assign apriori_load   = tone_valid & redetect;

  // ------------------------------------------------------------------------
  // Pair sequence
  // ------------------------------------------------------------------------

  assign stream_start = (tone_accepted & ~redetect) | list_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_shift <= '0;
    end else begin
      pair_shift <= {pair_shift[PAIRS-2:1], stream_start};
    end
  end

  assign pair_select = {pair_shift, stream_start};

endmodule
