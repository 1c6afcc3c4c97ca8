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

  // let the tester drive the reset directly in test mode
  assign rst = test_mode ? ~rst_n_async : ~stage2;

endmodule
