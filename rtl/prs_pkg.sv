// Pilica-PRS shared parameters
package prs_pkg;

  // sizing
  localparam int LANES_PER_ENGINE = 2;
  localparam int ENGINES = 4;
  localparam int LANES = ENGINES * LANES_PER_ENGINE;
  localparam int PEERS = 64;

  // scan chains
  localparam int ENGINE_SCAN_CHAINS = 14;
  localparam int TOP_SCAN_CHAINS = 11;

  // symbol geometry
  localparam int BEATS_PER_SYMBOL = 153;
  localparam int SYMBOLS_PER_OCCASION = 8;
  localparam int WORDS_PER_COMB = 39;

  // bin buffer read latency: macro output, then the register beside it
  localparam int RAM_LATENCY = 2;

  // re_user fields
  localparam int USER_OCCASION_LSB = 0;
  localparam int USER_SLOT_LSB = 12;
  localparam int USER_FIRST_SYMBOL_LSB = 17;
  localparam int USER_INDEX_LSB = 21;

  // context beat kinds (ctx_data[63:62])
  localparam logic [1:0] CTX_CFG = 2'd0;
  localparam logic [1:0] CTX_TRACK = 2'd1;
  localparam logic [1:0] CTX_RELEASE = 2'd2;

  // return beat kinds
  localparam logic [1:0] RET_REPORT = 2'd0;
  localparam logic [1:0] RET_WRITEBACK = 2'd1;
  localparam logic [1:0] RET_PROFILE = 2'd2;
  localparam logic [1:0] RET_PROFILE_LAST = 2'd3;

  // report status
  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_NO_PATH = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;
  localparam logic [1:0] STATUS_CONTEXT_ERROR = 2'd3;

endpackage
