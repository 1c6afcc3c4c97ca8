// Top-level control outputs after reset
`timescale 1ns/100fs
module top_xcheck_tb;
  import prs_pkg::*;

  localparam real HALF_PERIOD = 0.4444;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic                          clk;
  logic                          rst_n;
  logic                          cfg_clk;
  logic                          cfg_rst_n;
  logic                          shift_clk_p0;
  logic                          shift_clk_p1;
  logic                          shift_clk_p2;
  logic                          shift_clk_p3;
  logic                          test_mode;
  logic                          test_scan_en;
  logic [TOP_SCAN_CHAINS-1:0]    scan_in_top;
  logic [TOP_SCAN_CHAINS-1:0]    scan_out_top;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e1;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e2;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e3;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e1;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e2;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e3;
  logic                          s_re_tvalid;
  logic                          s_re_tready;
  logic [127:0]                  s_re_tdata;
  logic                          s_re_tlast;
  logic [23:0]                   s_re_tuser;
  logic                          m_rpt_tvalid;
  logic                          m_rpt_tready;
  logic [63:0]                   m_rpt_tdata;
  logic                          m_rpt_tlast;
  logic                          s_axil_awvalid;
  logic                          s_axil_awready;
  logic [15:0]                   s_axil_awaddr;
  logic                          s_axil_wvalid;
  logic                          s_axil_wready;
  logic [31:0]                   s_axil_wdata;
  logic [3:0]                    s_axil_wstrb;
  logic                          s_axil_bvalid;
  logic                          s_axil_bready;
  logic [1:0]                    s_axil_bresp;
  logic                          s_axil_arvalid;
  logic                          s_axil_arready;
  logic [15:0]                   s_axil_araddr;
  logic                          s_axil_rvalid;
  logic                          s_axil_rready;
  logic [31:0]                   s_axil_rdata;
  logic [1:0]                    s_axil_rresp;
  logic                          irq;

  pilica_prs dut (.*);

  int cycle;
  int unknown_cycles;
  int first_unknown;
  logic [16:0] control;

  assign control = {s_re_tready, m_rpt_tvalid, m_rpt_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq};

  // hold the idle inputs
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    {shift_clk_p0, shift_clk_p1, shift_clk_p2, shift_clk_p3} = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    scan_in_top = '0;
    {scan_in_e0, scan_in_e1, scan_in_e2, scan_in_e3} = '0;
    s_re_tvalid = 1'b0;
    s_re_tdata = '0;
    s_re_tlast = 1'b0;
    s_re_tuser = '0;
    m_rpt_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // run the configuration clock at half rate, rising with the core clock
  always #(HALF_PERIOD) clk = ~clk;
  always @(posedge clk) cfg_clk <= ~cfg_clk;

  // check the control outputs once both resets have reached the registers
  always @(negedge clk) begin
    cycle++;
    if (cycle > SETTLE_CYCLES && $isunknown(control)) begin
      unknown_cycles++;
      if (first_unknown == 0) first_unknown = cycle;
      if (unknown_cycles <= 5)
        $display("xcheck: cycle %0d: s_re_tready %b m_rpt_tvalid %b m_rpt_tlast %b aw/w ready %b%b b valid %b resp %b ar ready %b r valid %b resp %b irq %b",
                 cycle, s_re_tready, m_rpt_tvalid, m_rpt_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                 s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq);
    end
  end

  initial begin
    $display("xcheck: top with both resets for %0d core cycles, then %0d idle cycles, checked from cycle %0d",
             RESET_CYCLES, IDLE_CYCLES, SETTLE_CYCLES + 1);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown_cycles != 0) begin
      $error("xcheck: a control output was unknown in %0d of %0d checked cycles, first in cycle %0d",
             unknown_cycles, cycle - SETTLE_CYCLES, first_unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("xcheck: stream, AXI4-Lite and interrupt controls known in all %0d checked cycles", cycle - SETTLE_CYCLES);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
