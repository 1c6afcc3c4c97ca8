// Lane bin buffer with its port selection
module prs_bin_ram (
  input  logic         clk,
  input  logic         test_scan_en,

  // owner of the port, one of them at a time; the lane otherwise
  input  logic         select_ifft,
  input  logic         select_search,

  // lane port
  input  logic         lane_ce,
  input  logic         lane_we,
  input  logic [7:0]   lane_addr,
  input  logic [127:0] lane_wdata,

  // IFFT port
  input  logic         ifft_ce,
  input  logic         ifft_we,
  input  logic [7:0]   ifft_addr,
  input  logic [127:0] ifft_wdata,

  // search port, read only
  input  logic         search_ce,
  input  logic [7:0]   search_addr,

  // read data, two cycles after the request
  output logic [127:0] rdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // select the owner's request
  always_comb begin
    if (select_ifft) begin
      ram_ce = ifft_ce;
      ram_we = ifft_we;
      ram_addr = ifft_addr;
    end else if (select_search) begin
      ram_ce = search_ce;
      ram_we = 1'b0;
      ram_addr = search_addr;
    end else begin
      ram_ce = lane_ce;
      ram_we = lane_we;
      ram_addr = lane_addr;
    end
  end

  assign ram_wdata = select_ifft ? ifft_wdata : lane_wdata;

  prs_sram_256x128 u_sram (
    .clk         (clk),
    .test_scan_en(test_scan_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (rdata)
  );

endmodule
