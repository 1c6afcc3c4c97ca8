// Deliberately wrong: the capture flop's clock runs late through a buffer whose wire the
// engine's SPEF loads heavily, so hold fails in every copy once the SPEF is read with -path.
module prs_engine (clk, d, q);
  input clk;
  input d;
  output q;

  wire first_q;
  wire first_n;
  wire first_d;
  wire clk_late;
  wire capture_q;

  DFFHQNx1_ASAP7_75t_L u_first (.CLK(clk), .D(d), .QN(first_q));
  BUFx2_ASAP7_75t_L u_late (.A(clk), .Y(clk_late));
  INVx1_ASAP7_75t_L u_delay0 (.A(first_q), .Y(first_n));
  INVx1_ASAP7_75t_L u_delay1 (.A(first_n), .Y(first_d));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk_late), .D(first_d), .QN(capture_q));
  INVx1_ASAP7_75t_L u_out (.A(capture_q), .Y(q));
endmodule
