// ============================================================================
// fourstate_tb.sv
// Control outputs known after reset, from an all-X start
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 300;
  localparam int TONES        = 24;
  localparam int GUARD        = 500;

  // The synchronous resets need running clocks, and every register starts at
  // X. Two bad inputs show that the check works: +no_reset leaves the reset
  // pins inactive, and +x_valid drives the beat valid to X for one cycle.
  bit no_reset;
  bit x_valid;
  initial begin
    no_reset = $test$plusargs("no_reset");
    x_valid  = $test$plusargs("x_valid");
  end

  // ==========================================================================
  // X monitor
  // ==========================================================================

  int    x_count = 0;
  int    nonzero_count = 0;
  int    checked = 0;
  string first_problem = "";
  string phase = "idle";

  task automatic watch(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      x_count++;
      if (first_problem == "")
        first_problem = $sformatf("%s is X in %s cycle %0d", name, phase, cycle);
    end
  endtask

  // llr_data must be 0 whenever llr_valid is 0, X included.
  task automatic watch_data(logic valid, logic [255:0] data, int cycle);
    if (valid === 1'b0 && data !== 256'b0) begin
      nonzero_count++;
      if (first_problem == "")
        first_problem = $sformatf("llr_data is %0s while llr_valid is 0 in %s cycle %0d",
                            $isunknown(data) ? "X" : "not 0", phase, cycle);
    end
  endtask

`ifdef LEVEL_MDET

  // ==========================================================================
  // Top
  // ==========================================================================

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         list_valid = 1'b0;
  logic [767:0] list_data = '0;
  logic         apri_valid = 1'b0;
  logic [255:0] apri_data = '0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'd0;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic [35:0]  scan_in = '0;
  wire          list_ready;
  wire          apri_ready;
  wire          llr_valid;
  wire  [255:0] llr_data;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire          irq;
  wire  [35:0]  scan_out;

  // 900 MHz and an unrelated 400 MHz
  always #0.5555 clk = ~clk;
  always #1.25 hclk = ~hclk;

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
    .ahb_size     (3'b010),
    .ahb_burst    (3'b000),
    .ahb_prot     (4'b0011),
    .ahb_ready    (ahb_readyout),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The control outputs are the stream handshakes, the AHB-Lite response and
  // the interrupt. ahb_rdata, llr_data and scan_out carry data, but llr_data
  // must read 0 whenever llr_valid is 0. Detector outputs are read at every
  // falling edge of clk and AHB-Lite outputs at every falling edge of hclk,
  // from the release of reset on.
  bit clk_checking = 0;
  bit hclk_checking = 0;
  int clk_cycle = 0;
  int hclk_cycle = 0;
  int llr_beats = 0;

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_cycle++;
      checked++;
      watch("list_ready", list_ready, clk_cycle);
      watch("apri_ready", apri_ready, clk_cycle);
      watch("llr_valid", llr_valid, clk_cycle);
      watch_data(llr_valid, llr_data, clk_cycle);
      llr_beats += llr_valid === 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_cycle++;
      checked++;
      watch("ahb_readyout", ahb_readyout, hclk_cycle);
      watch("ahb_resp", ahb_resp, hclk_cycle);
      watch("irq", irq, hclk_cycle);
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CONFIG     = 12'h008;
  localparam logic [11:0] REG_TONES      = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_LIST_BEATS = 12'h020;

  int stuck = 0;

  task automatic wait_ready();
    int cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_readyout !== 1'b1 && cycles < GUARD);
    if (cycles >= GUARD) begin
      stuck++;
      report(clk_cycle, 2 * TONES);
    end
  endtask

  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'd2;
    ahb_write = write;
    ahb_addr  = address;
    wait_ready();
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'd0;
    ahb_wdata = data;
    wait_ready();
    rdata = ahb_rdata;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address);
    logic [31:0] unused;
    transfer(1'b0, address, 32'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  task automatic send_list(int count);
    int accepted = 0;
    int cycles = 0;
    @(negedge clk);
    list_valid = 1'b1;
    list_data  = {24{$urandom}};
    while (accepted < count && cycles < GUARD) begin
      @(posedge clk);
      cycles++;
      if (list_ready === 1'b1)
        accepted++;
      @(negedge clk);
      list_data = {24{$urandom}};
      list_valid = accepted < count;
      if (x_valid && accepted == 3)
        list_valid = 1'bx;
    end
    if (cycles >= GUARD) begin
      stuck++;
      report(clk_cycle, 2 * TONES);
    end
  endtask

  task automatic send_apriori(int count);
    int accepted = 0;
    int cycles = 0;
    @(negedge clk);
    apri_valid = 1'b1;
    apri_data  = {8{$urandom}};
    while (accepted < count && cycles < GUARD) begin
      @(posedge clk);
      cycles++;
      if (apri_ready === 1'b1)
        accepted++;
      @(negedge clk);
      apri_data = {8{$urandom}};
      apri_valid = accepted < count;
    end
    if (cycles >= GUARD) begin
      stuck++;
      report(clk_cycle, 2 * TONES);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int active_start;
    rst_n   = no_reset;
    hresetn = no_reset;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    clk_checking = 1;
    @(negedge hclk);
    hclk_checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // a first pass and a re-detection of the same tones, with a counter read
    phase = "active";
    active_start = clk_cycle;
    write_register(REG_IRQ_ENABLE, 32'h3);
    write_register(REG_TONES, TONES);
    write_register(REG_CONFIG, (20 << 16) | (2 << 8) | (3 << 4));
    write_register(REG_CTRL, 32'h1);
    send_list(TONES);
    repeat (60) @(negedge clk);
    read_register(REG_STATUS);
    read_register(REG_LIST_BEATS);
    write_register(REG_IRQ_STATUS, 32'h3);
    write_register(REG_CONFIG, (20 << 16) | (2 << 8) | (3 << 4) | 1);
    write_register(REG_CTRL, 32'h1);
    send_apriori(TONES);
    repeat (60) @(negedge clk);
    read_register(REG_STATUS);
    read_register(REG_IRQ_STATUS);

    report(clk_cycle - active_start, 2 * TONES);
  end

`else

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_start = 1'b0;
  logic         cfg_redetect = 1'b0;
  logic         tone_valid = 1'b0;
  logic [767:0] tone_data = '0;
  logic [3:0]   scan_in = '0;
  wire          llr_valid;
  wire  [255:0] llr_data;
  wire  [3:0]   scan_out;

  always #0.5555 clk = ~clk;

  mdet_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_start     (cfg_start),
    .cfg_redetect  (cfg_redetect),
    .cfg_qam_bits  (2'd3),
    .cfg_llr_shift (3'd2),
    .cfg_llr_clip  (7'd20),
    .tone_valid    (tone_valid),
    .tone_data     (tone_data),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The only control output is llr_valid, and llr_data must read 0
  // whenever it is 0.
  bit clk_checking = 0;
  int clk_cycle = 0;
  int llr_beats = 0;
  int stuck = 0;

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_cycle++;
      checked++;
      watch("llr_valid", llr_valid, clk_cycle);
      watch_data(llr_valid, llr_data, clk_cycle);
      llr_beats += llr_valid === 1'b1;
    end
  end

  // One pass of beats eight cycles apart, the lane's tone rate.
  task automatic pass(logic redetect);
    @(negedge clk);
    cfg_start    = 1'b1;
    cfg_redetect = redetect;
    @(negedge clk);
    cfg_start    = 1'b0;
    for (int t = 0; t < TONES; t++) begin
      tone_valid = x_valid && t == 3 && !redetect ? 1'bx : 1'b1;
      tone_data  = {24{$urandom}};
      @(negedge clk);
      tone_valid = 1'b0;
      repeat (7) @(negedge clk);
    end
    repeat (40) @(negedge clk);
  endtask

  initial begin
    int active_start;
    rst_n = no_reset;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    clk_checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // a first pass and a re-detection that reads the stored lists back
    phase = "active";
    active_start = clk_cycle;
    pass(1'b0);
    pass(1'b1);

    report(clk_cycle - active_start, 2 * TONES);
  end

`endif

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report(int active_cycles, int tones);
    if (first_problem == "")
      first_problem = "no X seen";
    if (x_count == 0 && nonzero_count == 0 && stuck == 0 && llr_beats == tones)
      $display("FOURSTATE PASS control outputs known in %0d samples: %0d idle and %0d active detector cycles, %0d LLR beats for %0d tones",
               checked, IDLE_CYCLES, active_cycles, llr_beats, tones);
    else
      $display("FOURSTATE FAIL %0d unknown control samples, %0d llr_data samples not 0 with llr_valid low, %0d stalled waits, %0d LLR beats for %0d tones; %s",
               x_count, nonzero_count, stuck, llr_beats, tones, first_problem);
    $finish;
  endtask

endmodule
