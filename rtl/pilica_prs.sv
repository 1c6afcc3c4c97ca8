// Pilica-PRS top level
module pilica_prs
  import prs_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cfg_clk,
  input  logic                          cfg_rst_n,
  input  logic                          shift_clk_p0,
  input  logic                          shift_clk_p1,
  input  logic                          shift_clk_p2,
  input  logic                          shift_clk_p3,

  // test
  input  logic                          test_mode,
  input  logic                          test_scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in_top,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out_top,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e0,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e1,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e2,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e3,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e0,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e1,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e2,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e3,

  // RE stream
  input  logic                          s_re_tvalid,
  output logic                          s_re_tready,
  input  logic [127:0]                  s_re_tdata,
  input  logic                          s_re_tlast,
  input  logic [23:0]                   s_re_tuser,

  // report stream
  output logic                          m_rpt_tvalid,
  input  logic                          m_rpt_tready,
  output logic [63:0]                   m_rpt_tdata,
  output logic                          m_rpt_tlast,

  // AXI4-Lite
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [15:0]                   s_axil_awaddr,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [15:0]                   s_axil_araddr,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,

  // interrupt
  output logic                          irq
);

endmodule
