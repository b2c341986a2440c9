// ============================================================================
// mdet_pass_ctrl.sv
// Pass control and status in the detector domain
// ============================================================================

module mdet_pass_ctrl
  import mdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // START request from the fabric side, with its shadow configuration
  input  logic        start_req,
  input  logic        shadow_redetect,
  input  logic [1:0]  shadow_qam_bits,
  input  logic [2:0]  shadow_llr_shift,
  input  logic [6:0]  shadow_llr_clip,
  input  logic [11:0] shadow_count,
  output logic        start_ack,
  output logic [1:0]  start_result,

  // ABORT request
  input  logic        abort_req,
  output logic        abort_ack,

  // pass control toward the columns
  output logic        pass_start,
  output logic        pass_abort,
  output logic        pass_redetect,
  output logic [1:0]  pass_qam_bits,
  output logic [2:0]  pass_llr_shift,
  output logic [6:0]  pass_llr_clip,
  output logic [11:0] pass_count,

  // dispatcher closed, from either edge
  input  logic        closed_west,
  input  logic        closed_east,

  // status levels
  output logic        busy,
  output logic        list_stored,
  output logic [1:0]  outcome,
  output logic        det_reset,
  output logic        pass_complete
);

  // ------------------------------------------------------------------------
  // Codes and timing
  // ------------------------------------------------------------------------

  localparam logic [1:0] RESULT_STARTED   = 2'd0;
  localparam logic [1:0] RESULT_BUSY      = 2'd1;
  localparam logic [1:0] RESULT_NO_LIST   = 2'd2;
  localparam logic [1:0] RESULT_BAD_COUNT = 2'd3;

  localparam logic [1:0] OUTCOME_COMPLETE = 2'd0;
  localparam logic [1:0] OUTCOME_ABORTED  = 2'd1;
  localparam logic [1:0] OUTCOME_RESET    = 2'd2;

  // The last LLR beat leaves the port one latency after the dispatcher
  // closes, and the close reaches this block three cycles after it happens.
  localparam int         CLOSE_DELAY      = 3;
  localparam logic [4:0] DRAIN_FIRST      = 5'(PAIRS + 13 - CLOSE_DELAY);
  localparam logic [4:0] DRAIN_REDETECT   = 5'(PAIRS + 19 - CLOSE_DELAY);

  // DET_RESET is held for twice the documented minimum, so that a request
  // answered just before a reset has been withdrawn before decisions resume.
  localparam logic [3:0] RESET_HOLD_LAST  = 4'd15;

  logic        start_req_sync;
  logic        abort_req_sync;
  logic        start_take;
  logic        start_check;
  logic        abort_take;
  logic        abort_check;
  logic        request_redetect;
  logic [1:0]  request_qam_bits;
  logic [2:0]  request_llr_shift;
  logic [6:0]  request_llr_clip;
  logic [11:0] request_count;
  logic [1:0]  result;
  logic        accept;
  logic        abort_now;
  logic        aborted;
  logic        ended_aborted;
  logic        draining;
  logic [4:0]  drain_count;
  logic        pass_end;
  logic [3:0]  reset_hold;
  logic [3:0]  rest_count;

  // ------------------------------------------------------------------------
  // Request synchronizers
  // ------------------------------------------------------------------------

  mdet_sync u_sync_start (
    .clk      (clk),
    .async_in (start_req),
    .sync_out (start_req_sync)
  );

  mdet_sync u_sync_abort (
    .clk      (clk),
    .async_in (abort_req),
    .sync_out (abort_req_sync)
  );

  // ------------------------------------------------------------------------
  // Handshakes
  // ------------------------------------------------------------------------

  // Requests wait while DET_RESET is up, so a pending START or ABORT is
  // decided as if written after the reset. A START also waits out the rest
  // after a pass end, so the fabric side always sees BUSY fall.
  assign start_take = start_req_sync & !start_ack & !start_check & !det_reset & !pass_end & (rest_count == '0);
  assign abort_take = abort_req_sync & !abort_ack & !abort_check & !det_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_check <= 1'b0;
      start_ack   <= 1'b0;
      abort_check <= 1'b0;
      abort_ack   <= 1'b0;
    end else begin
      start_check <= start_take;
      abort_check <= abort_take;

      if (start_check) begin
        start_ack <= 1'b1;
      end else if (!start_req_sync) begin
        start_ack <= 1'b0;
      end

      if (abort_check) begin
        abort_ack <= 1'b1;
      end else if (!abort_req_sync) begin
        abort_ack <= 1'b0;
      end
    end
  end

  // shadow copy, taken once per request
  always_ff @(posedge clk) begin
    if (start_take) begin
      request_redetect  <= shadow_redetect;
      request_qam_bits  <= shadow_qam_bits;
      request_llr_shift <= shadow_llr_shift;
      request_llr_clip  <= shadow_llr_clip;
      request_count     <= shadow_count;
    end
  end

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------

  // A START checked in the same cycle as an ABORT meets the running pass and
  // is refused, as if the ABORT had been taken first.
  always_comb begin
    if (busy) begin
      result = RESULT_BUSY;
    end else if (request_redetect & !list_stored) begin
      result = RESULT_NO_LIST;
    end else if (!request_redetect & ((request_count == '0) | (request_count > 12'(MAX_TONES)))) begin
      result = RESULT_BAD_COUNT;
    end else begin
      result = RESULT_STARTED;
    end
  end

  assign accept    = start_check & (result == RESULT_STARTED);
  assign abort_now = abort_check & busy & !aborted;

  // held for the fabric side until the next request
  always_ff @(posedge clk) begin
    if (start_check) begin
      start_result <= result;
    end
  end

  // ------------------------------------------------------------------------
  // Pass configuration
  // ------------------------------------------------------------------------

  // A re-detection keeps the tone count and bits per layer of the last
  // first pass.
  always_ff @(posedge clk) begin
    if (accept) begin
      pass_redetect  <= request_redetect;
      pass_llr_shift <= request_llr_shift;
      pass_llr_clip  <= request_llr_clip;
      if (!request_redetect) begin
        pass_qam_bits <= request_qam_bits;
        pass_count    <= request_count;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pass state
  // ------------------------------------------------------------------------

  assign ended_aborted = aborted | abort_now;
  assign pass_end      = draining & (drain_count == '0);
  assign pass_complete = pass_end & !ended_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      pass_abort  <= 1'b0;
      busy        <= 1'b0;
      aborted     <= 1'b0;
      draining    <= 1'b0;
      list_stored <= 1'b0;
      outcome     <= OUTCOME_RESET;
    end else begin
      pass_start <= accept;
      pass_abort <= abort_now;

      if (accept) begin
        busy    <= 1'b1;
        aborted <= 1'b0;
      end else if (pass_end) begin
        busy    <= 1'b0;
        aborted <= 1'b0;
      end else if (abort_now) begin
        aborted <= 1'b1;
      end

      if (pass_end) begin
        draining <= 1'b0;
      end else if (busy & (closed_west | closed_east)) begin
        draining <= 1'b1;
      end

      if (accept & !request_redetect) begin
        list_stored <= 1'b0;
      end else if (pass_complete & !pass_redetect) begin
        list_stored <= 1'b1;
      end

      if (pass_end) begin
        outcome <= ended_aborted ? OUTCOME_ABORTED : OUTCOME_COMPLETE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy & !draining & (closed_west | closed_east)) begin
      drain_count <= pass_redetect ? DRAIN_REDETECT : DRAIN_FIRST;
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // BUSY stays low for 16 cycles after a pass end, longer than the fabric
  // side's synchronizer and its two-sample filter need at 400 MHz.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_count <= '0;
    end else if (pass_end) begin
      rest_count <= '1;
    end else if (rest_count != '0) begin
      rest_count <= rest_count - 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Detector in reset
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_reset  <= 1'b1;
      reset_hold <= '0;
    end else if (det_reset) begin
      reset_hold <= reset_hold + 4'd1;
      if (reset_hold == RESET_HOLD_LAST) begin
        det_reset <= 1'b0;
      end
    end
  end

endmodule
