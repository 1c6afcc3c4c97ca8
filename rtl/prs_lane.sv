// Pilica-PRS lane
module prs_lane
  import prs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // broadcast beat, registered at the engine's input
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [23:0]  beat_user,

  // context beat addressed to this lane
  input  logic         ctx_valid,
  input  logic [63:0]  ctx_data,

  // bin buffer port, used while running
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // state
  output logic         loaded,
  output logic         running,
  output logic         ingest_done,
  output logic [5:0]   peer,
  output logic [11:0]  occasion,
  output logic [7:0]   threshold,
  output logic         profile_select,
  output logic [56:0]  track_word,
  input  logic         lane_clear
);

endmodule
