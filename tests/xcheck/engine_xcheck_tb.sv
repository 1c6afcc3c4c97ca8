// Engine control outputs after reset
`timescale 1ns/100fs
module engine_xcheck_tb;
  import prs_pkg::*;

  localparam real HALF_PERIOD = 0.4444;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic                          clk;
  logic                          rst_n;
  logic                          shift_clk;
  logic                          test_mode;
  logic                          test_scan_en;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic                          re_valid;
  logic [127:0]                  re_data;
  logic                          re_last;
  logic [23:0]                   re_user;
  logic                          ctx_valid;
  logic [1:0]                    ctx_lane;
  logic [63:0]                   ctx_data;
  logic [LANES_PER_ENGINE-1:0]   lane_free;
  logic                          ret_valid;
  logic                          ret_ready;
  logic [1:0]                    ret_kind;
  logic [63:0]                   ret_data;

  prs_engine dut (.*);

  int cycle;
  int unknown_cycles;
  int first_unknown;

  // hold the idle inputs
  initial begin
    clk = 1'b0;
    shift_clk = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    scan_in = '0;
    re_valid = 1'b0;
    re_data = '0;
    re_last = 1'b0;
    re_user = '0;
    ctx_valid = 1'b0;
    ctx_lane = '0;
    ctx_data = '0;
    ret_ready = 1'b1;
    rst_n = 1'b0;
  end

  always #(HALF_PERIOD) clk = ~clk;

  // check the control outputs once the reset has reached the registers
  always @(negedge clk) begin
    cycle++;
    if (cycle > SETTLE_CYCLES && $isunknown({ret_valid, ret_kind, lane_free})) begin
      unknown_cycles++;
      if (first_unknown == 0) first_unknown = cycle;
      if (unknown_cycles <= 5)
        $display("xcheck: cycle %0d: ret_valid %b ret_kind %b lane_free %b", cycle, ret_valid, ret_kind, lane_free);
    end
  end

  initial begin
    $display("xcheck: engine reset for %0d cycles, then %0d idle cycles, checked from cycle %0d",
             RESET_CYCLES, IDLE_CYCLES, SETTLE_CYCLES + 1);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("xcheck: reset released at cycle %0d", cycle);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown_cycles != 0) begin
      $error("xcheck: a control output was unknown in %0d of %0d checked cycles, first in cycle %0d",
             unknown_cycles, cycle - SETTLE_CYCLES, first_unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("xcheck: ret_valid, ret_kind and lane_free known in all %0d checked cycles", cycle - SETTLE_CYCLES);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
