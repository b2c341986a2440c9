// ============================================================================
// mdet_lane_list_memory.sv
// Label and distance memories of the stored lists
// ============================================================================

module mdet_lane_list_memory
  import mdet_pkg::*;
(
  input  logic                 clk,

  input  logic                 enable,
  input  logic                 write,
  input  logic [RAM_ADDR-1:0]  address,
  input  logic [TONE_BITS-1:0] candidates,

  output logic [TONE_BITS-1:0] stored_list
);

  localparam int LABEL_FIELD = LABEL_BITS * LIST_LEN;
  localparam int DIST_FIELD  = DIST_BITS * LIST_LEN;

  logic [RAM_WIDTH*LABEL_RAMS-1:0] label_write;
  logic [RAM_WIDTH*LABEL_RAMS-1:0] label_read;
  logic [RAM_WIDTH*DIST_RAMS-1:0]  distance_write;
  logic [RAM_WIDTH*DIST_RAMS-1:0]  distance_read;

  // ------------------------------------------------------------------------
  // Word layout
  // ------------------------------------------------------------------------

  // spare bits of a partly filled memory written as zero
  assign label_write    = (RAM_WIDTH*LABEL_RAMS)'(candidates[LABEL_FIELD-1:0]);
  assign distance_write = (RAM_WIDTH*DIST_RAMS)'(candidates[TONE_BITS-1:LABEL_FIELD]);

  assign stored_list = {distance_read[DIST_FIELD-1:0], label_read[LABEL_FIELD-1:0]};

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  for (genvar j = 0; j < LABEL_RAMS; j++) begin : g_label
    mdet_sram u_ram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (label_write[RAM_WIDTH*j +: RAM_WIDTH]),
      .rdata  (label_read[RAM_WIDTH*j +: RAM_WIDTH])
    );
  end

  for (genvar j = 0; j < DIST_RAMS; j++) begin : g_distance
    mdet_sram u_ram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (distance_write[RAM_WIDTH*j +: RAM_WIDTH]),
      .rdata  (distance_read[RAM_WIDTH*j +: RAM_WIDTH])
    );
  end

endmodule
