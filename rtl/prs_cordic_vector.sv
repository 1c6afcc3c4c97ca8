// Vectoring CORDIC for the residual angle
module prs_cordic_vector (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // residual, stable from the cycle after start until done
  input  logic        start,
  input  logic [31:0] residual_real,
  input  logic [31:0] residual_imag,

  // angle, valid while done is high
  output logic        done,
  output logic [15:0] angle
);

  logic               gated_clk;
  logic               active;
  logic [3:0]         step;
  logic [3:0]         shift_needed;
  logic [3:0]         shift;
  logic               zero;
  logic signed [31:0] shifted_real;
  logic signed [31:0] shifted_imag;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic [3:0]         index;
  logic [15:0]        step_angle;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;

  // sequence: find the shift, load, then iterations 0 to 13
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 4'd0;
      index <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= active & (step == 4'd15);
      if (start) begin
        active <= 1'b1;
        step <= 4'd0;
      end else if (active) begin
        active <= step != 4'd15;
        step <= step + 4'd1;
      end
      if (step == 4'd1) begin
        index <= 4'd0;
      end else if (active) begin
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

  // find the least shift that brings both parts into 18 bits
  always_comb begin
    shift_needed = 4'd0;
    for (int k = 18; k < 32; k++) begin
      if ((residual_real[k] ^ residual_real[k - 1]) | (residual_imag[k] ^ residual_imag[k - 1])) begin
        shift_needed = 4'(k - 17);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (active & (step == 4'd0)) begin
      shift <= shift_needed;
      zero <= (residual_real == 32'd0) & (residual_imag == 32'd0);
    end
  end

  // move into the right half plane
  assign shifted_real = signed'(residual_real) >>> shift;
  assign shifted_imag = signed'(residual_imag) >>> shift;
  assign start_x = residual_real[31] ? -20'(shifted_real) : 20'(shifted_real);
  assign start_y = residual_real[31] ? -20'(shifted_imag) : 20'(shifted_imag);

  // rotate towards the x axis
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  prs_cordic_angle u_angle (
    .index(index),
    .angle(step_angle)
  );

  always_ff @(posedge gated_clk) begin
    if (active & (step == 4'd1)) begin
      x <= start_x;
      y <= start_y;
      z <= residual_real[31] ? 16'h8000 : 16'h0000;
    end else if (active & y[19]) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - step_angle;
    end else if (active) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + step_angle;
    end
  end

  // iteration 14 moves z by one and iteration 15 not at all, so only y's sign is needed
  assign angle = zero ? 16'd0 : (y[19] ? z - 16'd1 : z + 16'd1);

endmodule
