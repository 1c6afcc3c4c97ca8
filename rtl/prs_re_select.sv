// Lane RE selection
module prs_re_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // broadcast beat
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  // symbol framing, seen on every beat
  output logic         beat_first,
  output logic [1:0]   beat_position,

  // selected RE, four cycles later
  input  logic [1:0]   comb,
  input  logic         active,
  output logic [31:0]  re_delayed
);

  logic        first_pending;
  logic [1:0]  next_position;
  logic        gated_clk;
  logic [31:0] re_stage [1:4];

  // find the first beat and the word position of every beat
  assign beat_first = first_pending;
  assign beat_position = first_pending ? 2'd0 : next_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
      next_position <= 2'd0;
    end else if (beat_valid) begin
      first_pending <= beat_last;
      next_position <= beat_position + 2'd1;
    end
  end

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // take the comb's RE and wait for the symbol's Gold sequence
  always_ff @(posedge gated_clk) begin
    re_stage[1] <= beat_data[32 * comb +: 32];
    re_stage[2] <= re_stage[1];
    re_stage[3] <= re_stage[2];
    re_stage[4] <= re_stage[3];
  end

  assign re_delayed = re_stage[4];

endmodule
