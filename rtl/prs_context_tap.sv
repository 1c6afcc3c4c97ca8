// Context register beside one engine
module prs_context_tap (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        in_valid,
  input  logic        in_lane,
  input  logic [63:0] in_data,

  output logic        ctx_valid,
  output logic [1:0]  ctx_lane,
  output logic [63:0] ctx_data
);

  logic        data_clk;
  logic        lane;
  logic [1:0]  kind;
  logic [56:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= in_valid;
    end
  end

  // load the beat only when one passes
  prs_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  // Bits 61:57 of every context beat are zero, so they are not stored.
  always_ff @(posedge data_clk) begin
    lane <= in_lane;
    kind <= in_data[63:62];
    word <= in_data[56:0];
  end

  assign ctx_lane = {1'b0, lane};
  assign ctx_data = {kind, 5'd0, word};

endmodule
