// Two-port 64x64 register file wrapper
module prs_regfile_64x64 (
  input  logic        clk,
  input  logic        test_scan_en,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic [63:0] macro_rdata;
  logic        macro_ren;
  logic        macro_wen;

  // hold both ports off while scan shifts
  assign macro_ren = read_en & ~test_scan_en;
  assign macro_wen = write_en & ~test_scan_en;

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_ren),
    .raddr_in (read_addr),
    .rdata_out(macro_rdata),
    .wclk     (clk),
    .wen_in   (macro_wen),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  // register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

endmodule
