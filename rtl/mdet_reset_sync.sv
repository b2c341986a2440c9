// ============================================================================
// mdet_reset_sync.sv
// Reset synchronizer, asynchronous assertion, test bypass
// ============================================================================

module mdet_reset_sync #(
  // Clock edges from the release of the pin to the release of the output.
  // A synchronizer that gates a port counts at least as many edges as the
  // registered resets of the logic behind that port, so that a pulse with no
  // clock edge inside it has reset that logic before the port reopens.
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic              stage1;
  logic [STAGES:2]   stage_late;

  // These are the only flops with an asynchronous reset, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1     <= 1'b0;
      stage_late <= '0;
    end else begin
      stage1        <= 1'b1;
      stage_late[2] <= stage1;
      for (int s = 3; s <= STAGES; s++)
        stage_late[s] <= stage_late[s - 1];
    end
  end

  // test mode hands the pin straight to the logic
  assign rst_sync_n = test_mode ? rst_async_n : stage_late[STAGES];

endmodule
