// Pilica-PRS engine partition
module prs_engine
  import prs_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          shift_clk,

  // test
  input  logic                          test_mode,
  input  logic                          test_scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  // broadcast beat
  input  logic                          re_valid,
  input  logic [127:0]                  re_data,
  input  logic                          re_last,
  input  logic [23:0]                   re_user,

  // context load
  input  logic                          ctx_valid,
  input  logic [1:0]                    ctx_lane,
  input  logic [63:0]                   ctx_data,
  output logic [LANES_PER_ENGINE-1:0]   lane_free,

  // return
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [1:0]                    ret_kind,
  output logic [63:0]                   ret_data
);

endmodule
