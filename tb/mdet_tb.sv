// ============================================================================
// mdet_tb.sv
// Self-checking testbench of the detector top
// ============================================================================

`timescale 1ns/1ps

module mdet_tb;

  import mdet_pkg::*;
  import mdet_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // edges from acceptance to the load of the LLR output register, one short
  // of the interface's count to the decoder's sampling edge
  localparam int LATENCY_FIRST    = LIST_LEN/2 + 13;
  localparam int LATENCY_REDETECT = LIST_LEN/2 + 19;
  localparam int MAX_REPORTS      = 40;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CONFIG     = 12'h008;
  localparam logic [11:0] REG_TONES      = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_ERROR      = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_LIST_BEATS = 12'h020;
  localparam logic [11:0] REG_APRI_BEATS = 12'h024;
  localparam logic [11:0] REG_LLR_BEATS  = 12'h028;
  localparam logic [11:0] REG_PASSES     = 12'h02C;
  localparam logic [11:0] REG_STALLS     = 12'h030;

  localparam logic [31:0] ID_VALUE    = {16'h4D44, 8'(LANES), 8'(LIST_LEN)};
  localparam logic [31:0] CONFIG_MASK = 32'h007F_0731;
  localparam logic [31:0] TONES_MASK  = 32'h0000_0FFF;
  localparam logic [31:0] STATUS_MASK = 32'h0000_013F;

  // status fields
  localparam logic [31:0] ST_BUSY          = 32'h001;
  localparam logic [31:0] ST_LIST_STORED   = 32'h002;
  localparam logic [31:0] ST_START_PENDING = 32'h004;
  localparam logic [31:0] ST_ABORT_PENDING = 32'h008;
  localparam logic [31:0] ST_DET_RESET     = 32'h100;

  // outcomes and refusals
  localparam int OUTCOME_COMPLETE = 0;
  localparam int OUTCOME_ABORTED  = 1;
  localparam int OUTCOME_RESET    = 2;
  localparam int REFUSE_BUSY      = 0;
  localparam int REFUSE_NO_LIST   = 1;
  localparam int REFUSE_COUNT     = 2;

  // AHB-Lite transfer types and bench response classes
  localparam logic [1:0] HT_IDLE   = 2'd0;
  localparam logic [1:0] HT_BUSY   = 2'd1;
  localparam logic [1:0] HT_NONSEQ = 2'd2;
  localparam logic [1:0] HT_SEQ    = 2'd3;
  localparam int RESP_NONE          = 0;
  localparam int RESP_OKAY          = 1;
  localparam int RESP_COUNTER       = 2;
  localparam int RESP_COUNTER_WRITE = 3;
  localparam int RESP_ERROR         = 4;
  localparam int RESP_OTHER         = 5;
  localparam int RESP_IDLE          = 6;

  // status tracks, one for each live or sticky bit
  localparam int TR_BUSY          = 0;
  localparam int TR_LIST_STORED   = 1;
  localparam int TR_OUTCOME       = 2;
  localparam int TR_DET_RESET     = 3;
  localparam int TR_START_PENDING = 4;
  localparam int TR_ABORT_PENDING = 5;
  localparam int TR_ERROR         = 6;
  localparam int TR_IRQ_STATUS    = 9;
  localparam int TR_IRQ_ENABLE    = 11;
  localparam int TRACKS           = 13;
  localparam int TRACK_DEPTH      = 48;

  // pass states seen from the ports
  localparam int PS_IDLE    = 0;
  localparam int PS_ARMED   = 1;
  localparam int PS_MAYBE   = 2;
  localparam int PS_RUNNING = 3;
  localparam int PS_DRAIN   = 4;

  // stimulus styles
  localparam int LIST_MIXED   = 0;
  localparam int LIST_STRONG  = 1;
  localparam int APRI_MIXED   = 0;
  localparam int APRI_STRONG  = 1;
  localparam int APRI_ZERO    = 2;
  localparam int APRI_UNIFORM = 3;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime FOREVER     = 1.0e15;

  // START offsets from the last LLR beat of a pass, in steps under a clk cycle
  localparam int      NEAR_END_TRIALS = 40;
  localparam realtime NEAR_END_FIRST  = -11.0;
  localparam realtime NEAR_END_STEP   = 0.72;

  // A second sweep, planned in steps of 0.1 ns, over the offsets at which the
  // request reaches the detector in the cycles around the pass end. It spans
  // more than one hclk period, so the fall of BUSY meets many hclk phases.
  localparam int      FINE_TRIALS     = 30;
  localparam realtime FINE_FIRST      = -2.6;
  localparam realtime FINE_STEP       = 0.1;

  // A third sweep writes the START 10 to 16 clk cycles ahead of the last LLR
  // beat. The START is refused, or else its ready must still rise within 32
  // clk cycles of the write, which a START decided after the pass end and
  // its 16 cycles of rest cannot meet.
  localparam int      EARLY_TRIALS    = 16;
  localparam realtime EARLY_FIRST     = -17.6;
  localparam realtime EARLY_STEP      = 0.4;

  // first-pass STARTs with rst_n swept across their acceptance
  localparam int      ACROSS_TRIALS   = 48;

  // Margins of the clk-to-hclk mirror. A mirrored level lags the detector by
  // up to four hclk cycles, a read adds one, and the detector's own register
  // two clk cycles. A complete pass ends with its last LLR beat and takes the
  // same margin. A pass that met an ABORT keeps a wider one, because how long
  // its drain lasts after the abort is not specified.
  localparam realtime SYNC_MARGIN      = 15.0;
  localparam realtime END_MARGIN       = 40.0;
  localparam realtime DET_RESET_MARGIN = 60.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   clk          = 1'b0;
  logic                   rst_n        = 1'b0;
  logic                   hclk         = 1'b0;
  logic                   hresetn      = 1'b0;
  logic                   list_valid   = 1'b0;
  logic                   list_ready;
  logic [TONE_BITS-1:0]   list_data    = '0;
  logic                   apri_valid   = 1'b0;
  logic                   apri_ready;
  logic [BEAT_BITS-1:0]   apri_data    = '0;
  logic                   llr_valid;
  logic [BEAT_BITS-1:0]   llr_data;
  logic                   ahb_sel      = 1'b0;
  logic [11:0]            ahb_addr     = '0;
  logic [1:0]             ahb_trans    = HT_IDLE;
  logic                   ahb_write    = 1'b0;
  logic [2:0]             ahb_size     = 3'd2;
  logic [2:0]             ahb_burst    = 3'd0;
  logic [3:0]             ahb_prot     = 4'd0;
  logic                   ahb_ready;
  logic [31:0]            ahb_wdata    = '0;
  logic [31:0]            ahb_rdata;
  logic                   ahb_readyout;
  logic                   ahb_resp;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bus_wait     = 1'b0;
  logic                   slave_phase  = 1'b0;
  logic                   ready_direct = 1'b0;

  // HREADY is muxed as an AHB-Lite interconnect does it: the slave's own
  // HREADYOUT in its data phases, and otherwise another slave's wait states or
  // a ready bus, also while this slave is still leaving reset. Some steps wire
  // it straight from HREADYOUT instead, as a bus with one slave may.
  assign ahb_ready = (slave_phase || ready_direct) ? (ahb_readyout && !bus_wait) : !bus_wait;

  mdet dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_data    (list_data),
    .apri_valid   (apri_valid),
    .apri_ready   (apri_ready),
    .apri_data    (apri_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    realtime t;
    int      v;
    realtime m;
  } change_t;

  typedef struct {
    int number;
    bit redetect;
    int count;
    int qam_bits;
    int llr_shift;
    int llr_clip;
  } pass_t;

  typedef struct {
    longint    due;
    llr_beat_t data;
    int        pass_number;
    int        tone;
  } expect_t;

  typedef struct {
    int          number;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;
  } transfer_t;

  typedef struct {
    bit          done;
    bit          abandoned;
    logic [31:0] rdata;
    int          waits;
    realtime     t_done;
  } result_t;

  string   test_name = "workload";
  realtime clk_period = 1.111;
  int      errors = 0;
  bit      started = 1'b0;
  bit      judge_clk = 1'b0;
  bit      judge_hclk = 1'b0;
  longint  clk_cycle = 0;
  longint  hclk_cycle = 0;
  realtime fabric_release_time = 0.0;

  // status history
  change_t tracks [TRACKS][TRACK_DEPTH];
  int      track_count [TRACKS];

  // detector side, as seen at the ports
  pass_t      pass;
  int         pass_state = PS_IDLE;
  int         pass_accepted = 0;
  bit         pass_abort_requested = 1'b0;
  bit         pass_aborted = 1'b0;
  bit         pass_outcome_unknown = 1'b0;
  bit         pass_deadline_set = 1'b0;
  realtime    pass_deadline = 0.0;
  bit         pass_maybe_started = 1'b0;
  longint     pass_first_cycle = 0;
  longint     pass_last_cycle = 0;
  realtime    pass_last_time = 0.0;
  realtime    pass_end_time = -1000.0;
  int         pass_count = 0;
  longint     accept_cycle [MAX_TONES];
  list_beat_t stored_list [MAX_TONES];
  bit         list_stored = 1'b0;
  int         stored_count = 0;
  int         stored_qam = 0;
  expect_t    expected [$];

  // counters as seen at the ports
  longint  seen_list_beats = 0;
  longint  seen_apri_beats = 0;
  longint  seen_llr_beats = 0;
  longint  seen_stalls_low = 0;
  longint  seen_stalls_high = 0;
  longint  seen_passes_low = 0;
  longint  seen_passes_high = 0;
  realtime complete_ends [$];
  int      detector_resets = 0;

  // check tallies
  int      llr_checked = 0;
  int      reads_checked = 0;
  int      counter_reads = 0;
  int      error_responses = 0;
  int      irq_checked = 0;

  // figure
  longint  figure_candidates = 0;
  longint  figure_cycles = 0;

  // fabric registers
  logic [31:0] config_reg = '0;
  logic [31:0] tones_reg = '0;

  // open decisions
  bit      start_open = 1'b0;
  bit      start_accept = 1'b0;
  int      start_reason = 0;
  bit      end_open = 1'b0;
  int      end_outcome = 0;
  realtime end_time = 0.0;
  bit      start_may_be_lost = 1'b0;
  bit      start_meets_reset = 1'b0;
  bit      start_across_reset = 1'b0;
  bit      across_ended = 1'b0;
  int      across_counts [2] = '{0, 0};

  // a re-detection START that the detector may refuse as busy or start
  bit          start_either = 1'b0;
  bit          either_open = 1'b0;
  bit          either_ended = 1'b0;
  logic [31:0] either_config = '0;
  realtime     either_written = 0.0;

  // the ready of a pass must rise within 32 clk cycles of its START write
  bit      write_deadline_set = 1'b0;
  realtime write_deadline = 0.0;

  // AHB-Lite master
  transfer_t transfer_queue [$];
  result_t   results [int];
  int        next_transfer = 0;
  bit        address_valid = 1'b0;
  transfer_t address_phase;
  bit        data_valid = 1'b0;
  transfer_t data_phase;
  int        data_kind = RESP_NONE;
  int        data_cycles = 0;
  longint    data_counter_low = 0;
  int        data_resets = 0;
  int        data_det_mask = 0;
  bit        present_in_reset = 1'b0;
  int        release_edges = 0;
  bit        data_early = 1'b0;
  int        data_lead = 0;
  int        early_taken = 0;
  int        early_mark = 0;

  // stream drivers
  int         list_total = 0;
  int         list_sent = 0;
  int         list_gap = 0;
  int         list_style = LIST_MIXED;
  bit         list_noise = 1'b0;
  bit         list_offering = 1'b0;
  int         list_held = -1;
  list_beat_t list_beat = '0;
  list_beat_t list_script [$];
  int         apri_total = 0;
  int         apri_sent = 0;
  int         apri_gap = 0;
  int         apri_style = APRI_MIXED;
  bit         apri_noise = 1'b0;
  bit         apri_offering = 1'b0;
  int         apri_held = -1;
  llr_beat_t  apri_beat = '0;
  llr_beat_t  apri_script [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("CHECK FAILED at %0.3f ns (clk cycle %0d, hclk cycle %0d): %s",
               $realtime, clk_cycle, hclk_cycle, message);
    if (errors == MAX_REPORTS)
      $display("further failures are counted only");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (expected.size() != 0)
      fail($sformatf("%0d LLR beats never came", expected.size()));
    $display("checked %0d LLR beats, %0d register reads, %0d counter reads, %0d error responses, %0d irq cycles",
             llr_checked, reads_checked, counter_reads, error_responses, irq_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  endfunction

  function automatic string mask_text(int mask);
    string text;

    if (mask == 'hF)
      return "any";
    text = "";
    for (int v = 0; v < 4; v++)
      if (mask[v]) begin
        if (text != "")
          text = {text, " or "};
        text = {text, $sformatf("%0d", v)};
      end
    if (text == "")
      text = "nothing";
    return text;
  endfunction

  // ==========================================================================
  // Status history
  // ==========================================================================

  // Each entry says that the bit takes value v at some time from t to t + m.
  // An open entry (m < 0) has no known bound until a read observes it, and a
  // value of -1 stands for a value that the bench cannot predict. The history
  // is a fixed array, because Verilator loses pushes to an array of queues.
  function automatic void track_set(int id, realtime t, int v, realtime m);
    if (track_count[id] == TRACK_DEPTH) begin
      for (int i = 1; i < TRACK_DEPTH; i++)
        tracks[id][i - 1] = tracks[id][i];
      track_count[id]--;
    end
    tracks[id][track_count[id]].t = t;
    tracks[id][track_count[id]].v = v;
    tracks[id][track_count[id]].m = m;
    track_count[id]++;
  endfunction

  function automatic int track_mask(int id, realtime when);
    int      mask;
    realtime settled;

    mask    = 0;
    settled = FOREVER;
    for (int i = track_count[id] - 1; i >= 0; i--) begin
      if (tracks[id][i].t <= when && when < settled)
        mask |= (tracks[id][i].v < 0) ? 'hF : (1 << tracks[id][i].v);
      if (tracks[id][i].m >= 0 && tracks[id][i].t + tracks[id][i].m < settled)
        settled = tracks[id][i].t + tracks[id][i].m;
    end
    return mask;
  endfunction

  function automatic change_t track_last(int id);
    return tracks[id][track_count[id] - 1];
  endfunction

  function automatic void track_close(int id, int value, realtime when);
    int last;

    last = track_count[id] - 1;
    if (last >= 0 && tracks[id][last].m < 0 && tracks[id][last].v == value)
      tracks[id][last].m = (when > tracks[id][last].t) ? when - tracks[id][last].t : 0.0;
  endfunction

  function automatic void track_bound(int id, realtime start, realtime when);
    for (int i = 0; i < track_count[id]; i++)
      if (tracks[id][i].t == start && tracks[id][i].m > when - start)
        tracks[id][i].m = when - start;
  endfunction

  function automatic void check_field(string name, int id, int got, realtime when);
    int mask;

    mask = track_mask(id, when);
    if (!mask[got])
      fail($sformatf("%s read %0d, expected %s", name, got, mask_text(mask)));
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    real     period;
    realtime high;

    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  // hclk starts at an odd phase and never lines up with clk
  initial begin
    #0.731;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  always @(negedge rst_n)
    if (started)
      detector_reset_begin();

  always @(posedge rst_n)
    if (started)
      track_set(TR_DET_RESET, $realtime + 8 * clk_period, 0, DET_RESET_MARGIN);

  always @(negedge hresetn)
    if (started)
      fabric_reset_begin();

  always @(posedge hresetn)
    fabric_release_time = $realtime;

  // ==========================================================================
  // Detector side: pass model
  // ==========================================================================

  function automatic bit fabric_settled(realtime when);
    return hresetn && (when - fabric_release_time > SYNC_MARGIN + 2 * HCLK_PERIOD);
  endfunction

  function automatic void end_pass(int outcome, realtime when, realtime margin);
    string ending;
    string kind;

    track_set(TR_BUSY, when, 0, margin);
    track_set(TR_IRQ_STATUS + 0, when, fabric_settled(when) ? 1 : -1, margin);
    if (pass_outcome_unknown && outcome == OUTCOME_COMPLETE) begin
      note("bench: an ABORT met the end of the drain, so the outcome is not predicted");
      track_set(TR_OUTCOME, when, -1, margin);
      if (!pass.redetect)
        track_set(TR_LIST_STORED, when, -1, margin);
      seen_passes_high++;
      outcome = -1;
    end
    else
      track_set(TR_OUTCOME, when, outcome, margin);
    if (outcome == OUTCOME_COMPLETE) begin
      seen_passes_high++;
      complete_ends.push_back(when + margin);
      if (!pass.redetect) begin
        list_stored  = 1'b1;
        stored_count = pass.count;
        stored_qam   = pass.qam_bits;
        track_set(TR_LIST_STORED, when, 1, margin);
      end
    end
    if (pass_accepted > 0 && outcome != OUTCOME_RESET) begin
      figure_candidates += longint'(LIST_LEN) * pass_accepted;
      figure_cycles     += pass_last_cycle - pass_first_cycle + 1;
    end
    end_open      = 1'b1;
    end_outcome   = outcome;
    end_time      = when;
    pass_end_time = when;
    pass_state    = PS_IDLE;
    case (outcome)
      OUTCOME_COMPLETE: ending = "complete";
      OUTCOME_ABORTED:  ending = "aborted";
      OUTCOME_RESET:    ending = "by reset";
      default:          ending = "complete or aborted";
    endcase
    kind = "first pass";
    if (pass.redetect)
      kind = "re-detection";
    note($sformatf("pass %0d (%s, %0d of %0d tones) ended %s", pass.number, kind, pass_accepted,
                   pass.count, ending));
    if (either_open && !either_ended)
      either_begin(when);
  endfunction

  function automatic void detector_reset_begin();
    realtime now;

    now = $realtime;
    if (pass_state == PS_ARMED && start_meets_reset) begin
      // Either the START was taken and the reset ends its pass, or it was
      // still pending and is decided after the reset as if written then.
      end_pass(OUTCOME_RESET, now, SYNC_MARGIN);
      track_set(TR_IRQ_STATUS + 0, now, -1, 0);
      track_set(TR_IRQ_STATUS + 1, now, -1, 0);
      track_set(TR_ERROR + REFUSE_NO_LIST, now, -1, 0);
      start_open = 1'b0;
      end_open   = 1'b0;
    end
    else if (pass_state == PS_MAYBE && start_across_reset) begin
      // The START may have been taken and ended by this reset, or may be
      // decided after it, and only the ports tell which.
      track_set(TR_OUTCOME, now, OUTCOME_RESET, SYNC_MARGIN);
      track_set(TR_IRQ_STATUS + 0, now, -1, 0);
    end
    else if (pass_state != PS_IDLE) begin
      across_ended = start_across_reset;
      end_pass(OUTCOME_RESET, now, SYNC_MARGIN);
    end
    else
      track_set(TR_OUTCOME, now, OUTCOME_RESET, SYNC_MARGIN);
    list_stored        = 1'b0;
    write_deadline_set = 1'b0;
    track_set(TR_LIST_STORED, now, 0, SYNC_MARGIN);
    track_set(TR_DET_RESET, now, 1, SYNC_MARGIN);
    expected.delete();
    complete_ends.delete();
    seen_list_beats  = 0;
    seen_apri_beats  = 0;
    seen_llr_beats   = 0;
    seen_stalls_low  = 0;
    seen_stalls_high = 0;
    seen_passes_low  = 0;
    seen_passes_high = 0;
    detector_resets++;
  endfunction

  function automatic void accept_beat(bit redetect);
    int        tone;
    llr_beat_t llr;
    longint    due;

    tone = pass_accepted;
    if (tone >= LANES && clk_cycle - accept_cycle[tone - LANES] < LIST_LEN/2)
      fail($sformatf("pass %0d: tones %0d and %0d accepted %0d cycles apart, lane %0d needs %0d",
                     pass.number, tone - LANES, tone, clk_cycle - accept_cycle[tone - LANES],
                     tone % LANES, LIST_LEN/2));
    accept_cycle[tone] = clk_cycle;
    if (tone == 0)
      pass_first_cycle = clk_cycle;
    pass_last_cycle = clk_cycle;
    pass_last_time  = $realtime;

    // The accepting edge is sample n, and the LLR beat that the latency puts
    // after edge n + L is seen at sample n + L + 1.
    if (redetect) begin
      llr = tone_llr(stored_list[tone], apri_data, pass.qam_bits, pass.llr_shift, pass.llr_clip);
      due = clk_cycle + LATENCY_REDETECT + 1;
    end
    else begin
      stored_list[tone] = list_data;
      llr = tone_llr(list_data, '0, pass.qam_bits, pass.llr_shift, pass.llr_clip);
      due = clk_cycle + LATENCY_FIRST + 1;
    end
    expected.push_back('{due, llr, pass.number, tone});

    pass_accepted++;
    if (pass_accepted == pass.count)
      pass_state = PS_DRAIN;
  endfunction

  function automatic string beat_difference(llr_beat_t want, llr_beat_t got);
    string text;
    int    shown;

    text  = "";
    shown = 0;
    for (int k = 0; k < 32 && shown < 4; k++)
      if (want[8*k +: 8] !== got[8*k +: 8]) begin
        text = {text, $sformatf(" bit %0d: expected %0d got %0d;", k,
                                beat_value(want, k), beat_value(got, k))};
        shown++;
      end
    return text;
  endfunction

  // ==========================================================================
  // Detector side: port monitor
  // ==========================================================================

  always @(posedge clk) begin : clk_monitor
    bit own_valid;
    bit own_ready;
    bit other_ready;
    bit list_accept;
    bit apri_accept;
    int next_lane;
    int lane_rest;

    clk_cycle++;
    list_accept = list_valid && list_ready;
    apri_accept = apri_valid && apri_ready;

    if (judge_clk) begin
      // beat formats and reset
      if (!llr_valid && llr_data != '0)
        fail($sformatf("llr_data is %h while llr_valid is low", llr_data));
      if (!rst_n && (list_ready || apri_ready || llr_valid))
        fail($sformatf("list_ready %0d, apri_ready %0d, llr_valid %0d while rst_n is asserted",
                       list_ready, apri_ready, llr_valid));

      // ready rules
      own_valid   = pass.redetect ? apri_valid : list_valid;
      own_ready   = pass.redetect ? apri_ready : list_ready;
      other_ready = pass.redetect ? list_ready : apri_ready;
      case (pass_state)
        PS_IDLE: begin
          if (list_ready || apri_ready)
            fail($sformatf("list_ready %0d, apri_ready %0d with no pass running",
                           list_ready, apri_ready));
        end
        PS_ARMED, PS_MAYBE: begin
          if (other_ready)
            fail("ready of the other stream is high while a pass starts");
          if (own_ready) begin
            if (write_deadline_set && $realtime > write_deadline + 0.001)
              fail($sformatf("pass %0d: ready rose %0.1f clk cycles after the START write, more than 32",
                             pass.number, ($realtime - write_deadline) / clk_period + 32.0));
            write_deadline_set = 1'b0;
            pass_state         = PS_RUNNING;
            pass_maybe_started = 1'b1;
            track_close(TR_BUSY, 1, $realtime + SYNC_MARGIN);
            if (!pass.redetect)
              track_close(TR_LIST_STORED, 0, $realtime + SYNC_MARGIN);
          end
          else if (pass_deadline_set && $realtime > pass_deadline) begin
            fail($sformatf("pass %0d: ready did not rise within 32 cycles of the start",
                           pass.number));
            pass_deadline_set = 1'b0;
          end
        end
        PS_RUNNING: begin
          if (other_ready)
            fail("ready of the other stream is high during a pass");

          // pacing: the lane next in turn has not had its cycles yet
          next_lane = pass_accepted % LANES;
          lane_rest = LIST_LEN/2;
          if (pass_accepted >= LANES)
            lane_rest = int'(clk_cycle - accept_cycle[pass_accepted - LANES]);
          if (lane_rest < LIST_LEN/2) begin
            if (own_ready)
              fail($sformatf("pass %0d: %s is high while lane %0d has had %0d of its %0d cycles",
                             pass.number, pass.redetect ? "apri_ready" : "list_ready",
                             next_lane, lane_rest, LIST_LEN/2));
            else if (own_valid && rst_n) begin
              // An ABORT that has taken effect ends the count.
              if (!pass_abort_requested)
                seen_stalls_low++;
              seen_stalls_high++;
            end
          end
          else if (!own_ready) begin
            if (pass_abort_requested) begin
              pass_aborted = 1'b1;
              pass_state   = PS_DRAIN;
            end
            else if (rst_n) begin
              fail($sformatf("pass %0d: %s fell with %0d tones left and no abort", pass.number,
                             pass.redetect ? "apri_ready" : "list_ready",
                             pass.count - pass_accepted));
              if (own_valid) begin
                seen_stalls_low++;
                seen_stalls_high++;
              end
            end
          end
        end
        PS_DRAIN: begin
          if (list_ready || apri_ready)
            fail($sformatf("pass %0d: ready is high after the last tone or an abort (%0d of %0d)",
                           pass.number, pass_accepted, pass.count));
        end
        default: ;
      endcase

      // accepted beats
      if (list_accept) begin
        if (pass_state == PS_RUNNING && !pass.redetect)
          accept_beat(1'b0);
        else
          fail("list beat accepted outside a first pass");
        seen_list_beats++;
      end
      if (apri_accept) begin
        if (pass_state == PS_RUNNING && pass.redetect)
          accept_beat(1'b1);
        else
          fail("a-priori beat accepted outside a re-detection");
        seen_apri_beats++;
      end

      // LLR stream
      if (llr_valid)
        seen_llr_beats++;
      if (expected.size() > 0 && expected[0].due == clk_cycle) begin
        if (!llr_valid)
          fail($sformatf("pass %0d tone %0d: no LLR beat at the documented latency",
                         expected[0].pass_number, expected[0].tone));
        else
          llr_checked++;
        if (llr_valid && llr_data !== expected[0].data)
          fail($sformatf("pass %0d tone %0d: LLR beat differs from the reference:%s",
                         expected[0].pass_number, expected[0].tone,
                         beat_difference(expected[0].data, llr_data)));
        void'(expected.pop_front());
      end
      else if (llr_valid)
        fail($sformatf("LLR beat with no accepted beat due in this cycle (next due %0d)",
                       (expected.size() > 0) ? expected[0].due : -1));

      if (pass_state == PS_DRAIN && expected.size() == 0)
        end_pass(pass_aborted ? OUTCOME_ABORTED : OUTCOME_COMPLETE, $realtime,
                 pass_abort_requested ? END_MARGIN : SYNC_MARGIN);

      while (complete_ends.size() > 0 && $realtime >= complete_ends[0]) begin
        seen_passes_low++;
        void'(complete_ends.pop_front());
      end
    end
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  function automatic list_beat_t make_list(int style);
    list_beat_t  beat;
    logic [31:0] base;
    logic [31:0] fixed;
    int          floor;
    int          spread;
    int          distance;

    base = $urandom;
    if (style == LIST_STRONG) begin
      fixed  = ($urandom & $urandom) | 32'h0101_0101;
      base   = base & ~32'h0101_0101;
      floor  = 65535 - $urandom_range(700);
      spread = $urandom_range(700);
    end
    else begin
      case ($urandom_range(5))
        0:       fixed = 32'hFFFF_FFFF;
        1:       fixed = 32'h0;
        default: fixed = $urandom & $urandom;
      endcase
      case ($urandom_range(4))
        0: begin
          floor  = 0;
          spread = 65535;
        end
        1: begin
          floor  = $urandom_range(65535);
          spread = $urandom_range(31);
        end
        2: begin
          floor  = $urandom_range(65535);
          spread = $urandom_range(1023);
        end
        3: begin
          floor  = $urandom_range(60000);
          spread = $urandom_range(8191);
        end
        default: begin
          floor  = 65535 - $urandom_range(100);
          spread = 100;
        end
      endcase
    end

    for (int i = 0; i < LIST_LEN; i++) begin
      distance = floor + $urandom_range(spread);
      if (distance > 65535)
        distance = 65535;
      beat[LABEL_BITS*i +: LABEL_BITS] = ($urandom & ~fixed) | (base & fixed);
      beat[LABEL_BITS*LIST_LEN + DIST_BITS*i +: DIST_BITS] = 16'(distance);
    end
    return beat;
  endfunction

  function automatic llr_beat_t make_apri(int style);
    llr_beat_t beat;
    int        value;
    int        pick;

    for (int k = 0; k < 32; k++) begin
      pick = $urandom_range(99);
      case (style)
        APRI_STRONG: begin
          if (k % 8 == 0)
            value = -128;
          else
            case (pick % 6)
              0:       value = 127;
              1:       value = -127;
              2:       value = -128;
              3:       value = 96;
              4:       value = -96;
              default: value = 126;
            endcase
        end
        APRI_ZERO:    value = 0;
        APRI_UNIFORM: value = $urandom_range(255) - 128;
        default: begin
          if (pick < 15)
            value = 0;
          else if (pick < 40)
            value = $urandom_range(40) - 20;
          else if (pick < 60)
            case (pick % 5)
              0:       value = 127;
              1:       value = -128;
              2:       value = -127;
              3:       value = 100;
              default: value = -100;
            endcase
          else
            value = $urandom_range(255) - 128;
        end
      endcase
      beat[8*k +: 8] = 8'(value);
    end
    return beat;
  endfunction

  function automatic void list_feed(int count, int gap, int style);
    list_total = 0;
    list_sent  = 0;
    list_held  = -1;
    list_gap   = gap;
    list_style = style;
    list_total = (count < 0) ? stored_count : count;
  endfunction

  always @(posedge clk) begin : driver_sample
    if (list_offering && list_valid && list_ready)
      list_sent++;
    if (apri_offering && apri_valid && apri_ready)
      apri_sent++;
  end

  always @(negedge clk) begin : driver_drive
    if (list_sent < list_total && $urandom_range(99) >= list_gap) begin
      if (list_held != list_sent) begin
        list_beat = (list_script.size() > 0) ? list_script.pop_front() : make_list(list_style);
        list_held = list_sent;
      end
      list_valid    = 1'b1;
      list_data     = list_beat;
      list_offering = 1'b1;
    end
    else begin
      list_offering = 1'b0;
      list_valid    = (list_noise && list_sent >= list_total) ? 1'($urandom_range(1)) : 1'b0;
      if (list_noise)
        list_data[$urandom_range(TONE_BITS/32 - 1)*32 +: 32] = $urandom;
    end

    if (apri_sent < apri_total && $urandom_range(99) >= apri_gap) begin
      if (apri_held != apri_sent) begin
        apri_beat = (apri_script.size() > 0) ? apri_script.pop_front() : make_apri(apri_style);
        apri_held = apri_sent;
      end
      apri_valid    = 1'b1;
      apri_data     = apri_beat;
      apri_offering = 1'b1;
    end
    else begin
      apri_offering = 1'b0;
      apri_valid    = (apri_noise && apri_sent >= apri_total) ? 1'($urandom_range(1)) : 1'b0;
      if (apri_noise)
        apri_data[$urandom_range(7)*32 +: 32] = $urandom;
    end
  end

  // ==========================================================================
  // Fabric side: register model
  // ==========================================================================

  function automatic void fabric_reset_begin();
    realtime now;

    now = $realtime;
    if (data_valid && data_kind == RESP_OKAY && data_phase.write && data_phase.addr == REG_CTRL &&
        data_phase.wdata[1:0] == 2'b01 && start_may_be_lost)
      do_start(now);
    config_reg         = '0;
    tones_reg          = '0;
    write_deadline_set = 1'b0;
    track_set(TR_START_PENDING, now, 0, 2 * HCLK_PERIOD);
    track_set(TR_ABORT_PENDING, now, 0, 2 * HCLK_PERIOD);
    for (int b = 0; b < 3; b++)
      track_set(TR_ERROR + b, now, 0, 2 * HCLK_PERIOD);
    for (int b = 0; b < 2; b++) begin
      track_set(TR_IRQ_STATUS + b, now, 0, 2 * HCLK_PERIOD);
      track_set(TR_IRQ_ENABLE + b, now, 0, 2 * HCLK_PERIOD);
    end
    start_open = 1'b0;
  endfunction

  function automatic void load_pass(bit redetect, int count, logic [31:0] settings);
    pass_count++;
    pass.number    = pass_count;
    pass.redetect  = redetect;
    pass.count     = redetect ? stored_count : count;
    pass.qam_bits  = redetect ? stored_qam : int'(settings[5:4]);
    pass.llr_shift = int'(settings[10:8]);
    pass.llr_clip  = int'(settings[22:16]);
    pass_accepted        = 0;
    pass_abort_requested = 1'b0;
    pass_aborted         = 1'b0;
    pass_outcome_unknown = 1'b0;
    pass_deadline_set    = 1'b0;
    pass_maybe_started   = 1'b0;
    write_deadline_set   = 1'b0;
  endfunction

  // A START written while the detector may still be in reset is decided as
  // if written after the reset, so it gets no deadline.
  function automatic void arm_write_deadline(realtime written);
    if (rst_n && !track_mask(TR_DET_RESET, written)[1]) begin
      write_deadline_set = 1'b1;
      write_deadline     = written + 32 * clk_period;
    end
  endfunction

  // A START that may be decided after the pass end waits for that end, and
  // only the ready of its stream then tells whether it started.
  function automatic void either_begin(realtime when);
    load_pass(1'b1, 0, either_config);
    arm_write_deadline(either_written);
    pass_state   = PS_MAYBE;
    either_ended = 1'b1;
    track_set(TR_BUSY, when, -1, 0);
  endfunction

  function automatic void do_start(realtime now);
    int pending;
    bit redetect;
    int count;
    int reason;

    pending = track_mask(TR_START_PENDING, now - 0.001);
    if (pending == 'b10) begin
      track_set(TR_ERROR + REFUSE_BUSY, now, 1, 0);
      track_set(TR_IRQ_STATUS + 1, now, 1, 0);
      return;
    end
    // A START that may meet the fall of START_PENDING is refused either at
    // once or by the detector, and only a running pass makes that certain.
    if (pending != 'b01) begin
      if (pass_state == PS_IDLE)
        note("bench: START written while START_PENDING may still be 1, with no pass");
      track_set(TR_START_PENDING, now, -1, 0);
    end
    else
      track_set(TR_START_PENDING, now, 1, 0);
    track_set(TR_START_PENDING, now + HCLK_PERIOD, 0, -1);

    redetect = config_reg[0];
    count    = int'(tones_reg[11:0]);
    if (start_either && redetect) begin
      start_open     = 1'b0;
      either_open    = 1'b1;
      either_ended   = 1'b0;
      either_config  = config_reg;
      either_written = now;
      track_set(TR_ERROR + REFUSE_BUSY, now, -1, 0);
      track_set(TR_IRQ_STATUS + 1, now, -1, 0);
      if (pass_state == PS_IDLE)
        either_begin(now);
      return;
    end
    if (pass_state != PS_IDLE || now < pass_end_time + END_MARGIN)
      reason = REFUSE_BUSY;
    else if (redetect && !list_stored)
      reason = REFUSE_NO_LIST;
    else if (!redetect && (count == 0 || count > MAX_TONES))
      reason = REFUSE_COUNT;
    else
      reason = -1;
    if (pass_state == PS_IDLE && now < pass_end_time + END_MARGIN)
      note("bench: START written within the end margin of the last pass");

    start_open   = 1'b1;
    start_accept = (reason < 0);
    start_reason = reason;
    if (reason >= 0) begin
      track_set(TR_ERROR + reason, now, 1, -1);
      track_set(TR_IRQ_STATUS + 1, now, 1, -1);
      return;
    end

    load_pass(redetect, count, config_reg);
    if (start_may_be_lost || start_across_reset) begin
      pass_state = PS_MAYBE;
      start_open = 1'b0;
      track_set(TR_BUSY, now, -1, 0);
      if (!redetect)
        track_set(TR_LIST_STORED, now, -1, 0);
    end
    else begin
      pass_state = PS_ARMED;
      arm_write_deadline(now);
      track_set(TR_BUSY, now, 1, -1);
      if (!redetect) begin
        list_stored = 1'b0;
        track_set(TR_LIST_STORED, now, 0, -1);
      end
    end
  endfunction

  function automatic void do_abort(realtime now);
    track_set(TR_ABORT_PENDING, now, 1, 0);
    track_set(TR_ABORT_PENDING, now + HCLK_PERIOD, 0, -1);
    if (pass_state == PS_RUNNING)
      pass_abort_requested = 1'b1;
    else if (pass_state == PS_DRAIN && !pass_aborted) begin
      // An ABORT in the drain ends the pass aborted if it arrives before the
      // last LLR beat, which the bench is sure of only with time to spare.
      pass_abort_requested = 1'b1;
      if (expected.size() > 0 && expected[$].due > clk_cycle + 12)
        pass_aborted = 1'b1;
      else
        pass_outcome_unknown = 1'b1;
    end
    else if (pass_state != PS_IDLE && !pass_abort_requested)
      note("bench: ABORT written while a pass is starting");
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, realtime now);
    case (addr)
      REG_CTRL: begin
        if (data[1])
          do_abort(now);
        else if (data[0])
          do_start(now);
      end
      REG_CONFIG:
        config_reg = data & CONFIG_MASK;
      REG_TONES:
        tones_reg = data & TONES_MASK;
      REG_ERROR: begin
        for (int b = 0; b < 3; b++)
          if (data[b])
            track_set(TR_ERROR + b, now, 0, 0);
      end
      REG_IRQ_ENABLE: begin
        for (int b = 0; b < 2; b++)
          track_set(TR_IRQ_ENABLE + b, now, int'(data[b]), 0);
      end
      REG_IRQ_STATUS: begin
        for (int b = 0; b < 2; b++)
          if (data[b])
            track_set(TR_IRQ_STATUS + b, now, 0, 0);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_status(logic [31:0] data, realtime when);
    int busy;
    int start_pending;
    int abort_pending;
    int outcome;

    busy          = int'(data[0]);
    start_pending = int'(data[2]);
    abort_pending = int'(data[3]);
    outcome       = int'(data[5:4]);
    if ((data & ~STATUS_MASK) != 0)
      fail($sformatf("STATUS reads %h, undefined bits set", data));
    check_field("STATUS.BUSY", TR_BUSY, busy, when);
    check_field("STATUS.LIST_STORED", TR_LIST_STORED, int'(data[1]), when);
    check_field("STATUS.START_PENDING", TR_START_PENDING, start_pending, when);
    check_field("STATUS.ABORT_PENDING", TR_ABORT_PENDING, abort_pending, when);
    check_field("STATUS.OUTCOME", TR_OUTCOME, outcome, when);
    check_field("STATUS.DET_RESET", TR_DET_RESET, int'(data[8]), when);

    // the answer to a START
    if (start_pending == 0 && start_open && when > track_last(TR_START_PENDING).t) begin
      track_close(TR_START_PENDING, 0, when);
      if (start_accept) begin
        if (busy == 0 && pass_state != PS_IDLE)
          fail("START_PENDING fell while BUSY still reads 0");
        track_close(TR_BUSY, 1, when);
        track_close(TR_LIST_STORED, 0, when + HCLK_PERIOD);
      end
      else begin
        track_close(TR_ERROR + start_reason, 1, when);
        track_close(TR_IRQ_STATUS + 1, 1, when);
      end
      start_open = 1'b0;
    end

    // the answer to an ABORT
    if (abort_pending == 0) begin
      track_close(TR_ABORT_PENDING, 0, when);
      if (pass_abort_requested && pass_state == PS_RUNNING &&
          when > track_last(TR_ABORT_PENDING).t)
        fail("ABORT_PENDING fell while the ready of the aborted pass is still high");
    end

    // BUSY, OUTCOME and IRQ_STATUS.DONE change together at a pass end
    if (busy == 0 && end_open && when >= end_time) begin
      if (end_outcome >= 0 && outcome != end_outcome)
        fail($sformatf("BUSY reads 0 after a pass end with OUTCOME %0d, expected %0d",
                       outcome, end_outcome));
      track_bound(TR_BUSY, end_time, when);
      track_bound(TR_OUTCOME, end_time, when);
      track_bound(TR_IRQ_STATUS + 0, end_time, when);
      end_open = 1'b0;
    end

    // a START accepted while the bench watched: ready within 32 cycles
    if (busy == 1 && pass_state == PS_ARMED && !pass_deadline_set) begin
      pass_deadline_set = 1'b1;
      pass_deadline     = $realtime + 32 * clk_period;
    end
  endfunction

  function automatic longint counter_value(int index, bit high);
    case (index)
      0:       return seen_list_beats;
      1:       return seen_apri_beats;
      2:       return seen_llr_beats;
      3:       return high ? seen_passes_high : seen_passes_low;
      default: return high ? seen_stalls_high : seen_stalls_low;
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      0:       return "LIST_BEATS";
      1:       return "APRI_BEATS";
      2:       return "LLR_BEATS";
      3:       return "PASSES";
      default: return "STALLS";
    endcase
  endfunction

  function automatic void check_counter(transfer_t t, result_t r);
    int     index;
    longint low;
    longint high;
    bit     zero_allowed;

    index = (int'(t.addr) - int'(REG_LIST_BEATS)) / 4;
    counter_reads++;
    low   = data_counter_low;
    high  = counter_value(index, 1'b1);
    if (data_det_mask == 'b10) begin
      if (r.rdata != 0)
        fail($sformatf("%s read %0d while DET_RESET is 1, expected 0", counter_name(index),
                       r.rdata));
      if (r.waits != 0)
        fail($sformatf("%s read took %0d wait states while DET_RESET is 1",
                       counter_name(index), r.waits));
      return;
    end
    zero_allowed = data_det_mask[1] || data_resets != detector_resets ||
                   track_mask(TR_DET_RESET, r.t_done)[1];
    if (data_resets != detector_resets) begin
      if (longint'(r.rdata) > ((low > high) ? low : high))
        fail($sformatf("%s read %0d across a detector reset, at most %0d expected",
                       counter_name(index), r.rdata, (low > high) ? low : high));
    end
    else if (!(longint'(r.rdata) >= low && longint'(r.rdata) <= high) &&
             !(zero_allowed && r.rdata == 0))
      fail($sformatf("%s read %0d, expected %0d to %0d", counter_name(index), r.rdata, low,
                     high));
    if (data_det_mask == 'b01 && r.waits == 0)
      fail($sformatf("%s read completed with no wait state", counter_name(index)));
  endfunction

  function automatic void check_read(transfer_t t, result_t r);
    realtime when;
    int      mask;

    when = r.t_done - 0.001;
    reads_checked++;
    case (t.addr)
      REG_ID:
        if (r.rdata != ID_VALUE)
          fail($sformatf("ID read %h, expected %h", r.rdata, ID_VALUE));
      REG_CTRL:
        if (r.rdata != 0)
          fail($sformatf("CTRL read %h, expected 0", r.rdata));
      REG_CONFIG:
        if (r.rdata != config_reg)
          fail($sformatf("CONFIG read %h, expected %h", r.rdata, config_reg));
      REG_TONES:
        if (r.rdata != tones_reg)
          fail($sformatf("TONES read %h, expected %h", r.rdata, tones_reg));
      REG_STATUS:
        check_status(r.rdata, when);
      REG_ERROR: begin
        if (r.rdata[31:3] != 0)
          fail($sformatf("ERROR reads %h, undefined bits set", r.rdata));
        check_field("ERROR.START_BUSY", TR_ERROR + 0, int'(r.rdata[0]), when);
        check_field("ERROR.NO_LIST", TR_ERROR + 1, int'(r.rdata[1]), when);
        check_field("ERROR.BAD_COUNT", TR_ERROR + 2, int'(r.rdata[2]), when);
      end
      REG_IRQ_ENABLE: begin
        if (r.rdata[31:2] != 0)
          fail($sformatf("IRQ_ENABLE reads %h, undefined bits set", r.rdata));
        check_field("IRQ_ENABLE.DONE", TR_IRQ_ENABLE + 0, int'(r.rdata[0]), when);
        check_field("IRQ_ENABLE.ERROR", TR_IRQ_ENABLE + 1, int'(r.rdata[1]), when);
      end
      REG_IRQ_STATUS: begin
        if (r.rdata[31:2] != 0)
          fail($sformatf("IRQ_STATUS reads %h, undefined bits set", r.rdata));
        check_field("IRQ_STATUS.DONE", TR_IRQ_STATUS + 0, int'(r.rdata[0]), when);
        check_field("IRQ_STATUS.ERROR", TR_IRQ_STATUS + 1, int'(r.rdata[1]), when);
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Fabric side: AHB-Lite master
  // ==========================================================================

  function automatic int classify(transfer_t t);
    if (!t.sel)
      return RESP_OTHER;
    if (t.trans == HT_IDLE || t.trans == HT_BUSY)
      return RESP_IDLE;
    if (t.trans == HT_SEQ || t.burst != 3'd0 || t.size != 3'd2 || t.addr[1:0] != 2'd0 ||
        t.addr > REG_STALLS)
      return RESP_ERROR;
    if (t.addr >= REG_LIST_BEATS)
      return t.write ? RESP_COUNTER_WRITE : RESP_COUNTER;
    return RESP_OKAY;
  endfunction

  function automatic void abandon(int number);
    results[number].done      = 1'b1;
    results[number].abandoned = 1'b1;
  endfunction

  function automatic void check_response_cycle();
    string what;

    what = data_phase.write ? "write" : "read ";
    if (data_kind == RESP_IDLE)
      what = "IDLE or BUSY transfer";
    case (data_kind)
      RESP_OKAY, RESP_IDLE: begin
        if (data_cycles == 1 && (!ahb_readyout || ahb_resp))
          fail($sformatf("%s at %h: HREADYOUT %0d HRESP %0d, expected a zero-wait OKAY", what,
                         data_phase.addr, ahb_readyout, ahb_resp));
      end
      RESP_COUNTER, RESP_COUNTER_WRITE: begin
        if (ahb_resp)
          fail($sformatf("counter access at %h got an ERROR response", data_phase.addr));
        if (data_cycles == 65)
          fail($sformatf("counter access at %h waits more than 64 cycles", data_phase.addr));
      end
      RESP_ERROR: begin
        if (data_cycles == 2)
          error_responses++;
        if (data_cycles == 1 && (ahb_readyout || !ahb_resp))
          fail($sformatf("bad transfer at %h (trans %0d size %0d burst %0d): first response cycle HREADYOUT %0d HRESP %0d, expected 0 1",
                         data_phase.addr, data_phase.trans, data_phase.size, data_phase.burst,
                         ahb_readyout, ahb_resp));
        if (data_cycles == 2 && (!ahb_readyout || !ahb_resp))
          fail($sformatf("bad transfer at %h: second response cycle HREADYOUT %0d HRESP %0d, expected 1 1",
                         data_phase.addr, ahb_readyout, ahb_resp));
      end
      default: ;
    endcase
  endfunction

  function automatic void complete_transfer();
    result_t r;

    r           = results[data_phase.number];
    r.done      = 1'b1;
    r.rdata     = ahb_rdata;
    r.waits     = data_cycles - 1;
    r.t_done    = $realtime;
    results[data_phase.number] = r;
    case (data_kind)
      RESP_OKAY:
        if (data_phase.write)
          apply_write(data_phase.addr, ahb_wdata, $realtime);
        else
          check_read(data_phase, r);
      RESP_COUNTER:
        check_counter(data_phase, r);
      default: ;
    endcase
  endfunction

  function automatic void check_irq();
    realtime when;
    bit      can_be_high;
    bit      can_be_low;
    int      status;
    int      enable;

    when        = $realtime - HCLK_PERIOD - 0.001;
    irq_checked++;
    can_be_high = 1'b0;
    can_be_low  = 1'b1;
    for (int b = 0; b < 2; b++) begin
      status = track_mask(TR_IRQ_STATUS + b, when);
      enable = track_mask(TR_IRQ_ENABLE + b, when);
      if (status[1] && enable[1])
        can_be_high = 1'b1;
      if (!(status[0] || enable[0]))
        can_be_low = 1'b0;
    end
    if (irq && !can_be_high)
      fail("irq is high with no enabled IRQ_STATUS bit in the cycle before");
    if (!irq && !can_be_low)
      fail("irq is low with an enabled IRQ_STATUS bit set in the cycle before");
  endfunction

  always @(posedge hclk) begin : ahb_master
    hclk_cycle++;
    if (!hresetn) begin
      release_edges = 0;
      if (judge_hclk && ahb_readyout)
        fail("HREADYOUT is high during a fabric reset");
      if (data_valid)
        abandon(data_phase.number);
      if (address_valid && !present_in_reset)
        abandon(address_phase.number);
      data_valid = 1'b0;
      data_kind  = RESP_NONE;
      if (!present_in_reset)
        address_valid = 1'b0;
      else if (!address_valid && transfer_queue.size() > 0) begin
        address_phase = transfer_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    else begin
      // the slave leaves reset two hclk edges after hresetn rises
      if (release_edges < 3)
        release_edges++;
      // A transfer taken before the slave left reset may wait with OKAY until
      // the slave can carry it out, and is then answered as usual.
      if (data_valid) begin
        if (data_early && data_lead < 3 && !ahb_readyout && !ahb_resp)
          data_lead++;
        else begin
          data_cycles++;
          if (judge_hclk)
            check_response_cycle();
        end
      end
      else if (judge_hclk && release_edges <= 2) begin
        if (ahb_readyout)
          fail($sformatf("HREADYOUT is high at hclk edge %0d after hresetn rose", release_edges));
      end
      else if (judge_hclk && (!ahb_readyout || ahb_resp))
        fail($sformatf("idle slave shows HREADYOUT %0d HRESP %0d", ahb_readyout, ahb_resp));

      if (ahb_ready) begin
        if (data_valid)
          complete_transfer();
        data_valid = 1'b0;
        data_kind  = RESP_NONE;
        if (address_valid) begin
          data_phase       = address_phase;
          data_valid       = 1'b1;
          data_cycles      = 0;
          data_early       = release_edges <= 2;
          data_lead        = 0;
          if (data_early && address_phase.sel && address_phase.trans == HT_NONSEQ)
            early_taken++;
          data_kind        = classify(address_phase);
          data_resets      = detector_resets;
          data_det_mask    = track_mask(TR_DET_RESET, $realtime);
          data_counter_low = counter_value((int'(address_phase.addr) - int'(REG_LIST_BEATS)) / 4,
                                           1'b0);
        end
        address_valid = 1'b0;
        if (transfer_queue.size() > 0) begin
          address_phase = transfer_queue.pop_front();
          address_valid = 1'b1;
        end
      end
    end
    if (judge_hclk && started)
      check_irq();
  end

  always @(negedge hclk) begin : ahb_drive
    if (address_valid) begin
      ahb_sel   = address_phase.sel;
      ahb_addr  = address_phase.addr;
      ahb_trans = address_phase.trans;
      ahb_write = address_phase.write;
      ahb_size  = address_phase.size;
      ahb_burst = address_phase.burst;
    end
    else begin
      ahb_sel   = 1'b0;
      ahb_addr  = 12'($urandom_range(15) * 4);
      ahb_trans = HT_IDLE;
      ahb_write = 1'($urandom_range(1));
      ahb_size  = 3'd2;
      ahb_burst = 3'd0;
    end
    ahb_prot  = 4'($urandom_range(15));
    ahb_wdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
    bus_wait    = data_valid && data_kind == RESP_OTHER && data_cycles < data_phase.other_waits;
    slave_phase = data_valid && data_phase.sel;
  end

  // ==========================================================================
  // Fabric side: transfers
  // ==========================================================================

  function automatic transfer_t transfer(logic [11:0] addr, bit write, logic [31:0] wdata);
    transfer_t t;

    t.number      = 0;
    t.sel         = 1'b1;
    t.trans       = HT_NONSEQ;
    t.write       = write;
    t.size        = 3'd2;
    t.burst       = 3'd0;
    t.addr        = addr;
    t.wdata       = wdata;
    t.other_waits = 0;
    return t;
  endfunction

  function automatic int issue(transfer_t t);
    result_t r;

    r.done      = 1'b0;
    r.abandoned = 1'b0;
    r.rdata     = '0;
    r.waits     = 0;
    r.t_done    = 0.0;
    next_transfer++;
    t.number = next_transfer;
    results[t.number] = r;
    transfer_queue.push_back(t);
    return t.number;
  endfunction

  task automatic wait_transfer(int number, output result_t r);
    int cycles;

    cycles = 0;
    while (!results[number].done) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 400) begin
        fail($sformatf("AHB-Lite transfer %0d did not complete in 400 hclk cycles", number));
        finish_bench();
      end
    end
    r = results[number];
    results.delete(number);
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  localparam int OP_WRITE         = 0;
  localparam int OP_READ          = 1;
  localparam int OP_ISSUE         = 2;
  localparam int OP_WAIT_ISSUED   = 3;
  localparam int OP_EXPECT        = 4;
  localparam int OP_EXPECT_SEEN   = 5;
  localparam int OP_WAIT_STATUS   = 6;
  localparam int OP_HCLK          = 7;
  localparam int OP_CLK           = 8;
  localparam int OP_DELAY         = 9;
  localparam int OP_NEGEDGE       = 10;
  localparam int OP_POSEDGE       = 11;
  localparam int OP_POSEDGE_CLK   = 12;
  localparam int OP_FEED_LIST     = 13;
  localparam int OP_FEED_APRI     = 14;
  localparam int OP_WAIT_ACCEPTED = 15;
  localparam int OP_RST_N         = 16;
  localparam int OP_HRESETN       = 17;
  localparam int OP_PRESENT       = 18;
  localparam int OP_MAYBE         = 19;
  localparam int OP_RESOLVE       = 20;
  localparam int OP_NOISE         = 21;
  localparam int OP_SCRIPT        = 22;
  localparam int OP_FIGURE        = 23;
  localparam int OP_MEETS_RESET   = 24;
  localparam int OP_ONE_ANSWER    = 25;
  localparam int OP_NEAR_END      = 26;
  localparam int OP_EARLY         = 27;
  localparam int OP_ACROSS        = 28;
  localparam int OP_ACROSS_CHECK  = 29;
  localparam int OP_ACROSS_BOTH   = 30;
  localparam int OP_DIRECT        = 31;

  typedef struct {
    int          kind;
    int          first;
    int          second;
    int          third;
    logic [31:0] mask;
    logic [31:0] value;
    transfer_t   bus;
    realtime     delay;
    string       text;
  } step_t;

  step_t       run_steps [$];
  result_t     batch [$];
  int          batch_numbers [$];
  logic [31:0] last_read = '0;

  // ==========================================================================
  // Run steps: executor
  // ==========================================================================

  // Decides whether a START that met a fabric reset started its pass.
  task automatic resolve_start();
    result_t r;
    step_t   s;

    @(negedge hclk);
    wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
    if (!pass_maybe_started && !r.rdata[0]) begin
      if (pass_state != PS_MAYBE)
        fail("bench: a lost START left the pass model in another state");
      pass_state = PS_IDLE;
      track_set(TR_BUSY, $realtime, 0, 0);
      track_set(TR_LIST_STORED, $realtime, int'(list_stored), 0);
      list_total = 0;
      note("the START that met the fabric reset was lost");
    end
    else begin
      if (!pass_maybe_started)
        fail("STATUS.BUSY is 1 after a START that met a fabric reset, but ready did not rise");
      note("the START that met the fabric reset started its pass");
      if (pass_state != PS_IDLE) begin
        s       = run_steps[0];
        s.kind  = OP_HCLK;
        s.first = 20;
        run_steps.push_front(s);
        s.kind  = OP_WAIT_STATUS;
        s.first = 400;
        s.mask  = ST_BUSY;
        s.value = 0;
        s.text  = "the end of the pass that met a fabric reset";
        run_steps.push_front(s);
      end
    end
  endtask

  // A re-detection START that met rst_n gets exactly one answer: its pass,
  // which the reset ends, or NO_LIST, since the reset cleared the lists.
  task automatic check_one_answer();
    result_t     r;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] reasons;
    bit          started;
    bit          refused;

    @(negedge hclk);
    wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
    status = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_IRQ_STATUS, 1'b0, '0)), r);
    events = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_ERROR, 1'b0, '0)), r);
    reasons = r.rdata;

    started = events[0];
    refused = reasons[REFUSE_NO_LIST];
    if (status[2])
      fail("START_PENDING still reads 1 long after a START that met rst_n");
    if (started && refused)
      fail("a START that met rst_n both started a pass and was refused with NO_LIST");
    else if (!started && !refused)
      fail("a START that met rst_n was neither started nor refused");
    if (events[1] != refused || reasons[2:0] != {1'b0, refused, 1'b0})
      fail($sformatf("ERROR reads %h and IRQ_STATUS %h after a START that met rst_n",
                     reasons, events));

    for (int b = 0; b < 2; b++)
      track_set(TR_IRQ_STATUS + b, $realtime, int'(events[b]), 0);
    track_set(TR_ERROR + REFUSE_NO_LIST, $realtime, int'(refused), 0);
    if (started != refused)
      note(started ? "the START that met rst_n started its pass" :
                     "the START that met rst_n was decided after the reset");
  endtask

  // A first-pass START that met rst_n around its acceptance gives exactly one
  // pass: either the one that the reset ended, reported by IRQ_STATUS.DONE, or
  // one decided after the reset, whose ready rises. Never both, and never none.
  task automatic check_across_reset();
    result_t     r;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] reasons;
    int          reads;
    bit          after;
    bit          ended;

    reads = 0;
    do begin
      @(negedge hclk);
      wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
      reads++;
    end while ((r.rdata[2] || r.rdata[8]) && reads < 100);
    if (r.rdata[2] || r.rdata[8])
      fail($sformatf("STATUS still %h after %0d reads, after a START that met rst_n", r.rdata,
                     reads));
    repeat (48)
      @(posedge clk);

    @(negedge hclk);
    wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
    status = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_IRQ_STATUS, 1'b0, '0)), r);
    events = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_ERROR, 1'b0, '0)), r);
    reasons = r.rdata;

    after = (pass_state == PS_RUNNING) && !across_ended;
    ended = events[0];
    if (after && ended)
      fail("a START that met rst_n was reported ended by the reset and then started a pass");
    else if (!after && !ended)
      fail("a START that met rst_n neither ended by the reset nor started after it");
    if (status[0] != after)
      fail($sformatf("BUSY reads %0d after a START that met rst_n, and the pass %s", status[0],
                     after ? "runs" : "ended"));
    if (status[5:4] != 2'(OUTCOME_RESET))
      fail($sformatf("OUTCOME reads %0d after a START that met rst_n, expected reset",
                     status[5:4]));
    if (reasons[2:0] != 3'd0 || events[1])
      fail($sformatf("ERROR reads %h and IRQ_STATUS %h after a START that met rst_n", reasons,
                     events));

    track_set(TR_BUSY, $realtime, int'(after), 0);
    for (int b = 0; b < 2; b++)
      track_set(TR_IRQ_STATUS + b, $realtime, int'(events[b]), 0);
    if (pass_state == PS_MAYBE)
      pass_state = PS_IDLE;
    if (after)
      list_feed(pass.count, 0, LIST_MIXED);
    across_counts[after]++;
    note(after ? "first-pass START across rst_n: decided after the reset" :
                 "first-pass START across rst_n: taken, and its pass ended by the reset");
    start_across_reset = 1'b0;
    across_ended       = 1'b0;
  endtask

  // A re-detection START completes offset ns after the last LLR beat of the
  // running first pass, whose last tone the bench holds back to time it. The
  // START gets exactly one answer, and the pass end is reported either way.
  task automatic near_end_trial(realtime offset);
    realtime     clk_edge;
    realtime     hclk_edge;
    realtime     target;
    realtime     error;
    realtime     best_error;
    realtime     write_time;
    realtime     beat_time;
    realtime     issue_time;
    realtime     feed_time;
    realtime     achieved;
    int          edges;
    int          number;
    int          reads;
    int          cycles;
    int          first_pass;
    bit          answer_busy;
    bit          started;
    bit          refused;
    string       trial;
    result_t     r;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] reasons;

    first_pass = pass.number;
    if (pass.redetect || pass_state != PS_RUNNING || pass_accepted != pass.count - 1) begin
      fail("bench: a START near a pass end needs a first pass that waits for its last tone");
      return;
    end

    // The write completes at an hclk edge and the tone is accepted at a clk
    // edge, so the pair of edges that comes closest to the offset is taken.
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge hclk);
    hclk_edge  = $realtime;
    best_error = FOREVER;
    write_time = 0.0;
    beat_time  = 0.0;
    for (int n = 3; n < 40; n++) begin
      target = hclk_edge + n * HCLK_PERIOD - offset - LATENCY_FIRST * clk_period;
      edges  = int'($floor((target - clk_edge) / clk_period + 0.5));
      error  = target - (clk_edge + edges * clk_period);
      if (error < 0)
        error = -error;
      if (clk_edge + (edges - 1) * clk_period > hclk_edge + 0.1 && error < best_error - 0.01) begin
        best_error = error;
        write_time = hclk_edge + n * HCLK_PERIOD;
        beat_time  = clk_edge + edges * clk_period;
      end
    end

    // a transfer queued before an hclk edge completes two edges later
    issue_time   = write_time - 2.5 * HCLK_PERIOD + 0.1;
    feed_time    = beat_time - clk_period + 0.2;
    start_either = 1'b1;
    if (feed_time < issue_time) begin
      #(feed_time - $realtime);
      list_feed(1, 0, LIST_MIXED);
      #(issue_time - $realtime);
      number = issue(transfer(REG_CTRL, 1'b1, 32'h1));
    end
    else begin
      #(issue_time - $realtime);
      number = issue(transfer(REG_CTRL, 1'b1, 32'h1));
      #(feed_time - $realtime);
      list_feed(1, 0, LIST_MIXED);
    end
    wait_transfer(number, r);
    start_either = 1'b0;
    cycles = 0;
    while (pass.number == first_pass && pass_accepted < pass.count && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (pass.number == first_pass && pass_accepted < pass.count)
      fail($sformatf("pass %0d did not take its last tone", first_pass));
    achieved = r.t_done - pass_last_time - LATENCY_FIRST * clk_period;
    trial    = $sformatf("START at %0.3f ns from the last LLR beat of pass %0d", achieved,
                         first_pass);
    if (achieved - offset > 0.2 || offset - achieved > 0.2)
      fail($sformatf("bench: %s, planned %0.3f ns", trial, offset));

    // the answer, then the pass end and the ready of a started pass
    reads = 0;
    do begin
      @(negedge hclk);
      wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
      reads++;
    end while (r.rdata[2] && reads < 100);
    answer_busy = r.rdata[0];
    if (r.rdata[2])
      fail($sformatf("%s: START_PENDING still reads 1 after %0d reads", trial, reads));
    cycles = 0;
    while (!either_ended && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (!either_ended)
      fail($sformatf("%s: the pass did not end", trial));
    repeat (48)
      @(posedge clk);

    @(negedge hclk);
    wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
    status = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_IRQ_STATUS, 1'b0, '0)), r);
    events = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_ERROR, 1'b0, '0)), r);
    reasons = r.rdata;
    @(negedge hclk);
    wait_transfer(issue(transfer(REG_PASSES, 1'b0, '0)), r);

    started = either_ended && pass_maybe_started;
    refused = reasons[REFUSE_BUSY];
    if (started && refused)
      fail($sformatf("%s: it both started a pass and was refused with START_BUSY", trial));
    else if (!started && !refused)
      fail($sformatf("%s: it was neither started nor refused", trial));
    if (started && !answer_busy)
      fail($sformatf("%s: START_PENDING fell while BUSY read 0, and the pass started", trial));
    if (status[0] != started)
      fail($sformatf("%s: BUSY reads %0d, and the pass %s", trial, status[0],
                     started ? "waits for its beats" : "did not start"));
    if (events[1] != refused || reasons[2:1] != 2'b00)
      fail($sformatf("%s: ERROR reads %h and IRQ_STATUS %h", trial, reasons, events));
    if (!events[0])
      fail($sformatf("%s: IRQ_STATUS.DONE is 0, so the end of pass %0d was not reported", trial,
                     first_pass));
    if (status[5:4] != 2'(OUTCOME_COMPLETE))
      fail($sformatf("%s: OUTCOME reads %0d, expected complete", trial, status[5:4]));

    track_close(TR_START_PENDING, 0, $realtime);
    track_set(TR_BUSY, $realtime, int'(status[0]), 0);
    track_set(TR_ERROR + REFUSE_BUSY, $realtime, int'(reasons[REFUSE_BUSY]), 0);
    for (int b = 0; b < 2; b++)
      track_set(TR_IRQ_STATUS + b, $realtime, int'(events[b]), 0);
    if (!started && pass_state == PS_MAYBE)
      pass_state = PS_IDLE;
    either_open = 1'b0;
    note($sformatf("%s was %s", trial, started ? "started" : "refused"));
  endtask

  task automatic run_program();
    step_t       s;
    result_t     r;
    int          count;
    int          hits;
    logic [31:0] data;

    while (run_steps.size() > 0) begin
      s = run_steps.pop_front();
      case (s.kind)
        OP_WRITE, OP_READ: begin
          @(negedge hclk);
          wait_transfer(issue(s.bus), r);
          if (!s.bus.write)
            last_read = r.rdata;
        end
        OP_ISSUE:
          batch_numbers.push_back(issue(s.bus));
        OP_WAIT_ISSUED: begin
          batch.delete();
          while (batch_numbers.size() > 0) begin
            wait_transfer(batch_numbers.pop_front(), r);
            batch.push_back(r);
          end
        end
        OP_EXPECT: begin
          if (s.first >= 0 && batch[s.first].abandoned)
            fail($sformatf("%s: the transfer was abandoned", s.text));
          else begin
            data = (s.first < 0) ? last_read : batch[s.first].rdata;
            if ((data & s.mask) != s.value)
              fail($sformatf("%s: read %h", s.text, data));
          end
        end
        OP_EXPECT_SEEN: begin
          hits = 0;
          foreach (batch[i])
            if (!batch[i].abandoned && (batch[i].rdata & s.mask) == s.value)
              hits++;
          if (hits == 0)
            fail(s.text);
        end
        OP_WAIT_STATUS: begin
          count = 0;
          do begin
            @(negedge hclk);
            wait_transfer(issue(transfer(REG_STATUS, 1'b0, '0)), r);
            count++;
          end while ((r.rdata & s.mask) != s.value && count <= s.first);
          if ((r.rdata & s.mask) != s.value)
            fail($sformatf("STATUS still %h after %0d reads waiting for %s", r.rdata, s.first,
                           s.text));
        end
        OP_HCLK:
          repeat (s.first) @(posedge hclk);
        OP_CLK:
          repeat (s.first) @(posedge clk);
        OP_DELAY:
          #(s.delay);
        OP_NEGEDGE:
          @(negedge hclk);
        OP_POSEDGE:
          @(posedge hclk);
        OP_POSEDGE_CLK:
          @(posedge clk);
        OP_FEED_LIST:
          list_feed(s.first, s.second, s.third);
        OP_FEED_APRI: begin
          apri_total = 0;
          apri_sent  = 0;
          apri_held  = -1;
          apri_gap   = s.second;
          apri_style = s.third;
          apri_total = (s.first < 0) ? stored_count : s.first;
        end
        OP_WAIT_ACCEPTED: begin
          count = 0;
          while (pass_accepted < s.first && count < 20000) begin
            @(posedge clk);
            count++;
          end
          if (pass_accepted < s.first)
            fail($sformatf("pass %0d took only %0d of %0d tones", pass.number, pass_accepted,
                           s.first));
        end
        OP_RST_N:
          rst_n = s.first[0];
        OP_HRESETN:
          hresetn = s.first[0];
        OP_PRESENT:
          present_in_reset = s.first[0];
        OP_MAYBE: begin
          start_may_be_lost = s.first[0];
          if (s.first[0])
            pass_maybe_started = 1'b0;
        end
        OP_RESOLVE:
          resolve_start();
        OP_MEETS_RESET:
          start_meets_reset = s.first[0];
        OP_ONE_ANSWER:
          check_one_answer();
        OP_NEAR_END:
          near_end_trial(s.delay);
        OP_DIRECT:
          ready_direct = s.first[0];
        OP_ACROSS:
          start_across_reset = 1'b1;
        OP_ACROSS_CHECK:
          check_across_reset();
        OP_ACROSS_BOTH:
          if (across_counts[0] == 0 || across_counts[1] == 0)
            fail($sformatf("bench: of the STARTs that met rst_n, %0d ended by the reset and %0d started after it, so the sweep missed one side",
                           across_counts[0], across_counts[1]));
        OP_EARLY: begin
          if (s.first >= 0 && early_taken - early_mark != s.first)
            fail($sformatf("bench: %0d transfers taken before the slave left reset, expected %0d",
                           early_taken - early_mark, s.first));
          early_mark = early_taken;
        end
        OP_NOISE: begin
          list_noise = s.first[0];
          apri_noise = s.second[0];
        end
        OP_SCRIPT:
          if (s.first == 0)
            list_script.push_back(example_list());
          else
            apri_script.push_back(example_apri());
        OP_FIGURE:
          $display("FIGURE candidates_per_cycle %0.3f",
                   real'(figure_candidates) / real'(figure_cycles));
        default:
          fail($sformatf("bench: unknown step %0d", s.kind));
      endcase
    end
  endtask

  // ==========================================================================
  // Worked example
  // ==========================================================================

  // Case of the specification's worked example (design review, R1): two
  // labels, La of +96 on bit 0 and -128 on bits 1 to 4.
  function automatic list_beat_t example_list();
    list_beat_t beat;

    for (int i = 0; i < LIST_LEN; i++) begin
      beat[LABEL_BITS*i +: LABEL_BITS] = (i % 2 == 0) ? 32'h0 : 32'h1;
      beat[LABEL_BITS*LIST_LEN + DIST_BITS*i +: DIST_BITS] =
        (i < 2) ? ((i == 0) ? 16'd63900 : 16'd65500) : 16'd65535;
    end
    return beat;
  endfunction

  function automatic llr_beat_t example_apri();
    llr_beat_t beat;

    beat = '0;
    beat[7:0] = 8'd96;
    for (int k = 1; k <= 4; k++)
      beat[8*k +: 8] = 8'h80;
    return beat;
  endfunction

  // ==========================================================================
  // Run scripts
  // ==========================================================================

  // Runs are built as lists of steps by class methods and executed by one
  // loop. The simulator inlines every function and task into its caller, and
  // the runs written as direct calls took minutes to compile.
  class Script;

    step_t steps [$];

    function void add(int kind, int first = 0, int second = 0, int third = 0);
      step_t s;

      s.kind   = kind;
      s.first  = first;
      s.second = second;
      s.third  = third;
      s.mask   = '0;
      s.value  = '0;
      s.bus    = transfer(12'h0, 1'b0, '0);
      s.delay  = 0.0;
      s.text   = "";
      steps.push_back(s);
    endfunction

    // bus steps
    function void reg_write(logic [11:0] addr, logic [31:0] data);
      add(OP_WRITE);
      steps[$].bus = transfer(addr, 1'b1, data);
    endfunction

    function void reg_read(logic [11:0] addr);
      add(OP_READ);
      steps[$].bus = transfer(addr, 1'b0, '0);
    endfunction

    function void read_all();
      for (int a = 0; a <= 12; a++)
        reg_read(12'(a * 4));
    endfunction

    function void queue_transfer(transfer_t t);
      add(OP_ISSUE);
      steps[$].bus = t;
    endfunction

    function void queue_read(logic [11:0] addr);
      queue_transfer(transfer(addr, 1'b0, '0));
    endfunction

    function void queue_write(logic [11:0] addr, logic [31:0] data);
      queue_transfer(transfer(addr, 1'b1, data));
    endfunction

    function void wait_queued();
      add(OP_WAIT_ISSUED);
    endfunction

    // which is a transfer of the last queued batch, or -1 for the last read
    function void expect_bits(int which, logic [31:0] mask, logic [31:0] value,
                                        string text);
      add(OP_EXPECT, which);
      steps[$].mask  = mask;
      steps[$].value = value;
      steps[$].text  = text;
    endfunction

    function void expect_seen(logic [31:0] mask, logic [31:0] value, string text);
      add(OP_EXPECT_SEEN);
      steps[$].mask  = mask;
      steps[$].value = value;
      steps[$].text  = text;
    endfunction

    function void wait_status(logic [31:0] mask, logic [31:0] value, int limit,
                                        string text);
      add(OP_WAIT_STATUS, limit);
      steps[$].mask  = mask;
      steps[$].value = value;
      steps[$].text  = text;
    endfunction

    // timing steps
    function void hclk_cycles(int n);
      add(OP_HCLK, n);
    endfunction

    function void clk_cycles(int n);
      add(OP_CLK, n);
    endfunction

    function void delay(realtime ns);
      add(OP_DELAY);
      steps[$].delay = ns;
    endfunction

    function void at_negedge();
      add(OP_NEGEDGE);
    endfunction

    function void at_posedge();
      add(OP_POSEDGE);
    endfunction

    function void at_clk();
      add(OP_POSEDGE_CLK);
    endfunction

    // stream and reset steps
    function void feed_list(int count, int gap, int style);
      add(OP_FEED_LIST, count, gap, style);
    endfunction

    function void feed_apri(int count, int gap, int style);
      add(OP_FEED_APRI, count, gap, style);
    endfunction

    function void stop_streams();
      feed_list(0, 0, LIST_MIXED);
      feed_apri(0, 0, APRI_MIXED);
    endfunction

    function void wait_accepted(int tones);
      add(OP_WAIT_ACCEPTED, tones);
    endfunction

    function void set_rst_n(bit level);
      add(OP_RST_N, int'(level));
    endfunction

    function void set_hresetn(bit level);
      add(OP_HRESETN, int'(level));
    endfunction

    // pass steps
    function logic [31:0] config_word(bit redetect, int qam_bits, int llr_shift,
                                                int llr_clip);
      return {9'd0, 7'(llr_clip), 5'd0, 3'(llr_shift), 2'd0, 2'(qam_bits), 3'd0, redetect};
    endfunction

    function void start(bit redetect, int qam_bits, int llr_shift, int llr_clip,
                                  int count);
      reg_write(REG_CONFIG, config_word(redetect, qam_bits, llr_shift, llr_clip));
      reg_write(REG_TONES, count);
      reg_write(REG_CTRL, 32'h1);
      wait_status(ST_START_PENDING, 0, 100, "the answer to START");
    endfunction

    function void wait_pass_end();
      wait_status(ST_BUSY, 0, 3000, "the pass end");
      hclk_cycles(20);
    endfunction

    function void check_after_pass();
      reg_read(REG_STATUS);
      reg_read(REG_ERROR);
      reg_read(REG_IRQ_STATUS);
      for (int a = 0; a < 5; a++)
        reg_read(REG_LIST_BEATS + 12'(a * 4));
    endfunction

    function void start_near_end(realtime offset);
      add(OP_NEAR_END);
      steps[$].delay = offset;
    endfunction

    function void clear_events();
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_write(REG_ERROR, 32'h7);
    endfunction

    // A fabric reset whose first queued transfer is offered for hclk edge 1,
    // 2 or 3 after hresetn rises. The slave is still in reset at edges 1 and
    // 2, and with HREADY wired from HREADYOUT the bus takes it at edge 3.
    function void release_begin(int taken, bit direct);
      add(OP_DIRECT, int'(direct));
      add(OP_EARLY, -1);
      delay(0.3);
      set_hresetn(1'b0);
      hclk_cycles(3);
      at_negedge();
      if (taken == 1)
        add(OP_PRESENT, 1);
      if (taken == 3) begin
        delay(0.2);
        set_hresetn(1'b1);
        at_posedge();
        delay(0.1);
      end
    endfunction

    function void release_end(int taken, bit direct);
      if (taken < 3) begin
        at_posedge();
        at_negedge();
        delay(0.2);
        set_hresetn(1'b1);
        add(OP_PRESENT, 0);
      end
      wait_queued();
      add(OP_EARLY, (taken < 3 && !direct) ? 1 : 0);
    endfunction

    // One complete pass: stimulus, START, end and a read of every status
    // register. A re-detection's tone count is that of the last first pass.
    function void full_pass(bit redetect, int qam_bits, int llr_shift, int llr_clip,
                                 int count, int gap, int style, bit early);
      if (early) begin
        if (redetect)
          feed_apri(-1, gap, style);
        else
          feed_list(count, gap, style);
      end
      start(redetect, qam_bits, llr_shift, llr_clip, count);
      if (!early) begin
        if (redetect)
          feed_apri(-1, gap, style);
        else
          feed_list(count, gap, style);
      end
      wait_pass_end();
      check_after_pass();
      clear_events();
    endfunction

    function void build_workload();
      full_pass(1'b0, 3, 2, 100, MAX_TONES, 0, LIST_MIXED, 1'b1);
      for (int r = 0; r < 3; r++)
        full_pass(1'b1, r, r + 1, 40 + 30 * r, 0, 0, APRI_MIXED, 1'b1);
      add(OP_FIGURE);
    endfunction

    function void build_bubbles();
      add(OP_NOISE, 1, 1);
      for (int round = 0; round < 3; round++) begin
        full_pass(1'b0, $urandom_range(3), $urandom_range(7), $urandom_range(127),
             $urandom_range(400, 100), 20 + 15 * round, LIST_MIXED, round != 1);
        for (int r = 0; r < 2; r++)
          full_pass(1'b1, $urandom_range(3), $urandom_range(7), $urandom_range(127), 0, 25 + 20 * r,
               (r == 0) ? APRI_MIXED : APRI_UNIFORM, r == 0);
      end
    endfunction

    function void build_qam();
      int clips [4] = '{0, 127, 37, 90};

      for (int qam = 0; qam < 4; qam++) begin
        full_pass(1'b0, qam, qam * 2, clips[qam], 40 + qam, 0, LIST_MIXED, 1'b1);
        full_pass(1'b1, 3 - qam, 0, clips[3 - qam], 0, 0, APRI_MIXED, 1'b1);
        full_pass(1'b1, qam, 7, 127, 5, 10, APRI_UNIFORM, 1'b1);
        full_pass(1'b1, qam, 3, 0, 2049, 0, APRI_ZERO, 1'b1);
      end
    endfunction

    function void build_counts();
      full_pass(1'b0, 1, 1, 64, 1, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 0, 2, 30, 7, 0, APRI_MIXED, 1'b1);
      full_pass(1'b1, 2, 4, 100, 0, 0, APRI_MIXED, 1'b0);
      full_pass(1'b0, 2, 3, 50, 13, 0, LIST_MIXED, 1'b0);
      full_pass(1'b1, 0, 1, 20, 1, 0, APRI_MIXED, 1'b1);
      full_pass(1'b0, 3, 0, 127, 8, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 3, 5, 3, 8, 0, APRI_STRONG, 1'b1);
      full_pass(1'b0, 3, 2, 80, 9, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 1, 2, 80, 9, 0, APRI_MIXED, 1'b1);
      full_pass(1'b0, 3, 4, 90, MAX_TONES, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 3, 4, 90, 1, 0, APRI_MIXED, 1'b1);

      // every count bit below the largest count
      full_pass(1'b0, 2, 1, 70, MAX_TONES - 1, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 0, 3, 45, 0, 0, APRI_MIXED, 1'b1);
    endfunction

    function void build_strong();
      add(OP_SCRIPT, 0);
      full_pass(1'b0, 3, 7, 127, 256, 0, LIST_STRONG, 1'b1);
      add(OP_SCRIPT, 1);
      full_pass(1'b1, 0, 7, 20, 0, 0, APRI_STRONG, 1'b1);
      full_pass(1'b1, 0, 7, 127, 0, 0, APRI_STRONG, 1'b1);
      full_pass(1'b1, 0, 7, 0, 0, 5, APRI_UNIFORM, 1'b1);
      full_pass(1'b1, 0, 0, 127, 0, 0, APRI_STRONG, 1'b1);
      full_pass(1'b0, 2, 7, 127, 96, 0, LIST_STRONG, 1'b1);
      full_pass(1'b1, 3, 7, 64, 0, 0, APRI_STRONG, 1'b1);
      full_pass(1'b1, 3, 6, 127, 0, 0, APRI_UNIFORM, 1'b1);
    endfunction

    function void build_rst_det();
      reg_write(REG_IRQ_ENABLE, 32'h1);

      // rst_n in a first pass, then START and STATUS in the first hclk cycles
      feed_list(600, 0, LIST_MIXED);
      start(1'b0, 1, 3, 50, 600);
      wait_accepted(200);
      at_negedge();
      delay(0.4);
      set_rst_n(1'b0);
      wait_status(ST_DET_RESET, ST_DET_RESET, 12, "DET_RESET");
      hclk_cycles(8);
      read_all();
      reg_write(REG_CONFIG, config_word(1'b0, 2, 1, 70));
      reg_write(REG_TONES, 100);
      feed_list(100, 0, LIST_MIXED);
      at_negedge();
      queue_write(REG_CTRL, 32'h1);
      queue_read(REG_STATUS);
      at_posedge();
      at_negedge();
      delay(0.3);
      set_rst_n(1'b1);
      wait_queued();
      expect_bits(1, ST_START_PENDING | ST_DET_RESET | ST_BUSY, ST_START_PENDING | ST_DET_RESET,
                  "STATUS right after a START in the first hclk cycle after rst_n");
      wait_status(ST_START_PENDING, 0, 100, "the answer to START after the reset");
      wait_pass_end();
      check_after_pass();
      clear_events();

      // rst_n in a re-detection, then STATUS and START in the first hclk cycles
      feed_apri(-1, 10, APRI_MIXED);
      start(1'b1, 0, 2, 40, 0);
      wait_accepted(50);
      delay(0.7);
      set_rst_n(1'b0);
      wait_status(ST_DET_RESET, ST_DET_RESET, 12, "DET_RESET");
      hclk_cycles(5);
      read_all();
      stop_streams();
      at_negedge();
      queue_read(REG_STATUS);
      queue_write(REG_CTRL, 32'h1);
      at_posedge();
      at_negedge();
      delay(0.9);
      set_rst_n(1'b1);
      wait_queued();
      expect_bits(0, ST_DET_RESET | ST_LIST_STORED | ST_BUSY, ST_DET_RESET,
                  "STATUS in the first hclk cycle after rst_n");
      wait_status(ST_START_PENDING, 0, 100, "the answer to START after the reset");
      hclk_cycles(4);
      reg_read(REG_ERROR);
      expect_bits(-1, 32'h7, 32'h2, "ERROR after a re-detection START that followed a reset");
      check_after_pass();
      clear_events();

      // one-cycle pulse in a first pass, seen by back-to-back STATUS reads
      full_pass(1'b0, 3, 2, 60, 50, 0, LIST_MIXED, 1'b1);
      feed_list(400, 0, LIST_MIXED);
      start(1'b0, 0, 0, 10, 400);
      wait_accepted(120);
      at_negedge();
      for (int i = 0; i < 12; i++)
        queue_read(REG_STATUS);
      at_clk();
      delay(0.2);
      set_rst_n(1'b0);
      at_clk();
      delay(0.2);
      set_rst_n(1'b1);
      wait_queued();
      expect_seen(ST_DET_RESET, ST_DET_RESET, "no STATUS read saw DET_RESET after a one-cycle rst_n pulse");
      stop_streams();
      wait_status(ST_DET_RESET, 0, 60, "the end of the reset pulse");
      hclk_cycles(10);
      read_all();
      clear_events();

      // resets of different lengths at every lane phase of a full-rate pass
      for (int phase = 0; phase < 8; phase++) begin
        feed_list(200, 0, LIST_MIXED);
        start(1'b0, phase % 4, phase, 16 * phase, 200);
        wait_accepted(40 + phase);
        delay(0.1 + 0.12 * phase);
        set_rst_n(1'b0);
        clk_cycles(1 + phase);
        delay(0.37);
        set_rst_n(1'b1);
        stop_streams();
        wait_status(ST_DET_RESET, 0, 60, "the end of the detector reset");
        read_all();
        clear_events();
      end

      // a counter read that is waiting when the detector enters reset
      full_pass(1'b0, 1, 1, 30, 30, 0, LIST_MIXED, 1'b1);
      at_negedge();
      queue_read(REG_LIST_BEATS);
      at_posedge();
      at_posedge();
      delay(0.1);
      set_rst_n(1'b0);
      wait_queued();
      expect_bits(0, 32'hFFFF_FFFF, 0, "LIST_BEATS read when the detector entered reset");
      reg_write(REG_CTRL, 32'h2);
      clk_cycles(20);
      reg_read(REG_STATUS);
      expect_bits(-1, ST_ABORT_PENDING | ST_DET_RESET, ST_ABORT_PENDING | ST_DET_RESET,
                  "STATUS after an ABORT written during a detector reset");
      set_rst_n(1'b1);
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to an ABORT written during a reset");
      wait_status(ST_DET_RESET, 0, 60, "the end of the detector reset");

      // a short pulse with no pass running clears the stored lists
      full_pass(1'b0, 2, 1, 20, 24, 0, LIST_MIXED, 1'b1);
      at_clk();
      delay(0.3);
      set_rst_n(1'b0);
      at_clk();
      delay(0.1);
      set_rst_n(1'b1);
      wait_status(ST_DET_RESET | ST_LIST_STORED, 0, 60, "the end of a reset pulse");
      hclk_cycles(10);
      read_all();
      start(1'b1, 0, 1, 1, 0);
      hclk_cycles(4);
      check_after_pass();
      clear_events();

      // rst_n swept across the answer to a re-detection START
      for (int trial = 0; trial < 40; trial++) begin
        full_pass(1'b0, trial % 4, 1, 30, 1, 0, LIST_MIXED, 1'b1);
        reg_write(REG_CONFIG, config_word(1'b1, 0, 2, 40));
        add(OP_MEETS_RESET, 1);
        reg_write(REG_CTRL, 32'h1);
        delay(0.1 + 0.23 * trial);
        set_rst_n(1'b0);
        clk_cycles(1 + trial % 2);
        delay(0.2);
        set_rst_n(1'b1);
        wait_status(ST_DET_RESET | ST_START_PENDING, 0, 60, "the end of the reset");
        hclk_cycles(40);
        add(OP_ONE_ANSWER);
        add(OP_MEETS_RESET, 0);
        check_after_pass();
        clear_events();
      end

      // rst_n swept across the acceptance of a first-pass START. The request
      // rises at the hclk edge that completes the write, and the detector
      // raises BUSY and its acknowledge at the fourth clk edge after it. The
      // wait before the write moves the hclk phase against clk.
      for (int trial = 0; trial < ACROSS_TRIALS; trial++) begin
        across_write(trial);
        clk_cycles(2 + trial % 6);
        delay(0.2);
        set_rst_n(1'b0);
        clk_cycles(1 + (trial / 6) % 2);
        delay(0.2);
        set_rst_n(1'b1);
        across_answer();
      end
      add(OP_ACROSS_BOTH);
    endfunction

    // A pulse on rst_n with no clk edge inside it, started at a fixed offset
    // after a rising clk edge. Offsets and widths add up to at most 0.95 ns,
    // within the shortest clk period that the bench runs.
    function void short_pulse(realtime offset, realtime width);
      at_clk();
      delay(offset);
      set_rst_n(1'b0);
      delay(width);
      set_rst_n(1'b1);
    endfunction

    // After a short pulse in a pass: the stream's valid stays high for 40
    // cycles, in which no ready and no LLR beat may come.
    function void after_short_pulse();
      clk_cycles(40);
      stop_streams();
      wait_status(ST_DET_RESET, 0, 60, "the end of a pulse with no clk edge");
      read_all();
      clear_events();
    endfunction

    // A first-pass START written for a trial of a sweep of rst_n across its
    // acceptance, up to the third hclk edge after the write
    function void across_write(int trial);
      reg_write(REG_CONFIG, config_word(1'b0, trial % 4, 2, 25 + trial));
      reg_write(REG_TONES, 12 + trial % 5);
      add(OP_ACROSS);
      hclk_cycles(trial / 6);
      at_negedge();
      queue_write(REG_CTRL, 32'h1);
      for (int e = 0; e < 3; e++)
        at_posedge();
    endfunction

    // The answer to a START that met rst_n, and the end of its pass
    function void across_answer();
      wait_queued();
      add(OP_ACROSS_CHECK);
      wait_pass_end();
      check_after_pass();
      clear_events();
    endfunction

    function void build_rst_short();
      realtime offsets [8] = '{0.03, 0.10, 0.25, 0.40, 0.55, 0.70, 0.85, 0.50};
      realtime widths  [8] = '{0.90, 0.02, 0.60, 0.10, 0.35, 0.20, 0.05, 0.45};

      // in a first pass at full rate, with LLR beats on their way out and
      // list_valid held high after the pulse
      for (int trial = 0; trial < 8; trial++) begin
        feed_list(200, 0, LIST_MIXED);
        start(1'b0, trial % 4, trial, 10 + 12 * trial, 200);
        wait_accepted(30 + trial);
        short_pulse(offsets[trial], widths[trial]);
        after_short_pulse();
      end

      // in a re-detection at full rate, with apri_valid held high
      for (int trial = 0; trial < 8; trial++) begin
        full_pass(1'b0, trial % 4, 1, 30, 24, 0, LIST_MIXED, 1'b1);
        feed_apri(-1, 0, APRI_MIXED);
        start(1'b1, trial % 4, 2, 40, 0);
        wait_accepted(12 + trial);
        short_pulse(offsets[7 - trial], widths[7 - trial]);
        after_short_pulse();
      end

      // swept across the acceptance of a first-pass START, as in build_rst_det
      for (int trial = 0; trial < 24; trial++) begin
        across_write(trial);
        clk_cycles(1 + trial % 6);
        short_pulse(0.1 + 0.03 * trial, 0.1);
        across_answer();
      end
      add(OP_ACROSS_BOTH);
    endfunction

    function void build_rst_fab();
      // hresetn mid-pass and during a counter read, START in the first cycle after
      feed_list(800, 0, LIST_MIXED);
      start(1'b0, 2, 2, 77, 800);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      reg_write(REG_CTRL, 32'h1);
      wait_status(ST_START_PENDING, 0, 100, "a refused START");
      reg_write(REG_CONFIG, config_word(1'b1, 3, 5, 99));
      wait_accepted(150);
      at_negedge();
      queue_read(REG_LLR_BEATS);
      hclk_cycles(3);
      delay(0.6);
      set_hresetn(1'b0);
      hclk_cycles(5);
      wait_queued();
      at_negedge();
      add(OP_PRESENT, 1);
      queue_write(REG_CTRL, 32'h1);
      queue_read(REG_STATUS);
      at_posedge();
      at_negedge();
      delay(0.2);
      set_hresetn(1'b1);
      add(OP_PRESENT, 0);
      wait_queued();
      expect_bits(1, ST_BUSY, ST_BUSY, "STATUS after a fabric reset in mid-pass");
      wait_status(ST_START_PENDING, 0, 100, "the answer to START after the fabric reset");
      read_all();
      wait_pass_end();
      check_after_pass();
      clear_events();

      // hresetn in the data phase of a START write, or one to five cycles after it
      for (int trial = 0; trial < 12; trial++) begin
        reg_write(REG_CONFIG, config_word(1'b0, trial % 4, trial % 8, 20 + trial));
        reg_write(REG_TONES, 20 + trial);
        feed_list(20 + trial, 0, LIST_MIXED);
        add(OP_MAYBE, 1);
        if (trial < 2) begin
          at_negedge();
          queue_write(REG_CTRL, 32'h1);
          at_posedge();
          at_posedge();
          delay(0.4 + 0.9 * trial);
          set_hresetn(1'b0);
          wait_queued();
        end
        else begin
          reg_write(REG_CTRL, 32'h1);
          hclk_cycles((trial - 2) / 2);
          delay(0.3 + 0.6 * (trial % 2));
          set_hresetn(1'b0);
        end
        add(OP_MAYBE, 0);
        hclk_cycles(3);
        delay(0.4);
        set_hresetn(1'b1);
        clk_cycles(150);
        add(OP_RESOLVE);
        check_after_pass();
        read_all();
        clear_events();
      end

      // hresetn alone while idle with lists stored, re-detection right after
      full_pass(1'b0, 1, 2, 33, 64, 0, LIST_MIXED, 1'b1);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      delay(0.3);
      set_hresetn(1'b0);
      hclk_cycles(4);
      at_negedge();
      add(OP_PRESENT, 1);
      queue_write(REG_CONFIG, config_word(1'b1, 0, 3, 45));
      queue_write(REG_CTRL, 32'h1);
      queue_read(REG_STATUS);
      at_posedge();
      at_negedge();
      delay(0.1);
      set_hresetn(1'b1);
      add(OP_PRESENT, 0);
      feed_apri(-1, 0, APRI_MIXED);
      wait_queued();
      wait_status(ST_START_PENDING, 0, 100, "the answer to START after the fabric reset");
      wait_pass_end();
      check_after_pass();
      clear_events();

      // transfers offered in each of the first cycles after hresetn rises,
      // through an interconnect and with HREADY wired from HREADYOUT
      for (int trial = 0; trial < 6; trial++) begin
        int  taken;
        bit  direct;

        taken  = 1 + trial % 3;
        direct = trial >= 3;
        release_begin(taken, direct);
        queue_write(REG_CONFIG, 32'h0035_0621 + 32'(trial << 8));
        queue_read(REG_CONFIG);
        queue_read(REG_ID);
        release_end(taken, direct);
        expect_bits(1, CONFIG_MASK, (32'h0035_0621 + 32'(trial << 8)) & CONFIG_MASK,
                    "CONFIG written in the first cycles after hresetn");

        release_begin(taken, direct);
        queue_read(REG_ID);
        queue_read(REG_TONES);
        release_end(taken, direct);
        expect_bits(0, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycles after hresetn");

        release_begin(taken, direct);
        queue_read(REG_PASSES);
        queue_read(REG_LLR_BEATS);
        release_end(taken, direct);

        release_begin(taken, direct);
        queue_write(12'h100, 32'h1);
        queue_read(REG_ID);
        release_end(taken, direct);

        // START on the reset values is refused for its count
        release_begin(taken, direct);
        queue_write(REG_CTRL, 32'h1);
        release_end(taken, direct);
        wait_status(ST_START_PENDING, 0, 100, "the answer to START in the first cycles after hresetn");
        reg_read(REG_ERROR);
        expect_bits(-1, 32'h7, 32'h4, "ERROR after START in the first cycles after hresetn");
        clear_events();

        // configuration and START from the first cycle, then the pass runs
        release_begin(taken, direct);
        queue_write(REG_TONES, 16 + trial);
        queue_write(REG_CONFIG, config_word(1'b0, trial % 4, trial + 1, 30 + trial));
        queue_write(REG_CTRL, 32'h1);
        release_end(taken, direct);
        feed_list(16 + trial, 0, LIST_MIXED);
        wait_status(ST_START_PENDING, 0, 100, "the answer to START after the fabric reset");
        wait_pass_end();
        check_after_pass();
        clear_events();
      end

      // A START seen during the reset and then held off by HREADY still
      // belongs to the master, so the slave carries it out once, when taken.
      release_begin(1, 1'b0);
      queue_write(REG_CTRL, 32'h1);
      at_posedge();
      at_posedge();
      delay(0.1);
      add(OP_DIRECT, 1);
      hclk_cycles(2);
      at_negedge();
      delay(0.2);
      set_hresetn(1'b1);
      add(OP_PRESENT, 0);
      wait_queued();
      add(OP_EARLY, 0);
      wait_status(ST_START_PENDING, 0, 100, "the answer to START held off by HREADY");
      reg_read(REG_ERROR);
      expect_bits(-1, 32'h7, 32'h4, "ERROR after a START held off by HREADY in reset");
      clear_events();
      add(OP_DIRECT, 0);
    endfunction

    function void build_abort();
      reg_write(REG_IRQ_ENABLE, 32'h3);

      // aborted first pass after a complete one
      full_pass(1'b0, 3, 1, 50, 100, 0, LIST_MIXED, 1'b1);
      feed_list(1500, 0, LIST_MIXED);
      start(1'b0, 1, 2, 60, 1500);
      wait_accepted(300);
      at_negedge();
      queue_write(REG_CTRL, 32'h2);
      queue_read(REG_STATUS);
      wait_queued();
      expect_bits(1, ST_ABORT_PENDING, ST_ABORT_PENDING, "STATUS right after ABORT");
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      stop_streams();
      wait_pass_end();
      check_after_pass();
      clear_events();
      start(1'b1, 3, 1, 50, 0);
      hclk_cycles(4);
      check_after_pass();
      clear_events();

      // aborted re-detection keeps the lists
      full_pass(1'b0, 2, 3, 70, 200, 0, LIST_MIXED, 1'b1);
      feed_apri(-1, 30, APRI_MIXED);
      start(1'b1, 0, 2, 30, 0);
      wait_accepted(80);
      reg_write(REG_CTRL, 32'h2);
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      stop_streams();
      wait_pass_end();
      check_after_pass();
      clear_events();
      full_pass(1'b1, 0, 4, 100, 0, 0, APRI_MIXED, 1'b1);

      // ABORT with no pass, and START with ABORT in one write
      reg_write(REG_CTRL, 32'h2);
      reg_read(REG_STATUS);
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      reg_write(REG_CONFIG, config_word(1'b0, 1, 1, 1));
      reg_write(REG_TONES, 10);
      feed_list(10, 0, LIST_MIXED);
      reg_write(REG_CTRL, 32'h3);
      reg_read(REG_STATUS);
      expect_bits(-1, ST_START_PENDING, 0, "STATUS after START with ABORT in one write");
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      clk_cycles(100);
      check_after_pass();
      stop_streams();

      // START with ABORT in one write while a pass runs
      feed_list(400, 0, LIST_MIXED);
      start(1'b0, 3, 1, 9, 400);
      wait_accepted(100);
      reg_write(REG_CTRL, 32'h3);
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      stop_streams();
      wait_pass_end();
      check_after_pass();
      clear_events();

      // an ABORT in every cycle
      feed_list(500, 0, LIST_MIXED);
      start(1'b0, 2, 0, 99, 500);
      wait_accepted(64);
      at_negedge();
      for (int i = 0; i < 10; i++)
        queue_write(REG_CTRL, 32'h2);
      wait_queued();
      wait_status(ST_ABORT_PENDING, 0, 100, "the answers to an ABORT in every cycle");
      stop_streams();
      wait_pass_end();
      check_after_pass();
      clear_events();

      // ABORT while the last beats drain, in both kinds
      full_pass(1'b0, 1, 2, 44, 64, 0, LIST_MIXED, 1'b1);
      feed_list(64, 0, LIST_MIXED);
      start(1'b0, 2, 3, 55, 64);
      wait_accepted(64);
      at_negedge();
      queue_write(REG_CTRL, 32'h2);
      wait_queued();
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT in the drain");
      wait_pass_end();
      check_after_pass();
      clear_events();
      start(1'b1, 0, 1, 5, 0);
      hclk_cycles(4);
      check_after_pass();
      clear_events();
      full_pass(1'b0, 3, 1, 66, 40, 0, LIST_MIXED, 1'b1);
      feed_apri(-1, 0, APRI_MIXED);
      start(1'b1, 0, 2, 77, 0);
      wait_accepted(40);
      at_negedge();
      queue_write(REG_CTRL, 32'h2);
      wait_queued();
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT in the drain");
      wait_pass_end();
      check_after_pass();
      clear_events();
      full_pass(1'b1, 0, 3, 88, 0, 0, APRI_MIXED, 1'b1);

      // ABORT then START while the aborted pass drains
      full_pass(1'b0, 0, 1, 12, 48, 0, LIST_MIXED, 1'b1);
      feed_apri(-1, 0, APRI_MIXED);
      start(1'b1, 0, 1, 12, 0);
      wait_accepted(20);
      at_negedge();
      queue_write(REG_CTRL, 32'h2);
      queue_write(REG_CTRL, 32'h1);
      wait_queued();
      wait_status(ST_ABORT_PENDING | ST_START_PENDING, 0, 100, "the answers to ABORT and START");
      stop_streams();
      wait_pass_end();
      check_after_pass();
      clear_events();
    endfunction

    function void build_refusals();
      reg_write(REG_IRQ_ENABLE, 32'h2);

      // refusals while idle, and write-1-to-clear
      start(1'b1, 0, 0, 0, 5);
      hclk_cycles(3);
      check_after_pass();
      reg_write(REG_ERROR, 32'h2);
      reg_read(REG_ERROR);
      reg_read(REG_IRQ_STATUS);
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_read(REG_IRQ_STATUS);
      start(1'b1, 0, 0, 0, 0);
      start(1'b0, 3, 1, 1, 0);
      start(1'b0, 3, 1, 1, MAX_TONES + 1);
      start(1'b0, 3, 1, 1, 4095);
      hclk_cycles(3);
      check_after_pass();
      reg_write(REG_ERROR, 32'h4);
      reg_read(REG_ERROR);
      reg_write(REG_ERROR, 32'h0);
      reg_read(REG_ERROR);
      clear_events();

      // refusals while busy leave the running pass alone
      feed_list(300, 0, LIST_MIXED);
      start(1'b0, 2, 2, 22, 300);
      wait_accepted(40);
      start(1'b1, 1, 1, 1, 0);
      start(1'b0, 1, 1, 1, 0);
      start(1'b0, 0, 7, 127, 12);
      hclk_cycles(2);
      reg_read(REG_ERROR);
      wait_pass_end();
      check_after_pass();
      clear_events();

      // START while START_PENDING is 1
      reg_write(REG_CONFIG, config_word(1'b0, 1, 2, 33));
      reg_write(REG_TONES, 40);
      feed_list(40, 0, LIST_MIXED);
      at_negedge();
      queue_write(REG_CTRL, 32'h1);
      queue_write(REG_CTRL, 32'h1);
      queue_read(REG_ERROR);
      wait_queued();
      expect_bits(2, 32'h7, 32'h1, "ERROR right after START while START_PENDING");
      wait_status(ST_START_PENDING, 0, 100, "the answer to START");
      wait_pass_end();
      check_after_pass();
      clear_events();

      // a START in every cycle while a pass runs, then from idle
      feed_list(300, 0, LIST_MIXED);
      start(1'b0, 3, 1, 40, 300);
      wait_accepted(30);
      at_negedge();
      for (int i = 0; i < 24; i++)
        queue_write(REG_CTRL, 32'h1);
      wait_queued();
      wait_status(ST_START_PENDING, 0, 100, "the answers to a START in every cycle");
      hclk_cycles(4);
      reg_read(REG_ERROR);
      expect_bits(-1, 32'h7, 32'h1, "ERROR after a START in every cycle during a pass");
      wait_pass_end();
      check_after_pass();
      clear_events();
      reg_write(REG_CONFIG, config_word(1'b0, 2, 2, 50));
      reg_write(REG_TONES, 64);
      feed_list(64, 0, LIST_MIXED);
      at_negedge();
      for (int i = 0; i < 16; i++)
        queue_write(REG_CTRL, 32'h1);
      wait_queued();
      wait_status(ST_START_PENDING, 0, 100, "the answers to a START in every cycle");
      wait_pass_end();
      check_after_pass();
      clear_events();

      // START and ABORT in one write is an ABORT alone
      reg_write(REG_TONES, 0);
      reg_write(REG_CTRL, 32'h3);
      reg_read(REG_STATUS);
      wait_status(ST_ABORT_PENDING, 0, 100, "the answer to ABORT");
      hclk_cycles(20);
      check_after_pass();

      // refused first-pass STARTs leave the count and bits per layer of the
      // last first pass to the re-detections
      full_pass(1'b0, 1, 2, 40, 160, 0, LIST_MIXED, 1'b1);
      start(1'b0, 3, 1, 1, 0);
      start(1'b0, 0, 5, 9, 4095);
      clear_events();
      full_pass(1'b1, 2, 3, 70, 0, 0, APRI_MIXED, 1'b1);
      feed_apri(-1, 50, APRI_MIXED);
      start(1'b1, 0, 2, 60, 0);
      wait_accepted(8);
      start(1'b0, 3, 0, 0, 100);
      start(1'b0, 2, 4, 8, 4095);
      wait_pass_end();
      check_after_pass();
      clear_events();
      full_pass(1'b1, 3, 1, 50, 0, 0, APRI_UNIFORM, 1'b1);

      // re-detection START swept across the end of a first pass
      for (int trial = 0; trial < NEAR_END_TRIALS + FINE_TRIALS + EARLY_TRIALS; trial++) begin
        feed_list(8, 0, LIST_MIXED);
        start(1'b0, trial % 4, 1, 30, 9);
        wait_accepted(8);
        clear_events();
        reg_write(REG_CONFIG, config_word(1'b1, 0, 2, 40));
        if (trial < NEAR_END_TRIALS)
          start_near_end(NEAR_END_FIRST + NEAR_END_STEP * trial);
        else if (trial < NEAR_END_TRIALS + FINE_TRIALS)
          start_near_end(FINE_FIRST + FINE_STEP * (trial - NEAR_END_TRIALS));
        else begin
          // the last tone held 0 to 15 cycles more, for first passes of many lengths
          clk_cycles((7 * trial) % 16);
          start_near_end(EARLY_FIRST + EARLY_STEP * (trial - NEAR_END_TRIALS - FINE_TRIALS));
        end
        feed_apri(-1, 0, APRI_MIXED);
        wait_pass_end();
        stop_streams();
        check_after_pass();
        clear_events();
      end

      // enables follow a set status bit
      reg_write(REG_IRQ_ENABLE, 32'h0);
      start(1'b0, 0, 0, 0, 0);
      hclk_cycles(5);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      hclk_cycles(3);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      hclk_cycles(3);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      reg_write(REG_ERROR, 32'h7);
      reg_write(REG_IRQ_STATUS, 32'h1);
      hclk_cycles(3);
      reg_write(REG_IRQ_STATUS, 32'h2);
      hclk_cycles(3);
      read_all();
    endfunction

    function void build_ahb();
      transfer_t   t;
      logic [11:0] bad_addr [6] = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};

      // fields and read-only registers
      reg_write(REG_CONFIG, 32'hFFFF_FFFF);
      reg_write(REG_TONES, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      read_all();
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      for (int a = 0; a < 5; a++)
        reg_write(REG_LIST_BEATS + 12'(a * 4), 32'hFFFF_FFFF);
      read_all();
      for (int i = 0; i < 8; i++) begin
        reg_write(REG_CONFIG, $urandom);
        reg_write(REG_TONES, $urandom);
        reg_write(REG_IRQ_ENABLE, $urandom);
        reg_read(REG_CONFIG);
        reg_read(REG_TONES);
        reg_read(REG_IRQ_ENABLE);
      end
      reg_write(REG_CONFIG, 32'h0);
      reg_write(REG_TONES, 32'h0);

      // a pass gives the counters and IRQ_STATUS something to hold
      reg_write(REG_IRQ_ENABLE, 32'h1);
      full_pass(1'b0, 3, 2, 50, 40, 0, LIST_MIXED, 1'b1);
      full_pass(1'b1, 3, 2, 50, 0, 0, APRI_MIXED, 1'b1);
      for (int a = 0; a < 5; a++)
        reg_write(REG_LIST_BEATS + 12'(a * 4), 32'h0);
      read_all();

      // back-to-back transfers
      at_negedge();
      queue_write(REG_CONFIG, 32'h0012_0321);
      queue_read(REG_CONFIG);
      queue_write(REG_TONES, 32'h0000_0123);
      queue_write(REG_IRQ_ENABLE, 32'h2);
      queue_read(REG_TONES);
      queue_read(REG_IRQ_ENABLE);
      queue_read(REG_LLR_BEATS);
      queue_read(REG_ID);
      queue_read(REG_PASSES);
      queue_read(REG_STALLS);
      queue_write(REG_CONFIG, 32'h0);
      queue_read(REG_CONFIG);
      wait_queued();

      // wait states of another slave ahead of ours
      for (int w = 1; w <= 4; w++) begin
        at_negedge();
        t = transfer(REG_CTRL, 1'b1, 32'h1);
        t.sel = 1'b0;
        t.other_waits = w;
        queue_transfer(t);
        queue_write(REG_IRQ_ENABLE, 32'(w & 3));
        t = transfer(REG_CONFIG, 1'b1, 32'h0);
        t.sel = 1'b0;
        t.other_waits = w + 1;
        queue_transfer(t);
        queue_read(REG_IRQ_ENABLE);
        queue_read(REG_CONFIG);
        queue_read(REG_APRI_BEATS);
        wait_queued();
      end

      // ERROR responses, each followed back to back by a good transfer
      reg_write(REG_CONFIG, 32'h0001_0101);
      for (int i = 0; i < 22; i++) begin
        t = transfer(REG_CONFIG, 1'b1, 32'hFFFF_FFFF);
        case (i)
          0:  t.trans = HT_SEQ;
          1:  t.burst = 3'd1;
          2:  t.burst = 3'd2;
          3:  t.burst = 3'd3;
          4:  t.burst = 3'd7;
          5:  t.size = 3'd0;
          6:  t.size = 3'd1;
          7:  t.size = 3'd3;
          8:  t.addr = REG_CONFIG + 12'd1;
          9:  t.addr = REG_CONFIG + 12'd2;
          10: t.addr = REG_CONFIG + 12'd3;
          11: begin
            t.addr  = REG_CTRL + 12'd1;
            t.wdata = 32'h1;
          end
          12: begin
            t.addr  = REG_CTRL;
            t.size  = 3'd0;
            t.wdata = 32'h1;
          end
          13: begin
            t.addr  = REG_CTRL;
            t.trans = HT_SEQ;
            t.wdata = 32'h1;
          end
          default: t.addr = bad_addr[(i - 14) % 6];
        endcase
        if (i >= 18 || i == 6 || i == 9)
          t.write = 1'b0;
        at_negedge();
        queue_transfer(t);
        queue_read((i % 2 == 0) ? REG_CONFIG : REG_LIST_BEATS);
        wait_queued();
      end
      read_all();

      // IDLE and BUSY transfers with the slave selected
      for (int i = 0; i < 4; i++) begin
        t = transfer((i < 2) ? REG_CTRL : REG_CONFIG, 1'b1, (i < 2) ? 32'h1 : 32'hFFFF_FFFF);
        t.trans = (i % 2 == 0) ? HT_IDLE : HT_BUSY;
        at_negedge();
        queue_transfer(t);
        queue_read(REG_STATUS);
        wait_queued();
      end
      clk_cycles(100);
      read_all();

      // interrupt enables and write-1-to-clear
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      start(1'b0, 0, 0, 0, 0);
      hclk_cycles(2);
      reg_write(REG_IRQ_STATUS, 32'h1);
      hclk_cycles(2);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      hclk_cycles(2);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_IRQ_STATUS, 32'h2);
      hclk_cycles(2);
      full_pass(1'b0, 1, 1, 10, 5, 0, LIST_MIXED, 1'b1);
      read_all();
    endfunction

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic bench_init();
    for (int id = 0; id < TRACKS; id++) begin
      track_count[id] = 0;
      track_set(id, 0.0, 0, 0.0);
    end
    track_set(TR_OUTCOME, 0.0, OUTCOME_RESET, 0.0);
    track_set(TR_DET_RESET, 0.0, 1, 0.0);
    started = 1'b1;

    repeat (6) @(posedge clk);
    judge_clk = 1'b1;
    #13.3;
    hresetn = 1'b1;
    #17.9;
    rst_n = 1'b1;
    @(posedge hclk);
    judge_hclk = 1'b1;
  endtask

  initial begin
    int        seed;
    Script     script;
    llr_beat_t want;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));

    want = tone_llr(example_list(), example_apri(), 3, 7, 20);
    if (beat_value(want, 0) != 12 || beat_value(want, 1) != 20 || beat_value(want, 5) != 20)
      fail("reference does not reproduce the specification's worked example");

    script = new;
    script.wait_status(ST_DET_RESET, 0, 60, "the end of the detector reset");
    script.read_all();
    case (test_name)
      "workload": script.build_workload();
      "bubbles":  script.build_bubbles();
      "qam":      script.build_qam();
      "counts":   script.build_counts();
      "strong":   script.build_strong();
      "rst_det":  script.build_rst_det();
      "rst_short": script.build_rst_short();
      "rst_fab":  script.build_rst_fab();
      "abort":    script.build_abort();
      "refusals": script.build_refusals();
      "ahb":      script.build_ahb();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    script.hclk_cycles(40);
    script.read_all();
    run_steps = script.steps;

    bench_init();
    run_program();
    finish_bench();
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us of simulated time");
    finish_bench();
  end

endmodule
