// Lane CORDIC for the residual angle and the symbol phase
module prs_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // vectoring; the residual stays stable from the cycle after the start until done
  input  logic        vector_start,
  input  logic [31:0] residual_real,
  input  logic [31:0] residual_imag,
  output logic        vector_done,
  output logic [15:0] angle,

  // rotation; a full turn is 65,536
  input  logic        rotate_start,
  input  logic [15:0] phase,
  output logic        rotate_done,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam logic signed [19:0] SCALE = 20'sd19898;

  logic               gated_clk;
  logic               vectoring;
  logic               rotating;
  logic [3:0]         step;
  logic [3:0]         index;
  logic [3:0]         shift_needed;
  logic [3:0]         shift;
  logic               zero;
  logic signed [31:0] shifted_real;
  logic signed [31:0] shifted_imag;
  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;
  logic               fold;
  logic [15:0]        folded;
  logic signed [19:0] rotate_x;
  logic [15:0]        step_angle;
  logic               clockwise;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;

  // vectoring finds the shift, loads and runs iterations 0 to 13; rotation
  // loads with iteration 0 done and runs iterations 1 to 15
  always_ff @(posedge clk) begin
    if (rst) begin
      vectoring <= 1'b0;
      rotating <= 1'b0;
      step <= 4'd0;
      index <= 4'd0;
      vector_done <= 1'b0;
      rotate_done <= 1'b0;
    end else begin
      vector_done <= vectoring & (step == 4'd15);
      rotate_done <= rotating & (index == 4'd15);
      if (vector_start) begin
        vectoring <= 1'b1;
        step <= 4'd0;
      end else if (vectoring) begin
        vectoring <= step != 4'd15;
        step <= step + 4'd1;
      end
      if (rotate_start) begin
        rotating <= 1'b1;
      end else if (index == 4'd15) begin
        rotating <= 1'b0;
      end
      if (rotate_start) begin
        index <= 4'd1;
      end else if (vectoring & (step == 4'd1)) begin
        index <= 4'd0;
      end else if (vectoring | rotating) begin
        index <= index + 4'd1;
      end
    end
  end

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (vector_start | vectoring | rotate_start | rotating),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // find the least shift that brings both residual parts into 18 bits
  always_comb begin
    shift_needed = 4'd0;
    for (int k = 18; k < 32; k++) begin
      if ((residual_real[k] ^ residual_real[k - 1]) | (residual_imag[k] ^ residual_imag[k - 1])) begin
        shift_needed = 4'(k - 17);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vectoring & (step == 4'd0)) begin
      shift <= shift_needed;
      zero <= (residual_real == 32'd0) & (residual_imag == 32'd0);
    end
  end

  // move the residual into the right half plane
  assign shifted_real = signed'(residual_real) >>> shift;
  assign shifted_imag = signed'(residual_imag) >>> shift;
  assign vector_x = residual_real[31] ? -20'(shifted_real) : 20'(shifted_real);
  assign vector_y = residual_real[31] ? -20'(shifted_imag) : 20'(shifted_imag);

  // fold phases beyond a quarter turn by a half turn and start from -x
  assign fold = phase[15] ? ~phase[14] : (phase[14] & (phase[13:0] != 14'd0));
  assign folded = {phase[15] ^ fold, phase[14:0]};
  assign rotate_x = fold ? -SCALE : SCALE;

  // turn clockwise when rotating from a positive angle or vectoring from below the axis
  assign clockwise = rotating ? ~z[15] : y[19];
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign x_next = clockwise ? x - y_shifted : x + y_shifted;
  assign y_next = clockwise ? y + x_shifted : y - x_shifted;

  prs_cordic_angle u_angle (
    .index(index),
    .angle(step_angle)
  );

  // rotation's iteration 0 only moves y to +-x, as y starts at zero
  always_ff @(posedge gated_clk) begin
    if (rotate_start) begin
      x <= rotate_x;
      y <= folded[15] ? -rotate_x : rotate_x;
      z <= folded[15] ? folded + 16'd8192 : folded - 16'd8192;
    end else if (vectoring & (step == 4'd1)) begin
      x <= vector_x;
      y <= vector_y;
      z <= residual_real[31] ? 16'h8000 : 16'h0000;
    end else if (vectoring | rotating) begin
      x <= x_next;
      y <= y_next;
      z <= clockwise ? z - step_angle : z + step_angle;
    end
  end

  // vectoring's iteration 14 moves z by one and iteration 15 not at all, so
  // the angle needs only y's sign after iteration 13
  assign angle = zero ? 16'd0 : (y[19] ? z - 16'd1 : z + 16'd1);

  // clamp the last rotation to +-32767
  always_ff @(posedge gated_clk) begin
    if (rotating & (index == 4'd15)) begin
      cosine <= clamp(x_next);
      sine <= clamp(y_next);
    end
  end

  function automatic logic [15:0] clamp(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end
    if (value < -20'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

endmodule
