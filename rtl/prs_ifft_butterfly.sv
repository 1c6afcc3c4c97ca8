// IFFT radix-2 butterfly
module prs_ifft_butterfly (
  input  logic               clk,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic signed [15:0] twiddle_real,
  input  logic signed [15:0] twiddle_imag,
  output logic [31:0]        sum,
  output logic [31:0]        difference
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] delta_real;
  logic signed [16:0] delta_imag;

  logic signed [15:0] half_delta_real;
  logic signed [15:0] half_delta_imag;

  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [31:0] rotated_real;
  logic signed [31:0] rotated_imag;

  // add and subtract, halved
  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign b_real = operand_b[15:0];
  assign b_imag = operand_b[31:16];
  assign sum_real = a_real + b_real;
  assign sum_imag = a_imag + b_imag;
  assign delta_real = a_real - b_real;
  assign delta_imag = a_imag - b_imag;

  always_ff @(posedge clk) begin
    sum <= {sum_imag[16:1], sum_real[16:1]};
    half_delta_real <= delta_real[16:1];
    half_delta_imag <= delta_imag[16:1];
  end

  // multiply the difference by the twiddle
  prs_mult16 u_mult_rr (
    .clk    (clk),
    .a      (half_delta_real),
    .b      (twiddle_real),
    .product(product_rr)
  );

  prs_mult16 u_mult_ii (
    .clk    (clk),
    .a      (half_delta_imag),
    .b      (twiddle_imag),
    .product(product_ii)
  );

  prs_mult16 u_mult_ri (
    .clk    (clk),
    .a      (half_delta_real),
    .b      (twiddle_imag),
    .product(product_ri)
  );

  prs_mult16 u_mult_ir (
    .clk    (clk),
    .a      (half_delta_imag),
    .b      (twiddle_real),
    .product(product_ir)
  );

  // round and saturate
  // Both sums fit 32 bits, because each product is at most 32768 x 32767 in size.
  assign rotated_real = product_rr - product_ii + 32'sd16384;
  assign rotated_imag = product_ri + product_ir + 32'sd16384;
  assign difference[15:0] = saturate(rotated_real);
  assign difference[31:16] = saturate(rotated_imag);

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value[31] != value[30]) begin
      saturate = value[31] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = value[30:15];
    end
  endfunction

endmodule
