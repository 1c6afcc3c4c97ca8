// IFFT twiddle factors
module prs_twiddle (
  input  logic               clk,
  input  logic [8:0]         index,
  output logic signed [15:0] twiddle_real,
  output logic signed [15:0] twiddle_imag
);

  logic        upper_octant;
  logic [7:0]  rom_index;
  logic [14:0] rom_cosine;
  logic [14:0] rom_sine;

  logic        quadrant_q;
  logic        upper_octant_q;
  logic [14:0] cosine_q;
  logic [14:0] sine_q;

  logic [14:0] cosine;
  logic [14:0] sine;
  logic [14:0] imag_magnitude;

  // fold the index into the first octant
  assign upper_octant = index[7];
  assign rom_index = upper_octant ? 8'd128 - {1'b0, index[6:0]} : {1'b0, index[6:0]};

  prs_twiddle_rom u_rom (
    .index (rom_index),
    .cosine(rom_cosine),
    .sine  (rom_sine)
  );

  // register the table entry
  always_ff @(posedge clk) begin
    quadrant_q <= index[8];
    upper_octant_q <= upper_octant;
    cosine_q <= rom_cosine;
    sine_q <= rom_sine;
  end

  // swap for the upper octant, rotate by a quarter turn for the second quadrant
  assign cosine = upper_octant_q ? sine_q : cosine_q;
  assign sine = upper_octant_q ? cosine_q : sine_q;

  // Only the real part can be negative, because the angles span half a turn.
  always_ff @(posedge clk) begin
    twiddle_real <= quadrant_q ? -{1'b0, sine} : {1'b0, cosine};
    imag_magnitude <= quadrant_q ? cosine : sine;
  end

  assign twiddle_imag = {1'b0, imag_magnitude};

endmodule
