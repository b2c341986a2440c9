// ============================================================================
// sram_model.v
// Four-state model of the 256x128 list memory
// ============================================================================

`timescale 1ns/10ps

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  // Every word reads X until it is written.
  reg [127:0] mem [0:255];

  integer word;

  // Read before write, as the kit's view. An unknown enable, write or
  // address spoils the whole array, since the access could have gone
  // anywhere.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
      rd_out <= #0.01 128'bx;
    end else if (ce_in === 1'b1) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= #0.01 mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
      rd_out <= #0.01 128'bx;
    end else begin
      rd_out <= #0.01 128'bx;
    end
  end

endmodule
