// Deliberately wrong: a reset synchronizer whose output never asserts, so registers keep their unknown start and the four-state check must fail.
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  assign rst = 1'b0;

endmodule
