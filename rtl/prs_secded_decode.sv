// SEC-DED (64,57) decoder
module prs_secded_decode (
  input  logic [63:0] word,
  output logic [63:0] corrected,
  output logic        single,
  output logic        double
);

  // codeword position of each data bit: the positions 3 to 63 that are not powers of two
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] positions;
    int index;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 6'(position);
        index++;
      end
    end
    return positions;
  endfunction

  // data bits covered by each check bit
  function automatic logic [5:0][56:0] check_masks();
    logic [56:0][5:0] positions;
    logic [5:0][56:0] masks;
    positions = data_positions();
    for (int check = 0; check < 6; check++) begin
      for (int bit_index = 0; bit_index < 57; bit_index++) begin
        masks[check][bit_index] = positions[bit_index][check];
      end
    end
    return masks;
  endfunction

  localparam logic [56:0][5:0] DATA_POSITIONS = data_positions();
  localparam logic [5:0][56:0] CHECK_MASKS = check_masks();

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [63:0] flip;

  // compute the syndrome and the overall parity
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      syndrome[index] = word[57 + index] ^ (^(word[56:0] & CHECK_MASKS[index]));
    end
  end

  assign parity_error = ^word;

  // locate a single flipped bit
  always_comb begin
    for (int index = 0; index < 57; index++) begin
      flip[index] = parity_error & (syndrome == DATA_POSITIONS[index]);
    end
    for (int index = 0; index < 6; index++) begin
      flip[57 + index] = parity_error & (syndrome == 6'(1 << index));
    end
    flip[63] = parity_error & (syndrome == 6'd0);
  end

  // a wrong parity is one error, a syndrome with right parity is two
  assign corrected = word ^ flip;
  assign single = parity_error;
  assign double = (syndrome != 6'd0) & ~parity_error;

endmodule
