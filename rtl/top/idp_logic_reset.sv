// Reset of the top's own logic, released in the same cycle as the partitions' logic.
module idp_logic_reset (
  input  logic clk,
  input  logic rst_n_async,   // the synchronized core reset
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The partitions take the core reset through an arm synchronizer of two
  // stages and then their port register, so the top's own logic waits three
  // edges as well. Assertion stays asynchronous, so that the stream ports
  // close as soon as rst_n falls.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Scan controls the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n_async : stage3;

endmodule
