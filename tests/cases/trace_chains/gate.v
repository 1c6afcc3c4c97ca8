// Chain 1 passes a gate that is no buffer
module chain_gate (shift_clk,
    test_scan_en,
    scan_in,
    scan_out);
 input shift_clk;
 input test_scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;

 HB1xp67_ASAP7_75t_L hold1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \first[0]$_DFF_P_  (.CLK(shift_clk),
    .QN(net2),
    .D(net7),
    .SE(test_scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \second[0]$_DFF_P_  (.CLK(shift_clk),
    .QN(net3),
    .D(net2),
    .SE(test_scan_en),
    .SI(net2));
 BUFx2_ASAP7_75t_L output1 (.A(net3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \first[1]$_DFF_P_  (.CLK(shift_clk),
    .QN(net4),
    .D(net3),
    .SE(test_scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L functional1 (.A(net4),
    .Y(net7));
 AND2x2_ASAP7_75t_L gate1 (.A(net4),
    .B(test_scan_en),
    .Y(net5));
 SDFHx1_ASAP7_75t_L \second[1]$_DFF_P_  (.CLK(shift_clk),
    .QN(net6),
    .D(net4),
    .SE(test_scan_en),
    .SI(net5));
 BUFx2_ASAP7_75t_L output2 (.A(net6),
    .Y(scan_out[1]));
endmodule
