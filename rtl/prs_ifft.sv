// Pilica-PRS 1,024-point IFFT
module prs_ifft
  import prs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  output logic         done,

  // bin buffer port of the lane being transformed
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

endmodule
