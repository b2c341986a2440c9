// ============================================================================
// mdet_gated_reg.sv
// Data register behind integrated clock gates
// ============================================================================

module mdet_gated_reg #(
  parameter int WIDTH = 128,
  parameter int SLICE = 128
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  // A gate for each slice keeps the gated subtrees small and leaves the
  // enable most of the cycle.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW  = s * SLICE;
    localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

    logic            gated_clk;
    logic [HIGH:LOW] slice_q;

    mdet_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_q <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = slice_q;
  end

endmodule
