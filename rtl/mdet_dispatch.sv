// ============================================================================
// mdet_dispatch.sv
// Stream input register, ready and lane dealing
// ============================================================================

module mdet_dispatch
  import mdet_pkg::*;
#(
  parameter int WIDTH    = TONE_BITS,
  parameter bit REDETECT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pass control from the outer column
  input  logic             pass_start,
  input  logic             pass_abort,
  input  logic             pass_redetect,
  input  logic [11:0]      pass_count,

  // stream port
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data,

  // input register
  output logic [LANES-1:0] strobe,
  output logic [WIDTH-1:0] beat_data,

  // events toward the centre
  output logic             beat,
  output logic             stall,
  output logic             closed
);

  logic             open_pass;
  logic             accept;
  logic             last_tone;
  logic             open_next;
  logic             open_q;
  logic             pace_next;
  logic [LANES-1:0] turn;
  logic [LANES-1:0] turn_rotated;
  logic [LANES-1:0] turn_next;
  logic [11:0]      tones_left;

  // pass state
  assign open_pass = pass_start & (pass_redetect == REDETECT);
  assign accept    = valid & ready;
  assign last_tone = (tones_left == 12'd1);
  assign open_next = open_pass | (open_q & !pass_abort & !(accept & last_tone));

  // tone t goes to lane t mod 8
  assign turn_rotated = {turn[LANES-2:0], turn[LANES-1]};
  assign turn_next    = open_pass ? LANES'(1) : accept ? turn_rotated : turn;

  // Both are loaded by the start pulse before any beat can be accepted.
  always_ff @(posedge clk) begin
    turn <= turn_next;
    if (open_pass) begin
      tones_left <= pass_count;
    end else if (accept) begin
      tones_left <= tones_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      ready  <= 1'b0;
      strobe <= '0;
      stall  <= 1'b0;
      closed <= 1'b0;
    end else begin
      open_q <= open_next;
      ready  <= open_next & pace_next;
      strobe <= accept ? turn : '0;
      stall  <= open_q & valid & !ready;
      closed <= open_q & !open_next;
    end
  end

  assign beat = |strobe;

  mdet_gated_reg #(
    .WIDTH (WIDTH)
  ) u_data (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .d       (data),
    .q       (beat_data)
  );

  // lane pacing
  if (PAIRS > LANES) begin : gen_pacing
    localparam logic [3:0] PACE_WAIT = 4'(PAIRS - 1);

    logic [LANES-1:0][3:0] wait_count;
    logic [LANES-1:0]      lane_free;

    // A lane is free for the next cycle once its count is at most one.
    for (genvar j = 0; j < LANES; j++) begin : gen_lane
      assign lane_free[j] = (wait_count[j] <= 4'd1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wait_count[j] <= '0;
        end else if (accept & turn[j]) begin
          wait_count[j] <= PACE_WAIT;
        end else if (wait_count[j] != '0) begin
          wait_count[j] <= wait_count[j] - 4'd1;
        end
      end
    end

    assign pace_next = |(turn_next & lane_free);
  end else begin : gen_no_pacing
    // With no more pairs than lanes, a lane has always had its time by its
    // next turn and ready is never held low.
    assign pace_next = 1'b1;
  end

endmodule
