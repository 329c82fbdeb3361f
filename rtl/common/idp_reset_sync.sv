// Reset synchronizer: asynchronous assertion, release after two clock edges.
module idp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // The two stages keep an asynchronous clear, so they stay plain
  // flip-flops and are not scanned.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
