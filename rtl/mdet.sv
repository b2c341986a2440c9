// ============================================================================
// mdet.sv
// Detector top: spine, dispatcher, eight lanes, AHB-Lite slave
// ============================================================================

module mdet
  import mdet_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // list stream
  input  logic                   list_valid,
  output logic                   list_ready,
  input  logic [TONE_BITS-1:0]   list_data,

  // a-priori stream
  input  logic                   apri_valid,
  output logic                   apri_ready,
  input  logic [BEAT_BITS-1:0]   apri_data,

  // LLR stream
  output logic                   llr_valid,
  output logic [BEAT_BITS-1:0]   llr_data,

  // AHB-Lite slave
  input  logic                   ahb_sel,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [2:0]             ahb_burst,
  input  logic [3:0]             ahb_prot,
  input  logic                   ahb_ready,
  input  logic [31:0]            ahb_wdata,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_readyout,
  output logic                   ahb_resp,
  output logic                   irq,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = LANES / 2;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic det_rst_n;
  logic fabric_rst_n;
  logic slave_readyout;
  logic list_ready_q;
  logic apri_ready_q;
  logic llr_valid_q;
  logic [BEAT_BITS-1:0] llr_data_q;

  mdet_reset_sync u_reset_sync_clk (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (det_rst_n)
  );

  // The stream outputs at the two edges are gated by synchronizers of their
  // own, because a gate fed from the centre misses the port budgets.
  // The logic behind those ports takes its reset from the column registers,
  // one clk edge a column after det_rst_n: after a pulse with no clk edge
  // inside it, columns 0 and 3 are first reset at the third edge. The gates
  // count four edges, so that they reopen one edge after that.
  localparam int EDGE_SYNC_STAGES = 4;

  logic west_rst_n;
  logic east_rst_n;

  mdet_reset_sync #(
    .STAGES      (EDGE_SYNC_STAGES)
  ) u_reset_sync_west (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (west_rst_n)
  );

  mdet_reset_sync #(
    .STAGES      (EDGE_SYNC_STAGES)
  ) u_reset_sync_east (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (east_rst_n)
  );

  mdet_reset_sync u_reset_sync_hclk (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (fabric_rst_n)
  );

  // ------------------------------------------------------------------------
  // AHB-Lite slave and crossings
  // ------------------------------------------------------------------------

  logic        start_req;
  logic        shadow_redetect;
  logic [1:0]  shadow_qam_bits;
  logic [2:0]  shadow_llr_shift;
  logic [6:0]  shadow_llr_clip;
  logic [11:0] shadow_count;
  logic        start_ack;
  logic [1:0]  start_result;
  logic        abort_req;
  logic        abort_ack;
  logic        snap_req;
  logic [2:0]  snap_select;
  logic        snap_ack;
  logic [31:0] snapshot;
  logic        busy;
  logic        list_stored;
  logic [1:0]  outcome;
  logic        det_reset;

  mdet_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hrst_n           (fabric_rst_n),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_burst        (ahb_burst),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (slave_readyout),
    .ahb_resp         (ahb_resp),
    .irq              (irq),
    .start_req        (start_req),
    .shadow_redetect  (shadow_redetect),
    .shadow_qam_bits  (shadow_qam_bits),
    .shadow_llr_shift (shadow_llr_shift),
    .shadow_llr_clip  (shadow_llr_clip),
    .shadow_count     (shadow_count),
    .start_ack        (start_ack),
    .start_result     (start_result),
    .abort_req        (abort_req),
    .abort_ack        (abort_ack),
    .snap_req         (snap_req),
    .snap_select      (snap_select),
    .snap_ack         (snap_ack),
    .snapshot         (snapshot),
    .busy             (busy),
    .list_stored      (list_stored),
    .outcome          (outcome),
    .det_reset        (det_reset)
  );

  // ------------------------------------------------------------------------
  // Pass control and counters at the centre
  // ------------------------------------------------------------------------

  logic        pass_start;
  logic        pass_abort;
  logic        pass_redetect;
  logic [1:0]  pass_qam_bits;
  logic [2:0]  pass_llr_shift;
  logic [6:0]  pass_llr_clip;
  logic [11:0] pass_count;
  logic        pass_complete;

  // column registers, index 0 to 3 from west to east
  logic [COLUMNS-1:0]       column_rst_n;
  logic [COLUMNS-1:0]       column_start;
  logic [COLUMNS-1:0]       column_abort;
  logic [COLUMNS-1:0]       column_redetect;
  logic [COLUMNS-1:0][1:0]  column_qam_bits;
  logic [COLUMNS-1:0][2:0]  column_llr_shift;
  logic [COLUMNS-1:0][6:0]  column_llr_clip;
  logic [COLUMNS-1:0][11:0] column_count;
  logic [COLUMNS-1:0][3:0]  column_event_in;
  logic [COLUMNS-1:0][3:0]  column_event;

  // events: bit 0 beat, 1 stall, 2 closed, 3 LLR beat (east side only)
  logic [2:0] west_event;
  logic [3:0] east_event;

  assign west_event = column_event[1][2:0];
  assign east_event = column_event[2];

  mdet_pass_ctrl u_pass_ctrl (
    .clk              (clk),
    .rst_n            (det_rst_n),
    .start_req        (start_req),
    .shadow_redetect  (shadow_redetect),
    .shadow_qam_bits  (shadow_qam_bits),
    .shadow_llr_shift (shadow_llr_shift),
    .shadow_llr_clip  (shadow_llr_clip),
    .shadow_count     (shadow_count),
    .start_ack        (start_ack),
    .start_result     (start_result),
    .abort_req        (abort_req),
    .abort_ack        (abort_ack),
    .pass_start       (pass_start),
    .pass_abort       (pass_abort),
    .pass_redetect    (pass_redetect),
    .pass_qam_bits    (pass_qam_bits),
    .pass_llr_shift   (pass_llr_shift),
    .pass_llr_clip    (pass_llr_clip),
    .pass_count       (pass_count),
    .closed_west      (west_event[2]),
    .closed_east      (east_event[2]),
    .busy             (busy),
    .list_stored      (list_stored),
    .outcome          (outcome),
    .det_reset        (det_reset),
    .pass_complete    (pass_complete)
  );

  mdet_counters u_counters (
    .clk           (clk),
    .rst_n         (det_rst_n),
    .list_beat     (west_event[0]),
    .apri_beat     (east_event[0]),
    .llr_beat      (east_event[3]),
    .stall_west    (west_event[1]),
    .stall_east    (east_event[1]),
    .pass_complete (pass_complete),
    .det_reset     (det_reset),
    .snap_req      (snap_req),
    .snap_select   (snap_select),
    .snap_ack      (snap_ack),
    .snapshot      (snapshot)
  );

  // ------------------------------------------------------------------------
  // Edges
  // ------------------------------------------------------------------------

  logic [LANES-1:0]     list_strobe;
  logic [TONE_BITS-1:0] list_beat_data;
  logic                 list_beat;
  logic                 list_stall;
  logic                 list_closed;
  logic [LANES-1:0]     apri_strobe;
  logic [BEAT_BITS-1:0] apri_beat_data;
  logic                 apri_beat;
  logic                 apri_stall;
  logic                 apri_closed;

  mdet_dispatch #(
    .WIDTH    (TONE_BITS),
    .REDETECT (1'b0)
  ) u_list_dispatch (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .scan_en       (scan_en),
    .pass_start    (column_start[0]),
    .pass_abort    (column_abort[0]),
    .pass_redetect (column_redetect[0]),
    .pass_count    (column_count[0]),
    .valid         (list_valid),
    .ready         (list_ready_q),
    .data          (list_data),
    .strobe        (list_strobe),
    .beat_data     (list_beat_data),
    .beat          (list_beat),
    .stall         (list_stall),
    .closed        (list_closed)
  );

  mdet_dispatch #(
    .WIDTH    (BEAT_BITS),
    .REDETECT (1'b1)
  ) u_apri_dispatch (
    .clk           (clk),
    .rst_n         (column_rst_n[COLUMNS-1]),
    .scan_en       (scan_en),
    .pass_start    (column_start[COLUMNS-1]),
    .pass_abort    (column_abort[COLUMNS-1]),
    .pass_redetect (column_redetect[COLUMNS-1]),
    .pass_count    (column_count[COLUMNS-1]),
    .valid         (apri_valid),
    .ready         (apri_ready_q),
    .data          (apri_data),
    .strobe        (apri_strobe),
    .beat_data     (apri_beat_data),
    .beat          (apri_beat),
    .stall         (apri_stall),
    .closed        (apri_closed)
  );

  // ------------------------------------------------------------------------
  // Lane columns
  // ------------------------------------------------------------------------

  logic [COLUMNS-1:0][LANES-1:0]     tone_strobe;
  logic [COLUMNS-1:0][TONE_BITS-1:0] tone_data;
  logic [COLUMNS-1:0][LANES-1:0]     transport_strobe;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] transport_data;
  logic [COLUMNS-1:0]                merge_valid;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] merge_data;
  logic [LANES-1:0]                  lane_llr_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]   lane_llr_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic                 rst_in_n;
    logic                 start_in;
    logic                 abort_in;
    logic                 redetect_in;
    logic [1:0]           qam_bits_in;
    logic [2:0]           llr_shift_in;
    logic [6:0]           llr_clip_in;
    logic [11:0]          count_in;
    logic [LANES-1:0]     west_strobe;
    logic [TONE_BITS-1:0] west_data;
    logic [LANES-1:0]     entry_strobe;
    logic [BEAT_BITS-1:0] entry_data;
    logic [LANES-1:0]     east_strobe;
    logic [BEAT_BITS-1:0] east_data;
    logic                 merge_west_valid;
    logic [BEAT_BITS-1:0] merge_west_data;

    // Columns 1 and 2 take control from the centre and columns 0 and 3 from
    // them, so that it is registered in every column it crosses.
    if (c == 1 || c == 2) begin : gen_inner
      assign rst_in_n     = det_rst_n;
      assign start_in     = pass_start;
      assign abort_in     = pass_abort;
      assign redetect_in  = pass_redetect;
      assign qam_bits_in  = pass_qam_bits;
      assign llr_shift_in = pass_llr_shift;
      assign llr_clip_in  = pass_llr_clip;
      assign count_in     = pass_count;
    end else begin : gen_outer
      localparam int INNER = (c == 0) ? 1 : COLUMNS - 2;

      assign rst_in_n     = column_rst_n[INNER];
      assign start_in     = column_start[INNER];
      assign abort_in     = column_abort[INNER];
      assign redetect_in  = column_redetect[INNER];
      assign qam_bits_in  = column_qam_bits[INNER];
      assign llr_shift_in = column_llr_shift[INNER];
      assign llr_clip_in  = column_llr_clip[INNER];
      assign count_in     = column_count[INNER];
    end

    // events travel the other way
    if (c == 0) begin : gen_west_edge
      assign column_event_in[c] = {1'b0, list_closed, list_stall, list_beat};
    end else if (c == COLUMNS - 1) begin : gen_east_edge
      assign column_event_in[c] = {llr_valid_q, apri_closed, apri_stall, apri_beat};
    end else if (c == 1) begin : gen_west_inner
      assign column_event_in[c] = column_event[0];
    end else begin : gen_east_inner
      assign column_event_in[c] = column_event[COLUMNS-1];
    end

    mdet_column_ctrl u_column_ctrl (
      .clk           (clk),
      .rst_in_n      (rst_in_n),
      .rst_n         (column_rst_n[c]),
      .start_in      (start_in),
      .abort_in      (abort_in),
      .redetect_in   (redetect_in),
      .qam_bits_in   (qam_bits_in),
      .llr_shift_in  (llr_shift_in),
      .llr_clip_in   (llr_clip_in),
      .count_in      (count_in),
      .start_out     (column_start[c]),
      .abort_out     (column_abort[c]),
      .redetect_out  (column_redetect[c]),
      .qam_bits_out  (column_qam_bits[c]),
      .llr_shift_out (column_llr_shift[c]),
      .llr_clip_out  (column_llr_clip[c]),
      .count_out     (column_count[c]),
      .event_in      (column_event_in[c]),
      .event_out     (column_event[c])
    );

    // a-priori transport, westward and untapped
    if (c == COLUMNS - 1) begin : gen_transport_east
      assign east_strobe = apri_strobe;
      assign east_data   = apri_beat_data;
    end else begin : gen_transport_inner
      assign east_strobe = transport_strobe[c+1];
      assign east_data   = transport_data[c+1];
    end

    mdet_apri_stage u_apri_stage (
      .clk         (clk),
      .rst_n       (column_rst_n[c]),
      .scan_en     (scan_en),
      .east_strobe (east_strobe),
      .east_data   (east_data),
      .strobe      (transport_strobe[c]),
      .data        (transport_data[c])
    );

    // tone bus, eastward, joined by a-priori beats at column 0
    if (c == 0) begin : gen_tone_entry
      assign west_strobe  = list_strobe;
      assign west_data    = list_beat_data;
      assign entry_strobe = transport_strobe[0];
      assign entry_data   = transport_data[0];
    end else begin : gen_tone_inner
      assign west_strobe  = tone_strobe[c-1];
      assign west_data    = tone_data[c-1];
      assign entry_strobe = '0;
      assign entry_data   = '0;
    end

    mdet_tone_stage #(
      .COLUMN (c)
    ) u_tone_stage (
      .clk         (clk),
      .rst_n       (column_rst_n[c]),
      .scan_en     (scan_en),
      .west_strobe (west_strobe),
      .west_data   (west_data),
      .apri_strobe (entry_strobe),
      .apri_data   (entry_data),
      .strobe      (tone_strobe[c]),
      .data        (tone_data[c])
    );

    // LLR merge, eastward
    if (c == 0) begin : gen_merge_first
      assign merge_west_valid = 1'b0;
      assign merge_west_data  = '0;
    end else begin : gen_merge_inner
      assign merge_west_valid = merge_valid[c-1];
      assign merge_west_data  = merge_data[c-1];
    end

    mdet_merge_stage u_merge_stage (
      .clk         (clk),
      .rst_n       (column_rst_n[c]),
      .scan_en     (scan_en),
      .west_valid  (merge_west_valid),
      .west_data   (merge_west_data),
      .north_valid (lane_llr_valid[2*c]),
      .north_data  (lane_llr_data[2*c]),
      .south_valid (lane_llr_valid[2*c+1]),
      .south_data  (lane_llr_data[2*c+1]),
      .valid       (merge_valid[c]),
      .data        (merge_data[c])
    );
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  // Lane 2c is north and lane 2c+1 south of the spine in column c.
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    localparam int COLUMN = j / 2;

    mdet_lane u_lane (
      .clk           (clk),
      .rst_n         (column_rst_n[COLUMN]),
      .cfg_start     (column_start[COLUMN]),
      .cfg_redetect  (column_redetect[COLUMN]),
      .cfg_qam_bits  (column_qam_bits[COLUMN]),
      .cfg_llr_shift (column_llr_shift[COLUMN]),
      .cfg_llr_clip  (column_llr_clip[COLUMN]),
      .tone_valid    (tone_strobe[COLUMN][j]),
      .tone_data     (tone_data[COLUMN]),
      .llr_valid     (lane_llr_valid[j]),
      .llr_data      (lane_llr_data[j]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[LANE_CHAINS*j +: LANE_CHAINS]),
      .scan_out      (scan_out[LANE_CHAINS*j +: LANE_CHAINS])
    );
  end

  // ------------------------------------------------------------------------
  // LLR output
  // ------------------------------------------------------------------------

  mdet_llr_out u_llr_out (
    .clk         (clk),
    .rst_n       (column_rst_n[COLUMNS-1]),
    .scan_en     (scan_en),
    .merge_valid (merge_valid[COLUMNS-1]),
    .merge_data  (merge_data[COLUMNS-1]),
    .llr_valid   (llr_valid_q),
    .llr_data    (llr_data_q)
  );

  // ------------------------------------------------------------------------
  // Outputs held during reset
  // ------------------------------------------------------------------------

  // The synchronized resets fall as soon as a reset pin is asserted, so these
  // gates stop every port from taking a transfer while the logic behind it is
  // still waiting for its registered reset.
  assign list_ready   = list_ready_q & west_rst_n;
  assign apri_ready   = apri_ready_q & east_rst_n;
  assign llr_valid    = llr_valid_q & east_rst_n;
  assign llr_data     = llr_data_q & {BEAT_BITS{east_rst_n}};
  assign ahb_readyout = slave_readyout & fabric_rst_n;

  // ------------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------------

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
