// Four engine copies behind one launch flop
module pilica_prs (clk, d, q);
  input clk;
  input d;
  output [3:0] q;

  wire launch_qn;
  wire launch;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(launch_qn));
  INVx1_ASAP7_75t_L u_launch_inv (.A(launch_qn), .Y(launch));
  prs_engine u_engine0 (.clk(clk), .d(launch), .q(q[0]));
  prs_engine u_engine1 (.clk(clk), .d(launch), .q(q[1]));
  prs_engine u_engine2 (.clk(clk), .d(launch), .q(q[2]));
  prs_engine u_engine3 (.clk(clk), .d(launch), .q(q[3]));
endmodule
