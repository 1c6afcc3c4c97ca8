// Signed 16x16 multiplier, two stages
module prs_mult16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;

  // form two 16x8 partial products
  always_ff @(posedge clk) begin
    partial_low <= a * $signed({1'b0, b[7:0]});
    partial_high <= a * $signed(b[15:8]);
  end

  // add them with the high one weighted by 256
  always_ff @(posedge clk) begin
    product <= 32'(partial_low) + (32'(partial_high) <<< 8);
  end

endmodule
