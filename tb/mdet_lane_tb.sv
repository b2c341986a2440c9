// ============================================================================
// mdet_lane_tb.sv
// Self-checking testbench of the lane partition
// ============================================================================

module mdet_lane_tb;
  import mdet_pkg::*;

  localparam int FIRST_LATENCY   = 6 + PAIRS;
  localparam int REDO_LATENCY    = 8 + PAIRS;
  localparam int LIST_WORDS      = (TONE_BITS + BEAT_BITS - 1) / BEAT_BITS;
  localparam int VECTOR_WORDS    = 8192;
  localparam int LATE_LIMIT      = 64;
  localparam int MAX_ERRORS      = 25;
  localparam int WATCHDOG_CYCLES = 60000;

  typedef logic [TONE_BITS-1:0] list_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  typedef enum int {LABEL_RANDOM, LABEL_SHARED, LABEL_POOL, LABEL_SINGLE} label_style_t;
  typedef enum int {DIST_RANDOM, DIST_WINDOW, DIST_HIGH, DIST_TIE} distance_style_t;
  typedef enum int {APRI_ZERO, APRI_SMALL, APRI_SPARSE, APRI_STRONG, APRI_AGAINST,
                    APRI_RANDOM, APRI_SATURATED} apriori_style_t;

  typedef struct {
    int    tone;
    int    pass;
    int    address;
    bit    redetect;
    int    sampled;
    int    due;
    int    qam_bits;
    int    llr_shift;
    int    llr_clip;
    list_t list;
    beat_t apriori;
    bit    known;
    beat_t known_llr;
  } expect_t;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  logic                 rst_n         = 1'b0;
  logic                 cfg_start     = 1'b0;
  logic                 cfg_redetect  = 1'b0;
  logic [1:0]           cfg_qam_bits  = '0;
  logic [2:0]           cfg_llr_shift = '0;
  logic [6:0]           cfg_llr_clip  = '0;
  logic                 test_mode     = 1'b0;
  logic                 tone_valid    = 1'b0;
  logic [TONE_BITS-1:0] tone_data     = '0;
  logic                 llr_valid;
  logic [BEAT_BITS-1:0] llr_data;
  logic [3:0]           scan_out;

  mdet_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_start     (cfg_start),
    .cfg_redetect  (cfg_redetect),
    .cfg_qam_bits  (cfg_qam_bits),
    .cfg_llr_shift (cfg_llr_shift),
    .cfg_llr_clip  (cfg_llr_clip),
    .tone_valid    (tone_valid),
    .tone_data     (tone_data),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reference detector
  // ==========================================================================

  // The loops over candidates and bits run to these variables, to keep them
  // rolled. Each function is inlined at every call, and unrolled loops there
  // made the bench take minutes to compile.
  int candidates = LIST_LEN;
  int label_bits = 32;
  int tone_words = TONE_BITS / 32;

  // Written from the rules in whole-integer arithmetic, without the 20-bit
  // trackers of the Python model, so that the two models stay independent.
  function automatic beat_t reference_llr(list_t list, beat_t apriori, int qam_bits,
                                          int llr_shift, int llr_clip);
    int    used;
    int    metric [LIST_LEN];
    int    best [2];
    int    la;
    int    penalty;
    int    value;
    bit    h;
    beat_t result;

    used   = 2 * (qam_bits + 1);
    result = '0;

    // candidate metrics
    for (int i = 0; i < candidates; i++) begin
      penalty = 0;
      for (int k = 0; k < label_bits; k++) begin
        la = int'($signed(apriori[8*k +: 8]));
        if (k % 8 < used) begin
          if (la > 0 && list[32*i + k])
            penalty += la;
          if (la < 0 && !list[32*i + k])
            penalty -= la;
        end
      end
      metric[i] = int'(list[32*LIST_LEN + 16*i +: 16]) + (penalty << llr_shift);
    end

    // best metric for each bit and value
    for (int k = 0; k < label_bits; k++) begin
      if (k % 8 < used) begin
        la      = int'($signed(apriori[8*k +: 8]));
        best[0] = -1;
        best[1] = -1;
        for (int i = 0; i < candidates; i++) begin
          h = list[32*i + k];
          if (best[h] < 0 || metric[i] < best[h])
            best[h] = metric[i];
        end
        if (best[0] >= 0 && best[1] >= 0)
          value = ((best[1] - best[0]) >>> llr_shift) - la;
        else if (best[0] >= 0)
          value = llr_clip;
        else
          value = -llr_clip;
        if (value > 127)
          value = 127;
        if (value < -128)
          value = -128;
        result[8*k +: 8] = value[7:0];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic list_t random_bits();
    list_t bits;
    for (int w = 0; w < tone_words; w++)
      bits[32*w +: 32] = $urandom();
    return bits;
  endfunction

  function automatic list_t random_list(label_style_t label_style,
                                        distance_style_t distance_style, int llr_shift);
    list_t       list;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] pool [3];
    logic [31:0] label;
    int          width;
    int          base;
    int          distance;

    mask  = $urandom() & $urandom();
    value = $urandom();
    for (int p = 0; p < 3; p++)
      pool[p] = $urandom();
    width = 1 << (llr_shift + $urandom_range(9, 4));
    if (width > 65535)
      width = 65535;
    base = $urandom_range(65535 - width);

    for (int i = 0; i < candidates; i++) begin
      case (label_style)
        LABEL_RANDOM: label = $urandom();
        LABEL_SHARED: label = ($urandom() & ~mask) | (value & mask);
        LABEL_POOL:   label = pool[$urandom_range(2)];
        default:      label = value;
      endcase
      case (distance_style)
        DIST_RANDOM: distance = $urandom_range(65535);
        DIST_WINDOW: distance = base + $urandom_range(width);
        DIST_HIGH:   distance = 65535 - $urandom_range(1 << (llr_shift + 4));
        default:     distance = base;
      endcase
      list[32*i +: 32]                 = label;
      list[32*LIST_LEN + 16*i +: 16]   = distance[15:0];
    end
    return list;
  endfunction

  function automatic list_t any_list(int llr_shift);
    return random_list(label_style_t'($urandom_range(3)),
                       distance_style_t'($urandom_range(3)), llr_shift);
  endfunction

  function automatic beat_t random_apriori(apriori_style_t style, list_t list);
    beat_t apriori;
    int    la;
    int    extremes [5];

    extremes = '{127, 126, -128, -127, -126};
    for (int k = 0; k < label_bits; k++) begin
      case (style)
        APRI_ZERO:      la = 0;
        APRI_SMALL:     la = int'($urandom_range(30)) - 15;
        APRI_SPARSE:    la = ($urandom_range(4) == 0) ? int'($urandom_range(255)) - 128 : 0;
        APRI_STRONG:    la = ($urandom_range(3) != 0) ? extremes[$urandom_range(4)]
                                                      : int'($urandom_range(255)) - 128;
        APRI_AGAINST:   la = list[k] ? int'($urandom_range(127, 120))
                                     : -int'($urandom_range(128, 120));
        APRI_SATURATED: la = list[k] ? 127 : -128;
        default:        la = int'($urandom_range(255)) - 128;
      endcase
      apriori[8*k +: 8] = la[7:0];
    end
    return apriori;
  endfunction

  function automatic beat_t any_apriori(list_t list);
    return random_apriori(apriori_style_t'($urandom_range(6)), list);
  endfunction

  // Design review R1: LLR shift 7, La = -128 on bits 1 to 4, which every
  // candidate holds at 0, and La_0 = +96. Bit 0 must come out at +12.
  function automatic list_t r1_list();
    list_t list;
    list = random_list(LABEL_RANDOM, DIST_HIGH, 7);
    for (int i = 0; i < candidates; i++) begin
      list[32*i + 1 +: 4] = 4'b0000;
      if (list[32*LIST_LEN + 16*i +: 16] < 16'd65500)
        list[32*LIST_LEN + 16*i +: 16] = 16'd65500;
    end
    list[0 +: 32]             = 32'h0000_0000;
    list[32 +: 32]            = 32'h0000_0001;
    list[32*LIST_LEN +: 16]   = 16'd63900;
    list[32*LIST_LEN+16 +: 16] = 16'd65500;
    return list;
  endfunction

  function automatic beat_t r1_apriori();
    beat_t apriori;
    apriori         = '0;
    apriori[7:0]    = 8'sd96;
    apriori[39:8]   = {4{8'h80}};
    return apriori;
  endfunction

  // Near ties under a heavy common penalty. Every candidate carries the same
  // label except bit k, which candidate 2p holds at 0 and 2p+1 at 1, so LLR_k
  // is the small distance step of one pair while the penalty sum runs high.
  function automatic list_t near_tie_list();
    list_t       list;
    logic [31:0] base;
    int          k;
    int          pair;
    int          floor;
    int          step;

    base  = $urandom() & $urandom();
    k     = $urandom_range(31);
    pair  = $urandom_range(PAIRS - 1);
    floor = $urandom_range(40000, 100);
    step  = int'($urandom_range(200)) - 100;
    for (int i = 0; i < candidates; i++) begin
      list[32*i +: 32]               = base;
      list[32*i + k]                 = i[0];
      list[32*LIST_LEN + 16*i +: 16] = 16'(floor + 3000 + $urandom_range(20000));
    end
    list[32*LIST_LEN + 16*(2*pair) +: 16]     = 16'(floor);
    list[32*LIST_LEN + 16*(2*pair + 1) +: 16] = 16'(floor + step);
    return list;
  endfunction

  // La against the shared label and 0 on bit k. Half the tones take the
  // largest magnitude on every other bit, the rest 64 to 128 on most bits.
  function automatic beat_t near_tie_apriori(list_t list);
    beat_t       apriori;
    logic [31:0] split;
    bit          full;
    int          la;

    split = list[31:0] ^ list[63:32];
    full  = 1'($urandom_range(1));
    for (int k = 0; k < label_bits; k++) begin
      la = full ? 128 : int'($urandom_range(128, 64));
      if (list[k])
        la = (la > 127) ? 127 : la;
      else
        la = -la;
      if (split[k] || (!full && $urandom_range(3) == 0))
        la = 0;
      apriori[8*k +: 8] = la[7:0];
    end
    return apriori;
  endfunction

  // Clip rule. Every candidate of a clip list carries the same label, so
  // each bit sees one hypothesis only and its LLR is the clip with the sign
  // of that hypothesis, whatever La_k is. At a clip of 32, La_k = +80 on a
  // bit that every candidate holds at 0 must give +32, not 32 - 80 = -48.
  localparam logic [31:0] CLIP_LABEL = 32'hC3A5_5A3C;
  localparam logic [31:0] CLIP_AGREE = 32'h9966_F00F;

  function automatic list_t clip_list(bit inverted);
    list_t list;
    list = random_list(LABEL_SINGLE, DIST_RANDOM, 2);
    for (int i = 0; i < candidates; i++)
      list[32*i +: 32] = inverted ? ~CLIP_LABEL : CLIP_LABEL;
    return list;
  endfunction

  // La_k has the sign of the hypothesis seen where CLIP_AGREE is 1 and the
  // other sign where it is 0, or the reverse with opposed set. Most
  // magnitudes exceed the clips of the run, and 128 (-128 only, +127 on the
  // positive side) exceeds even a clip of 127.
  function automatic beat_t clip_apriori(bit inverted, bit opposed);
    beat_t       apriori;
    logic [31:0] label;
    int          magnitude [32];
    bit          positive;
    int          la;

    magnitude = '{80, 128, 33, 127, 0, 100, 31, 64, 128, 90, 32, 120, 1, 128, 48, 127,
                  70, 128, 40, 110, 128, 60, 126, 96, 2, 128, 85, 127, 50, 128, 35, 115};
    label     = inverted ? ~CLIP_LABEL : CLIP_LABEL;
    for (int k = 0; k < label_bits; k++) begin
      positive = CLIP_AGREE[k] ^ opposed ^ label[k];
      la       = positive ? (magnitude[k] > 127 ? 127 : magnitude[k]) : -magnitude[k];
      apriori[8*k +: 8] = la[7:0];
    end
    return apriori;
  endfunction

  function automatic beat_t clip_llr(bit inverted, int qam_bits, int llr_clip);
    beat_t       llr;
    logic [31:0] label;
    int          value;

    label = inverted ? ~CLIP_LABEL : CLIP_LABEL;
    for (int k = 0; k < label_bits; k++) begin
      value = label[k] ? -llr_clip : llr_clip;
      if (k % 8 >= 2 * (qam_bits + 1))
        value = 0;
      llr[8*k +: 8] = value[7:0];
    end
    return llr;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  string   test = "workload";
  int      cycle = 0;
  bit      judged = 1'b0;
  bit      reset_edge = 1'b0;
  int      errors = 0;
  int      checked = 0;
  int      lost = 0;
  expect_t pending[$];

  list_t   stored_list [RAM_DEPTH];
  int      stored_by [RAM_DEPTH];

  bit      pass_redetect = 1'b0;
  int      pass_qam = 0;
  int      pass_shift = 0;
  int      pass_clip = 0;
  int      pass_count = 0;
  int      address = 0;
  int      tone_count = 0;

  int      pass_tones = 0;
  int      pass_first = 0;
  int      pass_last = 0;
  int      pass_good = 0;
  longint  rate_candidates = 0;
  longint  rate_cycles = 0;
  int      max_latency = -1;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    reset_edge <= !rst_n;

    // Judging starts at the second reset edge, because the output register
    // clears its data from the second cycle of a reset and holds an unknown
    // value before that at power-up.
    if (!rst_n && reset_edge)
      judged <= 1'b1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog at cycle %0d, %0d beats outstanding", cycle, pending.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("ERROR too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(expect_t beat);
    string kind;
    if (beat.redetect)
      kind = "re-detection";
    else
      kind = "first pass";
    return $sformatf("tone %0d (pass %0d, %s, address %0d, sampled at cycle %0d)", beat.tone,
                     beat.pass, kind, beat.address, beat.sampled);
  endfunction

  // A beat with a known result, from the vector file or a directed case,
  // must match both that result and the scoreboard.
  function automatic void compare_beat(expect_t beat, beat_t got);
    beat_t expected;
    string bits;

    expected = reference_llr(beat.list, beat.apriori, beat.qam_bits, beat.llr_shift,
                             beat.llr_clip);
    if (beat.known && expected !== beat.known_llr) begin
      fail($sformatf("%s: the scoreboard disagrees with the known result, known %h, scoreboard %h",
                     describe(beat), beat.known_llr, expected));
      expected = beat.known_llr;
    end

    bits = "";
    for (int k = 0; k < label_bits; k++)
      if (got[8*k +: 8] !== expected[8*k +: 8])
        bits = {bits, $sformatf(" bit %0d expected %0d got %0d,", k,
                                $signed(expected[8*k +: 8]), $signed(got[8*k +: 8]))};
    if (bits != "")
      fail({describe(beat), ": LLR", bits});
    else if (beat.due == cycle)
      pass_good++;
  endfunction

  // Tones sampled at or before a reset edge are lost. A lost first-pass tone
  // may or may not have reached the list memory, so its address is dropped.
  function automatic void lose_tones();
    while (pending.size() != 0 && pending[0].sampled <= cycle) begin
      expect_t beat;
      beat = pending.pop_front();
      if (!beat.redetect && stored_by[beat.address] == beat.tone)
        stored_by[beat.address] = -1;
      lost++;
    end
  endfunction

  function automatic void check_outputs();
    if (reset_edge) begin
      lose_tones();
      if (llr_valid !== 1'b0 || llr_data !== '0)
        fail($sformatf("llr_valid %b llr_data %h after a reset edge", llr_valid, llr_data));
      return;
    end

    if (llr_valid === 1'b1) begin
      if (pending.size() == 0 || pending[0].due > cycle + 4) begin
        fail($sformatf("llr_valid with no tone due, llr_data %h", llr_data));
      end else begin
        expect_t beat;
        int      latency;
        beat    = pending.pop_front();
        latency = cycle - beat.sampled;
        checked++;
        if (beat.due != cycle)
          fail($sformatf("%s: llr_valid after latency %0d, expected %0d", describe(beat),
                         latency, beat.due - beat.sampled));
        compare_beat(beat, llr_data);
        if (beat.redetect && latency > max_latency)
          max_latency = latency;
      end
    end else begin
      if (llr_valid !== 1'b0)
        fail($sformatf("llr_valid is %b", llr_valid));
      if (llr_data !== '0)
        fail($sformatf("llr_data %h while llr_valid is low", llr_data));
      if (pending.size() != 0 && pending[0].due == cycle)
        fail($sformatf("%s: no llr_valid at cycle %0d", describe(pending[0]), cycle));
      if (pending.size() != 0 && cycle > pending[0].due + LATE_LIMIT) begin
        fail($sformatf("%s: LLR beat never came", describe(pending[0])));
        void'(pending.pop_front());
      end
    end
  endfunction

  always @(negedge clk)
    if (judged)
      check_outputs();

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [REDO_LATENCY:0] first_sent = '0;
  logic [REDO_LATENCY:0] redo_sent  = '0;

  always @(posedge clk) begin
    first_sent <= rst_n ? {first_sent[REDO_LATENCY-1:0], tone_valid && !cfg_redetect} : '0;
    redo_sent  <= rst_n ? {redo_sent[REDO_LATENCY-1:0],  tone_valid &&  cfg_redetect} : '0;
  end

  // design review R3
  assert property (@(posedge clk) disable iff (!judged) !llr_valid |-> llr_data == '0)
    else $error("llr_data is not zero while llr_valid is low");

  assert property (@(posedge clk) disable iff (!judged)
                   llr_valid == (first_sent[FIRST_LATENCY] || redo_sent[REDO_LATENCY]))
    else $error("llr_valid does not follow tone_valid by the lane latency");

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic idle(int cycles);
    repeat (cycles) begin
      tone_valid = 1'b0;
      cfg_start  = 1'b0;
      tone_data  = random_bits();
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (pending.size() != 0)
      idle(1);
  endtask

  function automatic void close_pass();
    if (pass_tones != 0) begin
      rate_candidates += longint'(pass_good) * LIST_LEN;
      rate_cycles     += pass_last - pass_first + PAIRS;
    end
    pass_tones = 0;
    pass_good  = 0;
  endfunction

  // The configuration toggles at random while idle between passes and is
  // settled in the cycle of cfg_start. With at_once the pass starts in the
  // coming edge, which after a reset needs no drain.
  task automatic start_pass(bit redetect, int qam_bits, int llr_shift, int llr_clip,
                            bit at_once = 1'b0);
    if (!at_once)
      drain();
    close_pass();
    if (!at_once) begin
      cfg_redetect  = 1'($urandom());
      cfg_qam_bits  = 2'($urandom());
      cfg_llr_shift = 3'($urandom());
      cfg_llr_clip  = 7'($urandom());
      idle(1 + $urandom_range(2));
    end

    cfg_redetect  = redetect;
    cfg_qam_bits  = 2'(qam_bits);
    cfg_llr_shift = 3'(llr_shift);
    cfg_llr_clip  = 7'(llr_clip);
    cfg_start     = 1'b1;
    tone_valid    = 1'b0;
    @(negedge clk);
    cfg_start     = 1'b0;

    pass_redetect = redetect;
    pass_qam      = qam_bits;
    pass_shift    = llr_shift;
    pass_clip     = llr_clip;
    pass_count++;
    address       = 0;
  endtask

  task automatic reset_lane(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    address = 0;
  endtask

  // A reset aborts the pass, so the same pass starts again in the first
  // cycle after the reset.
  task automatic restart_after_reset(int cycles);
    reset_lane(cycles);
    start_pass(pass_redetect, pass_qam, pass_shift, pass_clip, 1'b1);
  endtask

  // Drives one beat in the coming edge and leaves gap - 1 idle cycles after it.
  task automatic send_tone(list_t data, int gap, bit known = 1'b0, beat_t known_llr = '0);
    expect_t beat;
    beat_t   apriori;
    list_t   list;

    if (pass_redetect) begin
      if (stored_by[address] < 0) begin
        fail($sformatf("testbench error: re-detection at address %0d, which holds no list",
                       address));
        $display("BENCH FAIL");
        $finish;
      end
      apriori = data[BEAT_BITS-1:0];
      list    = stored_list[address];
      data    = random_bits();
      data[BEAT_BITS-1:0] = apriori;
    end else begin
      apriori = '0;
      list    = data;
    end

    beat.tone      = tone_count++;
    beat.pass      = pass_count;
    beat.address   = address;
    beat.redetect  = pass_redetect;
    beat.sampled   = cycle + 1;
    beat.due       = beat.sampled + (pass_redetect ? REDO_LATENCY : FIRST_LATENCY);
    beat.qam_bits  = pass_qam;
    beat.llr_shift = pass_shift;
    beat.llr_clip  = pass_clip;
    beat.list      = list;
    beat.apriori   = apriori;
    beat.known     = known;
    beat.known_llr = known_llr;
    pending.push_back(beat);

    if (!pass_redetect && !test_mode) begin
      stored_list[address] = list;
      stored_by[address]   = beat.tone;
    end
    if (pass_tones == 0)
      pass_first = beat.sampled;
    pass_last = beat.sampled;
    pass_tones++;
    address = (address + 1) % RAM_DEPTH;

    tone_valid = 1'b1;
    cfg_start  = 1'b0;
    tone_data  = data;
    @(negedge clk);
    idle(gap - 1);
  endtask

  function automatic int bubble_gap();
    case ($urandom_range(9))
      0, 1, 2, 3: return PAIRS;
      4, 5, 6:    return PAIRS + $urandom_range(3, 1);
      7, 8:       return PAIRS + $urandom_range(2 * LIST_LEN, 4);
      default:    return PAIRS + $urandom_range(80, 30);
    endcase
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // first pass of 256 tones and three re-detections, all at full rate
  task automatic run_workload();
    start_pass(1'b0, 3, 3, 48);
    for (int n = 0; n < 256; n++)
      send_tone(any_list(3), PAIRS);
    for (int r = 0; r < 3; r++) begin
      start_pass(1'b1, 3, 3 + r, 48);
      for (int n = 0; n < 256; n++)
        send_tone(any_apriori(stored_list[n]), PAIRS);
    end
  endtask

  task automatic run_bubbles();
    for (int p = 0; p < 2; p++) begin
      int qam_bits;
      int llr_shift;
      int tones;
      qam_bits  = $urandom_range(3);
      llr_shift = $urandom_range(7);
      tones     = p == 0 ? 96 : 40;
      start_pass(1'b0, qam_bits, llr_shift, $urandom_range(127));
      for (int n = 0; n < tones; n++)
        send_tone(any_list(llr_shift), bubble_gap());
      for (int r = 0; r < 2; r++) begin
        llr_shift = $urandom_range(7);
        start_pass(1'b1, qam_bits, llr_shift, $urandom_range(127));
        for (int n = 0; n < tones; n++)
          send_tone(any_apriori(stored_list[n]), bubble_gap());
      end
    end
  endtask

  // every QAM order at every LLR shift, in both passes, with clip values that
  // set each bit of cfg_llr_clip
  task automatic run_qam();
    int clips [12];
    clips = '{0, 1, 2, 4, 8, 16, 32, 64, 63, 127, 100, 45};
    for (int qam_bits = 0; qam_bits < 4; qam_bits++)
      for (int llr_shift = 0; llr_shift < 8; llr_shift++) begin
        start_pass(1'b0, qam_bits, llr_shift, clips[(qam_bits * 8 + llr_shift) % 12]);
        for (int n = 0; n < 6; n++)
          send_tone(any_list(llr_shift), PAIRS);
        start_pass(1'b1, qam_bits, llr_shift, clips[(qam_bits * 8 + llr_shift + 5) % 12]);
        for (int n = 0; n < 6; n++)
          send_tone(any_apriori(stored_list[n]), PAIRS);
      end
  endtask

  // design review R1: a-priori values near saturation, LLR shift 7, distances
  // near 65,535, and metrics up to the largest one
  task automatic run_strong();
    beat_t r1;

    r1 = reference_llr(r1_list(), r1_apriori(), 3, 7, 100);
    if ($signed(r1[7:0]) != 12)
      fail($sformatf("scoreboard gives %0d for bit 0 of the R1 case, not 12", $signed(r1[7:0])));

    start_pass(1'b0, 3, 7, 100);
    send_tone(r1_list(), PAIRS);
    send_tone({{(TONE_BITS - 32*LIST_LEN){1'b1}}, {(32*LIST_LEN){1'b0}}}, PAIRS);
    for (int n = 2; n < 48; n++)
      send_tone(random_list(label_style_t'($urandom_range(3, 1)), DIST_HIGH, 7), PAIRS);

    start_pass(1'b1, 3, 7, 100);
    send_tone(r1_apriori(), PAIRS);
    send_tone({(BEAT_BITS/8){8'h80}}, PAIRS);
    for (int n = 2; n < 48; n++)
      send_tone(random_apriori(n % 3 == 0 ? APRI_SATURATED :
                               n % 3 == 1 ? APRI_AGAINST : APRI_STRONG, stored_list[n]), PAIRS);

    for (int r = 0; r < 3; r++) begin
      start_pass(1'b1, 3 - r, 7 - r, r == 0 ? 0 : r == 1 ? 127 : 64);
      for (int n = 0; n < 48; n++)
        send_tone(random_apriori(apriori_style_t'($urandom_range(5, 3)), stored_list[n]), PAIRS);
    end

    // near ties under a heavy common penalty, at small shifts
    start_pass(1'b0, 3, 0, 90);
    for (int n = 0; n < 48; n++)
      send_tone(near_tie_list(), PAIRS);
    for (int r = 0; r < 3; r++) begin
      start_pass(1'b1, 3, r, 90);
      for (int n = 0; n < 48; n++)
        send_tone(near_tie_apriori(stored_list[n]), PAIRS);
    end
  endtask

  // Clip lists at every third address, between random ones, so that the
  // LLR stage sees clip and two-sided bits in consecutive tones. Each
  // re-detection sends four a-priori beats on the clip lists: both labels,
  // each with La_k of the seen sign and of the other sign.
  task automatic run_clip();
    int clips [5];
    int shifts [5];
    int qams [5];

    clips  = '{32, 32, 127, 0, 90};
    shifts = '{2, 2, 7, 0, 5};
    qams   = '{3, 3, 3, 3, 1};

    start_pass(1'b0, qams[0], shifts[0], clips[0]);
    for (int n = 0; n < 12; n++) begin
      int slot;
      slot = n / 3;
      if (n % 3 == 0)
        send_tone(clip_list(slot[1]), PAIRS, 1'b1, clip_llr(slot[1], qams[0], clips[0]));
      else
        send_tone(any_list(shifts[0]), PAIRS);
    end

    for (int r = 1; r < 5; r++) begin
      start_pass(1'b1, qams[r], shifts[r], clips[r]);
      for (int n = 0; n < 12; n++) begin
        int slot;
        slot = n / 3;
        if (n % 3 == 0)
          send_tone(clip_apriori(slot[1], slot[0] ^ r[0]), PAIRS, 1'b1,
                    clip_llr(slot[1], qams[r], clips[r]));
        else
          send_tone(any_apriori(stored_list[n]), PAIRS);
      end
    end
  endtask

  // passes of 1 and 13 tones; the second 1-tone pass shows that cfg_start
  // cleared the address after a longer pass
  task automatic run_counts();
    int sizes [4];
    sizes = '{1, 13, 13, 1};
    for (int s = 0; s < 4; s++) begin
      int llr_shift;
      llr_shift = $urandom_range(7);
      start_pass(1'b0, $urandom_range(3), llr_shift, $urandom_range(127));
      for (int n = 0; n < sizes[s]; n++)
        send_tone(any_list(llr_shift), PAIRS + $urandom_range(1));
      for (int r = 0; r < 2; r++) begin
        start_pass(1'b1, $urandom_range(3), $urandom_range(7), $urandom_range(127));
        for (int n = 0; n < sizes[s]; n++)
          send_tone(any_apriori(stored_list[n]), PAIRS);
      end
    end
  endtask

  // rst_n in mid-traffic. The last tone before the reset is sampled offsets[o]
  // edges ahead of it. A first pass resumes with a tone in the first cycle
  // after the reset, at address 0, since the reset leaves the lane in a first
  // pass. Both kinds of pass also restart with cfg_start in that cycle.
  int offsets [8] = '{1, 2, 3, PAIRS, FIRST_LATENCY - 1, FIRST_LATENCY, REDO_LATENCY,
                      REDO_LATENCY + 1};
  int lengths [3] = '{1, 2, PAIRS};

  task automatic run_reset();
    // first pass, resumed
    for (int o = 0; o < 8; o++) begin
      start_pass(1'b0, 3, 4, 30);
      for (int n = 0; n < 5 + o; n++)
        send_tone(any_list(4), n < 4 + o ? PAIRS : 1);
      idle(offsets[o] - 1);
      reset_lane(lengths[o % 3]);
      for (int n = 0; n < 3 + o; n++)
        send_tone(any_list(4), PAIRS);
    end

    // first pass, restarted
    for (int o = 0; o < 8; o += 2) begin
      start_pass(1'b0, 2, 6, 11);
      for (int n = 0; n < 4; n++)
        send_tone(any_list(6), n < 3 ? PAIRS : 1);
      idle(offsets[o] - 1);
      restart_after_reset(lengths[o % 3]);
      for (int n = 0; n < 40; n++)
        send_tone(any_list(6), PAIRS);
    end

    // re-detection, restarted
    for (int o = 0; o < 8; o++) begin
      start_pass(1'b1, 3, 4, 30);
      for (int n = 0; n < 4 + o; n++)
        send_tone(any_apriori(stored_list[n]), n < 3 + o ? PAIRS : 1);
      idle(offsets[o] - 1);
      restart_after_reset(lengths[(o + 1) % 3]);
      for (int n = 0; n < 6; n++)
        send_tone(any_apriori(stored_list[n]), PAIRS);
    end

    // reset while idle, and a pass that starts in the first cycle after it
    drain();
    reset_lane(3);
    start_pass(1'b1, 1, 1, 77, 1'b1);
    for (int n = 0; n < 20; n++)
      send_tone(any_apriori(stored_list[n]), PAIRS);

    // a first pass cut short and resumed, then its re-detection
    start_pass(1'b0, 1, 5, 90);
    for (int n = 0; n < 30; n++)
      send_tone(any_list(5), PAIRS);
    reset_lane(1);
    for (int n = 0; n < 24; n++)
      send_tone(any_list(5), PAIRS);
    start_pass(1'b1, 1, 5, 90);
    for (int n = 0; n < 24; n++)
      send_tone(any_apriori(stored_list[n]), PAIRS);

    // A first pass with test_mode at 1 must leave the lists of the pass
    // before it in the memories, which the re-detection then reads.
    start_pass(1'b0, 3, 2, 60);
    for (int n = 0; n < 32; n++)
      send_tone(any_list(2), PAIRS);
    drain();
    test_mode = 1'b1;
    start_pass(1'b0, 3, 2, 60);
    for (int n = 0; n < 32; n++)
      send_tone(any_list(2), PAIRS);
    drain();
    test_mode = 1'b0;
    start_pass(1'b1, 3, 4, 50);
    for (int n = 0; n < 32; n++)
      send_tone(any_apriori(stored_list[n]), PAIRS);
  endtask

  // the committed vectors of the Python model
  beat_t vector_words [VECTOR_WORDS];

  task automatic run_vectors();
    string path;
    beat_t header;
    int    words;
    int    index;

    path = "tests/cases/lane_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    vector_words[0] = '0;
    $readmemh(path, vector_words);
    header = vector_words[0];
    words  = int'(header[63:32]);
    if (int'(header[15:0]) != LIST_LEN) begin
      fail($sformatf("%s holds vectors for LIST_LEN %0d, not %0d", path, header[15:0], LIST_LEN));
      return;
    end
    if (words < 2 || words > VECTOR_WORDS || vector_words[words-1] !== header) begin
      fail($sformatf("%s is truncated or malformed", path));
      return;
    end

    index = 1;
    for (int p = 0; p < int'(header[31:16]); p++) begin
      beat_t pass_word;
      int    gap;
      pass_word = vector_words[index++];
      gap       = int'(pass_word[63:48]);
      start_pass(pass_word[16], int'(pass_word[25:24]), int'(pass_word[34:32]),
                 int'(pass_word[46:40]));
      for (int t = 0; t < int'(pass_word[15:0]); t++) begin
        list_t data;
        data = '0;
        if (index + (pass_word[16] ? 2 : LIST_WORDS + 1) > words - 1) begin
          fail($sformatf("%s ends inside pass %0d", path, p));
          return;
        end
        if (pass_word[16]) begin
          data[BEAT_BITS-1:0] = vector_words[index++];
        end else begin
          for (int w = 0; w < LIST_WORDS; w++) begin
            beat_t word;
            word = vector_words[index++];
            for (int b = 0; b < BEAT_BITS && w * BEAT_BITS + b < TONE_BITS; b++)
              data[w * BEAT_BITS + b] = word[b];
          end
        end
        send_tone(data, gap < PAIRS ? PAIRS : gap, 1'b1, vector_words[index++]);
      end
    end
    if (index != words - 1)
      fail($sformatf("%s has %0d words, %0d were read", path, words, index + 1));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;

    for (int a = 0; a < RAM_DEPTH; a++)
      stored_by[a] = -1;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    @(negedge clk);
    reset_lane(4);

    if (test == "workload")
      run_workload();
    else if (test == "bubbles")
      run_bubbles();
    else if (test == "qam")
      run_qam();
    else if (test == "strong")
      run_strong();
    else if (test == "clip")
      run_clip();
    else if (test == "counts")
      run_counts();
    else if (test == "reset")
      run_reset();
    else if (test == "vectors")
      run_vectors();
    else
      fail({"unknown run ", test});

    drain();
    idle(4);
    close_pass();

    if (test == "workload" && rate_cycles != 0)
      $display("FIGURE candidates_per_cycle %0.3f", real'(rate_candidates) / real'(rate_cycles));
    // counted to the receiver's sampling edge, one after the output register loads
    if (max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency + 1);
    $display("run %s: %0d tones, %0d LLR beats checked, %0d lost to reset, %0d errors",
             test, tone_count, checked, lost, errors);
    if (errors == 0 && checked > 0 && checked + lost == tone_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
