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

  logic                               engine_clk;
  logic                               rst;
  logic                               test_en;

  // port registers
  logic                               beat_valid;
  logic [127:0]                       beat_data;
  logic                               beat_last;
  logic [23:0]                        beat_user;
  logic                               context_valid;
  logic [1:0]                         context_lane;
  logic [63:0]                        context_data;
  logic                               return_allowed;

  // lanes
  logic [LANES_PER_ENGINE-1:0]        lane_context_valid;
  logic [LANES_PER_ENGINE-1:0]        lane_ram_ce;
  logic [LANES_PER_ENGINE-1:0]        lane_ram_we;
  logic [LANES_PER_ENGINE-1:0][7:0]   lane_ram_addr;
  logic [LANES_PER_ENGINE-1:0][127:0] lane_ram_wdata;
  logic [LANES_PER_ENGINE-1:0][127:0] bin_rdata;
  logic [LANES_PER_ENGINE-1:0]        lane_loaded;
  logic [LANES_PER_ENGINE-1:0]        lane_running;
  logic [LANES_PER_ENGINE-1:0]        lane_ingest_done;
  logic [LANES_PER_ENGINE-1:0]        lane_ingest_abort;
  logic [LANES_PER_ENGINE-1:0]        lane_aborted;
  logic [LANES_PER_ENGINE-1:0][5:0]   lane_peer;
  logic [LANES_PER_ENGINE-1:0][11:0]  lane_occasion;
  logic [LANES_PER_ENGINE-1:0][7:0]   lane_threshold;
  logic [LANES_PER_ENGINE-1:0]        lane_profile_select;
  logic [LANES_PER_ENGINE-1:0][56:0]  lane_track_word;
  logic [LANES_PER_ENGINE-1:0]        lane_clear;
  logic [LANES_PER_ENGINE-1:0]        lane_idle;

  // IFFT
  logic                               ifft_start;
  logic                               ifft_done;
  logic [LANES_PER_ENGINE-1:0]        ifft_owner;
  logic                               ifft_ram_ce;
  logic                               ifft_ram_we;
  logic [7:0]                         ifft_ram_addr;
  logic [127:0]                       ifft_ram_wdata;
  logic [127:0]                       ifft_ram_rdata;

  // search
  logic                               search_start;
  logic [7:0]                         search_threshold;
  logic                               search_busy;
  logic                               search_done;
  logic                               search_found;
  logic [17:0]                        search_delay;
  logic [15:0]                        search_peak;
  logic [9:0]                         search_noise_floor;
  logic                               profile_start;
  logic                               profile_valid;
  logic                               profile_ready;
  logic [63:0]                        profile_data;
  logic                               profile_last;
  logic [LANES_PER_ENGINE-1:0]        search_owner;
  logic                               search_ram_ce;
  logic [7:0]                         search_ram_addr;
  logic [127:0]                       search_ram_rdata;

  // return
  logic                               next_valid;
  logic [1:0]                         next_kind;
  logic [63:0]                        next_data;
  logic                               return_clk;

  // select the shift clock in test mode
  prs_clock_mux u_clock_mux (
    .func_clk (clk),
    .test_clk (shift_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clk)
  );

  prs_reset_sync u_reset_sync (
    .clk        (engine_clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  assign test_en = test_scan_en;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // register the inputs
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= '0;
      context_valid <= 1'b0;
      context_lane <= '0;
      return_allowed <= 1'b0;
    end else begin
      beat_valid <= re_valid;
      beat_last <= re_last;
      beat_user <= re_user;
      context_valid <= ctx_valid;
      context_lane <= ctx_lane;
      return_allowed <= ret_ready;
    end
  end

  always_ff @(posedge engine_clk) begin
    beat_data <= re_data;
    context_data <= ctx_data;
  end

  // lanes and their buffers
  for (genvar k = 0; k < LANES_PER_ENGINE; k++) begin : g_lane
    assign lane_context_valid[k] = context_valid && (context_lane == 2'(k));

    prs_lane u_lane (
      .clk           (engine_clk),
      .rst           (rst),
      .test_en       (test_en),
      .beat_valid    (beat_valid),
      .beat_data     (beat_data),
      .beat_last     (beat_last),
      .beat_user     (beat_user),
      .ctx_valid     (lane_context_valid[k]),
      .ctx_data      (context_data),
      .ram_ce        (lane_ram_ce[k]),
      .ram_we        (lane_ram_we[k]),
      .ram_addr      (lane_ram_addr[k]),
      .ram_wdata     (lane_ram_wdata[k]),
      .ram_rdata     (bin_rdata[k]),
      .loaded        (lane_loaded[k]),
      .running       (lane_running[k]),
      .ingest_done   (lane_ingest_done[k]),
      .ingest_abort  (lane_ingest_abort[k]),
      .aborted       (lane_aborted[k]),
      .peer          (lane_peer[k]),
      .occasion      (lane_occasion[k]),
      .threshold     (lane_threshold[k]),
      .profile_select(lane_profile_select[k]),
      .track_word    (lane_track_word[k]),
      .lane_clear    (lane_clear[k])
    );

    prs_bin_ram u_bin_ram (
      .clk          (engine_clk),
      .test_scan_en (test_scan_en),
      .select_ifft  (ifft_owner[k]),
      .select_search(search_owner[k]),
      .lane_ce      (lane_ram_ce[k]),
      .lane_we      (lane_ram_we[k]),
      .lane_addr    (lane_ram_addr[k]),
      .lane_wdata   (lane_ram_wdata[k]),
      .ifft_ce      (ifft_ram_ce),
      .ifft_we      (ifft_ram_we),
      .ifft_addr    (ifft_ram_addr),
      .ifft_wdata   (ifft_ram_wdata),
      .search_ce    (search_ram_ce),
      .search_addr  (search_ram_addr),
      .rdata        (bin_rdata[k])
    );
  end

  // return the owners' read data
  always_comb begin
    ifft_ram_rdata = '0;
    search_ram_rdata = '0;
    for (int k = 0; k < LANES_PER_ENGINE; k++) begin
      ifft_ram_rdata = ifft_ram_rdata | (bin_rdata[k] & {128{ifft_owner[k]}});
      search_ram_rdata = search_ram_rdata | (bin_rdata[k] & {128{search_owner[k]}});
    end
  end

  prs_ifft u_ifft (
    .clk      (engine_clk),
    .rst      (rst),
    .test_en  (test_en),
    .start    (ifft_start),
    .done     (ifft_done),
    .ram_ce   (ifft_ram_ce),
    .ram_we   (ifft_ram_we),
    .ram_addr (ifft_ram_addr),
    .ram_wdata(ifft_ram_wdata),
    .ram_rdata(ifft_ram_rdata)
  );

  prs_path_search u_path_search (
    .clk          (engine_clk),
    .rst          (rst),
    .test_en      (test_en),
    .start        (search_start),
    .threshold    (search_threshold),
    .busy         (search_busy),
    .done         (search_done),
    .found        (search_found),
    .delay        (search_delay),
    .peak         (search_peak),
    .noise_floor  (search_noise_floor),
    .profile_start(profile_start),
    .profile_valid(profile_valid),
    .profile_ready(profile_ready),
    .profile_data (profile_data),
    .profile_last (profile_last),
    .ram_ce       (search_ram_ce),
    .ram_addr     (search_ram_addr),
    .ram_rdata    (search_ram_rdata)
  );

  prs_engine_ctrl u_ctrl (
    .clk                (engine_clk),
    .rst                (rst),
    .lane_loaded        (lane_loaded),
    .lane_running       (lane_running),
    .lane_ingest_done   (lane_ingest_done),
    .lane_ingest_abort  (lane_ingest_abort),
    .lane_aborted       (lane_aborted),
    .lane_peer          (lane_peer),
    .lane_occasion      (lane_occasion),
    .lane_threshold     (lane_threshold),
    .lane_profile_select(lane_profile_select),
    .lane_track_word    (lane_track_word),
    .lane_clear         (lane_clear),
    .lane_idle          (lane_idle),
    .ifft_start         (ifft_start),
    .ifft_done          (ifft_done),
    .ifft_owner         (ifft_owner),
    .search_start       (search_start),
    .search_threshold   (search_threshold),
    .search_busy        (search_busy),
    .search_done        (search_done),
    .search_found       (search_found),
    .search_delay       (search_delay),
    .search_peak        (search_peak),
    .search_noise_floor (search_noise_floor),
    .profile_start      (profile_start),
    .profile_valid      (profile_valid),
    .profile_ready      (profile_ready),
    .profile_data       (profile_data),
    .profile_last       (profile_last),
    .search_owner       (search_owner),
    .beat_allowed       (return_allowed),
    .beat_valid         (next_valid),
    .beat_kind          (next_kind),
    .beat_data          (next_data)
  );

  // register the outputs; the beat bank is clocked only when a beat leaves
  prs_clock_gate u_return_gate (
    .clk      (engine_clk),
    .enable   (rst | next_valid),
    .test_en  (test_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (rst) begin
      ret_kind <= '0;
      ret_data <= '0;
    end else begin
      ret_kind <= next_kind;
      ret_data <= next_data;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      lane_free <= '0;
    end else begin
      ret_valid <= next_valid;
      lane_free <= lane_idle;
    end
  end

endmodule
