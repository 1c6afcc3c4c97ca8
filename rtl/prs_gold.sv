// Lane Gold sequence generator
module prs_gold (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        active,

  // symbol fields of the beat entering the lane
  input  logic [23:0] beat_user,
  input  logic [11:0] sequence_id,

  // load on a symbol's first beat, three cycles after it entered
  input  logic        load,

  // two sequence bits for each taken beat, four cycles after it entered
  input  logic        advance,
  output logic        scramble_even,
  output logic        scramble_odd
);

  logic        gated_clk;
  logic [4:0]  slot;
  logic [8:0]  symbol_term;
  logic [15:0] seed_factor;
  logic [15:0] id_factor;
  logic [31:0] seed_product;
  logic [20:0] seed_high;
  logic [30:0] seed;
  logic [30:0] x1_jumped;
  logic [30:0] x2_jumped;
  logic [30:0] x1;
  logic [30:0] x2;

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // form 14 n_slot + l_slot + 1, with l_slot the first PRS symbol plus the index
  assign slot = beat_user[16:12];
  assign symbol_term = ({4'd0, slot} << 4) - ({4'd0, slot} << 1) + 9'(beat_user[20:17]) + 9'(beat_user[23:21]) + 9'd1;

  always_ff @(posedge gated_clk) begin
    seed_factor <= {7'd0, symbol_term};
  end

  // multiply by 2 (n_ID mod 1024) + 1
  assign id_factor = {5'd0, sequence_id[9:0], 1'b1};

  prs_mult16 u_seed_mult (
    .clk    (gated_clk),
    .a      (seed_factor),
    .b      (id_factor),
    .product(seed_product)
  );

  // add the upper bits of n_ID at 2^22 and its lower bits at 2^0, mod 2^31
  assign seed_high = seed_product[20:0] + {7'd0, sequence_id[11:10], 12'd0};
  assign seed = {seed_high, sequence_id[9:0]};

  prs_gold_jump u_jump (
    .seed    (seed),
    .x1_state(x1_jumped),
    .x2_state(x2_jumped)
  );

  // step both registers twice a beat
  always_ff @(posedge gated_clk) begin
    if (load) begin
      x1 <= x1_jumped;
      x2 <= x2_jumped;
    end else if (advance) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign scramble_even = x1[0] ^ x2[0];
  assign scramble_odd = x1[1] ^ x2[1];

endmodule
