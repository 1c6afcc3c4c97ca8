// Rotation CORDIC for the symbol phase
module prs_cordic_rotate (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // phase, a full turn is 65,536
  input  logic        start,
  input  logic [15:0] phase,

  // cos and sin, scaled by 32767 and held until the next result
  output logic        done,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam logic signed [17:0] SCALE = 18'sd19898;

  logic               gated_clk;
  logic               active;
  logic [3:0]         index;
  logic               fold;
  logic [15:0]        folded;
  logic signed [17:0] start_x;
  logic [15:0]        step_angle;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;

  // sequence: fold and iteration 0, then iterations 1 to 15
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= active & (index == 4'd15);
      if (start) begin
        active <= 1'b1;
        index <= 4'd1;
      end else if (active) begin
        active <= index != 4'd15;
        index <= index + 4'd1;
      end
    end
  end

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (start | active),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // fold phases beyond a quarter turn by a half turn and start from -x
  assign fold = phase[15] ? ~phase[14] : (phase[14] & (phase[13:0] != 14'd0));
  assign folded = {phase[15] ^ fold, phase[14:0]};
  assign start_x = fold ? -SCALE : SCALE;

  // rotate the unit vector
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign x_next = z[15] ? x + y_shifted : x - y_shifted;
  assign y_next = z[15] ? y - x_shifted : y + x_shifted;

  prs_cordic_angle u_angle (
    .index(index),
    .angle(step_angle)
  );

  // iteration 0 only moves y to +-x, as y starts at zero
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x <= start_x;
      y <= folded[15] ? -start_x : start_x;
      z <= folded[15] ? folded + 16'd8192 : folded - 16'd8192;
    end else if (active) begin
      x <= x_next;
      y <= y_next;
      z <= z[15] ? z + step_angle : z - step_angle;
    end
  end

  // clamp the last iteration's result to +-32767
  always_ff @(posedge gated_clk) begin
    if (active & (index == 4'd15)) begin
      cosine <= clamp(x_next);
      sine <= clamp(y_next);
    end
  end

  function automatic logic [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

endmodule
