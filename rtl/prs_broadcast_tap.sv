// Broadcast register above one engine
module prs_broadcast_tap (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [23:0]  in_user,

  output logic         re_valid,
  output logic [127:0] re_data,
  output logic         re_last,
  output logic [23:0]  re_user
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      re_valid <= 1'b0;
    end else begin
      re_valid <= in_valid;
    end
  end

  // load the beat only when one passes
  prs_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    re_data <= in_data;
    re_last <= in_last;
    re_user <= in_user;
  end

endmodule
