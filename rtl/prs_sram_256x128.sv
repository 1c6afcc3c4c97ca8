// Single-port 256x128 buffer wrapper
module prs_sram_256x128 (
  input  logic         clk,
  input  logic         test_scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         macro_ce;

  // hold the macro off while scan shifts
  assign macro_ce = ce & ~test_scan_en;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // register the read data beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
