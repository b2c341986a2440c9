// ============================================================================
// mdet_lane_adder.sv
// Carry-select adder in five-bit segments
// ============================================================================

module mdet_lane_adder #(
  parameter int   WIDTH    = 20,
  parameter logic CARRY_IN = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,

  output logic [WIDTH-1:0] sum
);

  // Five-bit segments keep the carry path short even where synthesis builds
  // each segment as a ripple adder. Full-adder extraction in synthesis joins
  // the segments back into one ripple chain, so it must stay off here.
  localparam int SEGMENT  = 5;
  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

  logic [SEGMENTS-1:0] carry;

  assign carry[0] = CARRY_IN;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int LOW  = s * SEGMENT;
    localparam int SIZE = (WIDTH - LOW < SEGMENT) ? WIDTH - LOW : SEGMENT;
    localparam int TOP  = (s < SEGMENTS - 1) ? SIZE + 1 : SIZE;

    logic [TOP-1:0] sum_zero;
    logic [TOP-1:0] sum_one;

    assign sum_zero = TOP'(a[LOW +: SIZE]) + TOP'(b[LOW +: SIZE]);
    assign sum_one  = TOP'(a[LOW +: SIZE]) + TOP'(b[LOW +: SIZE]) + TOP'(1);

    assign sum[LOW +: SIZE] = carry[s] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];

    if (s < SEGMENTS - 1) begin : g_carry
      assign carry[s+1] = carry[s] ? sum_one[SIZE] : sum_zero[SIZE];
    end
  end

endmodule
