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
  logic             accept_q;
  logic             open_q;
  logic             open_now;
  logic             open_before;
  logic             last_now;
  logic             open_no_beat;
  logic             open_beat;
  logic             pace_no_beat;
  logic             pace_beat;
  logic             ready_no_beat;
  logic             ready_beat;
  logic [LANES-1:0] turn;
  logic [LANES-1:0] turn_now;
  logic [LANES-1:0] turn_no_beat;
  logic [LANES-1:0] turn_beat;
  logic [11:0]      tones_left;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  assign open_pass = pass_start & (pass_redetect == REDETECT);
  assign accept    = valid & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      ready    <= 1'b0;
      stall    <= 1'b0;
    end else begin
      accept_q <= accept;
      ready    <= accept ? ready_beat : ready_no_beat;
      stall    <= open_now & valid & !ready;
    end
  end

  mdet_gated_reg #(
    .WIDTH (WIDTH)
  ) u_data (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .d       (data),
    .q       (beat_data)
  );

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  // The tone counter, turn, open state and pacing take a beat one cycle late,
  // from accept_q, so that valid drives only registers that can stand at its
  // port. Ready and the outputs are formed as if the beat had counted at once.

  // state with the pending beat counted
  assign open_now = open_q & !(accept_q & (tones_left == 12'd1));
  assign last_now = accept_q ? (tones_left == 12'd2) : (tones_left == 12'd1);
  assign turn_now = accept_q ? {turn[LANES-2:0], turn[LANES-1]} : turn;

  // next state without and with a beat accepted in this cycle
  assign open_no_beat = open_pass | (open_now & !pass_abort);
  assign open_beat    = open_pass | (open_now & !pass_abort & !last_now);
  assign turn_no_beat = open_pass ? LANES'(1) : turn_now;
  assign turn_beat    = open_pass ? LANES'(1) : {turn_now[LANES-2:0], turn_now[LANES-1]};

  assign ready_no_beat = open_no_beat & pace_no_beat;
  assign ready_beat    = open_beat & pace_beat;

  // Both are loaded by the start pulse before any beat can be accepted. A
  // START reaches a dispatcher only while it is closed, so the pulse never
  // meets an accepted beat.
  always_ff @(posedge clk) begin
    turn <= turn_no_beat;
    if (open_pass) begin
      tones_left <= pass_count;
    end else if (accept_q) begin
      tones_left <= tones_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      open_before <= 1'b0;
    end else begin
      open_q      <= open_no_beat;
      open_before <= open_now;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the columns and the centre
  // --------------------------------------------------------------------------

  assign strobe = accept_q ? turn : '0;
  assign beat   = |strobe;
  assign closed = open_before & !open_now;

  // --------------------------------------------------------------------------
  // Lane pacing
  // --------------------------------------------------------------------------

  if (PAIRS > LANES) begin : gen_pacing
    // Loaded one cycle after the beat, from accept_q, so one short.
    localparam logic [3:0] PACE_WAIT = 4'(PAIRS - 2);

    logic [LANES-1:0][3:0] wait_count;
    logic [LANES-1:0]      lane_free;

    // A lane is free for the next cycle once its count is at most one. The
    // lane of the pending beat is not, since its count is still to load.
    for (genvar j = 0; j < LANES; j++) begin : gen_lane
      assign lane_free[j] = !(accept_q & turn[j]) & (wait_count[j] <= 4'd1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wait_count[j] <= '0;
        end else if (accept_q & turn[j]) begin
          wait_count[j] <= PACE_WAIT;
        end else if (wait_count[j] != '0) begin
          wait_count[j] <= wait_count[j] - 4'd1;
        end
      end
    end

    assign pace_no_beat = |(turn_no_beat & lane_free);
    assign pace_beat    = |(turn_beat & lane_free);
  end else begin : gen_no_pacing
    // With no more pairs than lanes, a lane has always had its time by its
    // next turn and ready is never held low.
    assign pace_no_beat = 1'b1;
    assign pace_beat    = 1'b1;
  end

endmodule
