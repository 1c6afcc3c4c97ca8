// SEC-DED (64,57) encoder
module prs_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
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

  localparam logic [5:0][56:0] CHECK_MASKS = check_masks();

  logic [5:0] check;

  // form the check bits
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      check[index] = ^(data & CHECK_MASKS[index]);
    end
  end

  // append the overall parity
  assign word[56:0] = data;
  assign word[62:57] = check;
  assign word[63] = ^{check, data};

endmodule
