// ============================================================================
// mdet_counters.sv
// Event counters and snapshot for the fabric side
// ============================================================================

module mdet_counters
  import mdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // events, registered on their way from the edges
  input  logic        list_beat,
  input  logic        apri_beat,
  input  logic        llr_beat,
  input  logic        stall_west,
  input  logic        stall_east,
  input  logic        pass_complete,
  input  logic        det_reset,

  // snapshot request from the fabric side
  input  logic        snap_req,
  input  logic [2:0]  snap_select,
  output logic        snap_ack,
  output logic [31:0] snapshot
);

  localparam logic [2:0] SELECT_LIST_BEATS = 3'd0;
  localparam logic [2:0] SELECT_APRI_BEATS = 3'd1;
  localparam logic [2:0] SELECT_LLR_BEATS  = 3'd2;
  localparam logic [2:0] SELECT_PASSES     = 3'd3;

  logic        snap_req_sync;
  logic        snap_take;
  logic        snap_load;
  logic [2:0]  select;
  logic [31:0] list_beats;
  logic [31:0] apri_beats;
  logic [31:0] llr_beats;
  logic [31:0] passes;
  logic [31:0] stalls;
  logic [31:0] selected;

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_beats <= '0;
      apri_beats <= '0;
      llr_beats  <= '0;
      passes     <= '0;
    end else begin
      if (list_beat) begin
        list_beats <= list_beats + 32'd1;
      end
      if (apri_beat) begin
        apri_beats <= apri_beats + 32'd1;
      end
      if (llr_beat) begin
        llr_beats <= llr_beats + 32'd1;
      end
      if (pass_complete) begin
        passes <= passes + 32'd1;
      end
    end
  end

  // With no more pairs than lanes the dispatchers never hold ready low in a
  // pass, and the count stays zero.
  if (PAIRS > LANES) begin : gen_stalls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stalls <= '0;
      end else if (stall_west | stall_east) begin
        stalls <= stalls + 32'd1;
      end
    end
  end else begin : gen_no_stalls
    logic unused_stall;

    assign stalls       = '0;
    assign unused_stall = &{1'b0, stall_west, stall_east};
  end

  // ------------------------------------------------------------------------
  // Snapshot handshake
  // ------------------------------------------------------------------------

  mdet_sync u_sync_snap (
    .clk      (clk),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  // The select is taken in the first cycle and the count in the second,
  // which lets the select cross into a plain enabled register.
  assign snap_take = snap_req_sync & !snap_ack & !snap_load & !det_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_load <= 1'b0;
      snap_ack  <= 1'b0;
    end else begin
      snap_load <= snap_take;
      if (snap_load) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_sync) begin
        snap_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      select <= snap_select;
    end
  end

  always_comb begin
    case (select)
      SELECT_LIST_BEATS: selected = list_beats;
      SELECT_APRI_BEATS: selected = apri_beats;
      SELECT_LLR_BEATS:  selected = llr_beats;
      SELECT_PASSES:     selected = passes;
      default:           selected = stalls;
    endcase
  end

  // held for the fabric side until the next request
  always_ff @(posedge clk) begin
    if (snap_load) begin
      snapshot <= selected;
    end
  end

endmodule
