// Test clock select at a clock root
module prs_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // select the shift clock in test mode; the select is static in every mode
  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
