// ============================================================================
// mdet_lane_llr.sv
// Extrinsic LLR from the tracker minima
// ============================================================================

module mdet_lane_llr
  import mdet_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        metric_last,
  input  logic [LABEL_BITS-1:0][1:0][METRIC_BITS-1:0] minimum,
  input  logic [LABEL_BITS-1:0][1:0]                  seen,
  input  logic [2:0]                                  llr_shift,
  input  logic [6:0]                                  llr_clip,
  input  logic [7:0]                                  layer_used,
  input  logic [LABEL_BITS-1:0][LLR_BITS-1:0]         llr_apriori,

  output logic [LABEL_BITS-1:0][LLR_BITS-1:0]         result,
  output logic                                        result_valid
);

  localparam int WIDE_BITS  = METRIC_BITS + 1;
  localparam int CLAMP_BITS = LLR_BITS + 1;
  localparam int SUM_BITS   = LLR_BITS + 2;

  logic                                  copy_last;
  logic                                  tracker_done;
  logic                                  stage_valid;
  logic                                  difference_clk;
  logic                                  subtract_clk;
  logic [LABEL_BITS-1:0][CLAMP_BITS-1:0] clamped_next;
  logic [LABEL_BITS-1:0][CLAMP_BITS-1:0] clamped;
  logic [LABEL_BITS-1:0][1:0]            stage_seen;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0]   result_next;

  // ------------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_last    <= 1'b0;
      tracker_done <= 1'b0;
      stage_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      copy_last    <= metric_last;
      tracker_done <= copy_last;
      stage_valid  <= tracker_done;
      result_valid <= stage_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Difference, shift and clamp
  // ------------------------------------------------------------------------

  // The shifted difference is clamped to 9 bits here. A value beyond that
  // range saturates the same way after the a-priori subtraction, because an
  // a-priori value never exceeds 128 in magnitude. The range check looks at
  // the unshifted difference, so it runs beside the shift.
  for (genvar k = 0; k < LABEL_BITS; k++) begin : g_difference
    logic [WIDE_BITS-1:0]  difference;
    logic [7:0]            uniform;
    logic                  in_range;
    logic [CLAMP_BITS-1:0] window;

    mdet_lane_adder #(
      .WIDTH    (WIDE_BITS),
      .CARRY_IN (1'b1)
    ) u_subtract (
      .a   ({1'b0, minimum[k][1]}),
      .b   (~{1'b0, minimum[k][0]}),
      .sum (difference)
    );

    for (genvar j = 0; j < 8; j++) begin : g_uniform
      assign uniform[j] = (&difference[WIDE_BITS-1:CLAMP_BITS-1+j]) | ~(|difference[WIDE_BITS-1:CLAMP_BITS-1+j]);
    end

    assign in_range = uniform[llr_shift];
    assign window   = CLAMP_BITS'(difference >> llr_shift);

    assign clamped_next[k] = in_range ? window : {difference[WIDE_BITS-1], {(CLAMP_BITS-1){~difference[WIDE_BITS-1]}}};
  end

  mdet_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (tracker_done),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    clamped    <= clamped_next;
    stage_seen <= seen;
  end

  // ------------------------------------------------------------------------
  // Clip, a-priori subtraction and saturation
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < LABEL_BITS; k++) begin : g_subtract
    logic [SUM_BITS-1:0] sum;
    logic                in_range;
    logic [LLR_BITS-1:0] extrinsic;

    assign sum      = {clamped[k][CLAMP_BITS-1], clamped[k]} - {{2{llr_apriori[k][LLR_BITS-1]}}, llr_apriori[k]};
    assign in_range = (&sum[SUM_BITS-1:LLR_BITS-1]) | ~(|sum[SUM_BITS-1:LLR_BITS-1]);

    assign extrinsic = in_range ? sum[LLR_BITS-1:0] : {sum[SUM_BITS-1], {(LLR_BITS-1){~sum[SUM_BITS-1]}}};

    // A missing hypothesis gives the clip alone, signed towards the one that
    // was seen. The clip is a fixed substitute and holds no a-priori part.
    assign result_next[k] = !layer_used[k % 8]                      ? '0 :
                            (stage_seen[k][0] && stage_seen[k][1]) ? extrinsic :
                            stage_seen[k][0]                        ? {1'b0, llr_clip} :
                                                                      -{1'b0, llr_clip};
  end

  mdet_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    result <= result_next;
  end

endmodule
