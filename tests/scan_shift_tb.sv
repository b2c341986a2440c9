// ============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef LEVEL_MDET
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam int OBSERVED   = 128;
  localparam int MAX_CYCLES = MAX_LENGTH + OBSERVED;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift at 100 MHz, both clocks of the top in phase.
  always #5 clk = ~clk;

`ifdef LEVEL_MDET
  mdet dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (clk),
    .hresetn    (1'b1),
    .list_valid (1'b0),
    .list_ready (),
    .list_data  (768'b0),
    .apri_valid (1'b0),
    .apri_ready (),
    .apri_data  (256'b0),
    .llr_valid  (),
    .llr_data   (),
    .ahb_sel    (1'b0),
    .ahb_addr   (12'b0),
    .ahb_trans  (2'b0),
    .ahb_write  (1'b0),
    .ahb_size   (3'b010),
    .ahb_burst  (3'b0),
    .ahb_prot   (4'b0),
    .ahb_ready  (1'b1),
    .ahb_wdata  (32'b0),
    .ahb_rdata  (),
    .ahb_readyout (),
    .ahb_resp   (),
    .irq        (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mdet_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_start     (1'b0),
    .cfg_redetect  (1'b0),
    .cfg_qam_bits  (2'b0),
    .cfg_llr_shift (3'b0),
    .cfg_llr_clip  (7'b0),
    .tone_valid    (1'b0),
    .tone_data     (768'b0),
    .llr_valid     (),
    .llr_data      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

`ifdef SCAN_FAULT
  `include "scan_fault.vh"
`endif

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  initial begin : read_chains
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    int    count = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "FAIL unreadable chain line: %s", line);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      longest = chain_length > longest ? chain_length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "FAIL %0d chains in %s, %0d expected", count, path, CHAINS);
    if (longest > MAX_LENGTH)
      $fatal(1, "FAIL a chain of %0d flops is longer than the bench's %0d", longest, MAX_LENGTH);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random pattern, so that crossed chains
  // show as well as broken ones. Only the first bits of the pattern come out
  // of the longest chain, and the rest stays 0 to keep the netlist quiet,
  // which makes the run several times shorter.
  logic pattern [CHAINS][MAX_CYCLES];
  int   first_known [CHAINS];
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];

  initial begin : shift
    int unsigned state [CHAINS];
    int          cycles;
    int          chains_failed = 0;
    logic        expected;

    #1;
    cycles = longest + OBSERVED;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 ^ (c * 32'h0101_0101 + 1);
      first_known[c] = -1;
      first_wrong[c] = -1;
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        pattern[c][k] = k < OBSERVED ? state[c][0] : 1'b0;
      end
    end

    // Data goes in at the falling edge, and the output after k rising
    // edges is read at the next falling edge. Every flop starts at X, so a
    // chain's first known output comes exactly after its length in edges.
    for (int k = 0; k <= cycles; k++) begin
      if (k > 0) begin
        @(negedge clk);
        for (int c = 0; c < CHAINS; c++) begin
          if (first_known[c] < 0 && !$isunknown(scan_out[c]))
            first_known[c] = k;
          if (k >= length[c]) begin
            expected = pattern[c][k - length[c]] ^ parity[c][0];
            compared[c]++;
            if (scan_out[c] !== expected) begin
              wrong[c]++;
              if (first_wrong[c] < 0)
                first_wrong[c] = k;
            end
          end
        end
      end
      if (k < cycles)
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = pattern[c][k];
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] != 0 || first_known[c] != length[c]) begin
        chains_failed++;
        $display("chain %0d: %0d flops, parity %0d, first known output after %0d edges, %0d of %0d bits wrong from edge %0d",
                 c, length[c], parity[c], first_known[c], wrong[c], compared[c], first_wrong[c]);
      end
    end
    if (chains_failed == 0)
      $display("SHIFT PASS %0d shift cycles, %0d pattern bits out of every chain after its traced length and parity",
               cycles, OBSERVED);
    else
      $display("SHIFT FAIL %0d of %0d chains", chains_failed, CHAINS);
    $finish;
  end

endmodule
