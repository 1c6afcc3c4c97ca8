// Reset synchronizer
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // assert with the pin, release on the second edge after it rises
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Let the tester drive the reset directly in test mode. The two terms stay
  // apart, because synthesis may otherwise merge them into a multiplexer with
  // a redundant term on the pin that test_mode does not block, and the pin
  // would then reach the domain's flops in functional mode.
  (* keep *) logic pin_reset;
  (* keep *) logic held_reset;

  assign pin_reset = test_mode & ~rst_n_async;
  assign held_reset = ~test_mode & ~stage2;
  assign rst = pin_reset | held_reset;

endmodule
