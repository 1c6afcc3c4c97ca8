// Lane descrambling and derotation
module prs_derotate (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        active,

  // RE and its two sequence bits
  input  logic [31:0] re,
  input  logic        scramble_even,
  input  logic        scramble_odd,

  // symbol phase
  input  logic [15:0] cosine,
  input  logic [15:0] sine,

  // derotated RE, four cycles later
  output logic [15:0] derotated_real,
  output logic [15:0] derotated_imag
);

  logic               gated_clk;
  logic signed [17:0] re_real;
  logic signed [17:0] re_imag;
  logic signed [17:0] real_sum;
  logic signed [17:0] imag_sum;
  logic signed [15:0] descrambled_real;
  logic signed [15:0] descrambled_imag;
  logic signed [31:0] real_cos;
  logic signed [31:0] imag_sin;
  logic signed [31:0] imag_cos;
  logic signed [31:0] real_sin;
  logic signed [33:0] rotated_real;
  logic signed [33:0] rotated_imag;

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // descramble: (a x + b y) >>> 1 and (b x - a y) >>> 1 with x, y = +-1
  assign re_real = 18'(signed'(re[15:0]));
  assign re_imag = 18'(signed'(re[31:16]));
  assign real_sum = (scramble_even ? -re_real : re_real) + (scramble_odd ? -re_imag : re_imag);
  assign imag_sum = (scramble_even ? -re_imag : re_imag) + (scramble_odd ? re_real : -re_real);

  // keep 16 bits; only I = Q = -32768 can reach +32768, which wraps
  always_ff @(posedge gated_clk) begin
    descrambled_real <= real_sum[16:1];
    descrambled_imag <= imag_sum[16:1];
  end

  // multiply by cos and sin of the phase
  prs_mult16 u_real_cos (
    .clk    (gated_clk),
    .a      (descrambled_real),
    .b      (signed'(cosine)),
    .product(real_cos)
  );

  prs_mult16 u_imag_sin (
    .clk    (gated_clk),
    .a      (descrambled_imag),
    .b      (signed'(sine)),
    .product(imag_sin)
  );

  prs_mult16 u_imag_cos (
    .clk    (gated_clk),
    .a      (descrambled_imag),
    .b      (signed'(cosine)),
    .product(imag_cos)
  );

  prs_mult16 u_real_sin (
    .clk    (gated_clk),
    .a      (descrambled_real),
    .b      (signed'(sine)),
    .product(real_sin)
  );

  // round at bit 15 and saturate to 16 bits
  assign rotated_real = (34'(real_cos) + 34'(imag_sin) + 34'sd16384) >>> 15;
  assign rotated_imag = (34'(imag_cos) - 34'(real_sin) + 34'sd16384) >>> 15;

  always_ff @(posedge gated_clk) begin
    derotated_real <= saturate(rotated_real);
    derotated_imag <= saturate(rotated_imag);
  end

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
