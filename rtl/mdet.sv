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

endmodule
