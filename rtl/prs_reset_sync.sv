// Reset synchronizer
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // sample the asynchronous reset twice
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // let the tester drive the reset directly in test mode
  assign rst = test_mode ? ~rst_n_async : ~stage2;

endmodule
