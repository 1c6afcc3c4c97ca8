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


  logic        core_clk;
  logic        config_clk;
  logic        core_rst;
  logic        config_rst;
  logic        clear_active;
  logic [7:0]  clear_address;
  logic        ready;
  logic        ingress_tready;
  logic        report_tvalid;

  // ingress and broadcast
  logic         stream_stop;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [23:0]  beat_user;
  logic         beat_zero;
  logic         symbol_started;
  logic [1:0]   format_event;
  logic         arrival_zero;
  logic [11:0]  arrival_occasion;
  logic         lead_hold;
  logic         lead_clear;
  logic         zero_waiting;
  logic         zero_passing;
  logic [ENGINES-1:0] re_valid;
  logic [127:0] re_data [ENGINES];
  logic         re_last [ENGINES];
  logic [23:0]  re_user [ENGINES];

  // context load, with the register beside each engine
  logic [ENGINES-1:0] ctx_valid;
  logic         ctx_lane;
  logic [63:0]  ctx_data;
  logic [ENGINES-1:0] engine_ctx_valid;
  logic [1:0]   engine_ctx_lane [ENGINES];
  logic [63:0]  engine_ctx_data [ENGINES];
  logic [LANES-1:0] lane_free;

  // return chain, tap k receiving from tap k + 1
  logic [ENGINES-1:0] ret_valid;
  logic [ENGINES-1:0] ret_ready;
  logic [1:0]   ret_kind [ENGINES];
  logic [63:0]  ret_data [ENGINES];
  logic [ENGINES:0] chain_valid;
  logic [ENGINES:0] chain_take;
  logic [1:0]   chain_kind [ENGINES + 1];
  logic [63:0]  chain_data [ENGINES + 1];
  logic [1:0]   chain_engine [ENGINES + 1];

  // assigner and context
  logic        enable;
  logic        arm_write;
  logic [11:0] arm_value;
  logic [11:0] next_occasion;
  logic        armed;
  logic [1:0]  assign_read;
  logic [5:0]  assign_peer;
  logic [1:0]  assign_valid;
  logic [1:0]  assign_double;
  logic [56:0] assign_cfg_data;
  logic [56:0] assign_track_data;
  logic [1:0]  store_fire;
  logic [5:0]  store_peer_cfg;
  logic [5:0]  store_peer_track;
  logic        query_busy;
  logic        query_held;
  logic        query_running;
  logic        cfg_wait;
  logic        store_hold;
  logic        assign_report_valid;
  logic [63:0] assign_report_word;
  logic        assign_report_ready;
  logic        mismatch_event;
  logic        drop_event;
  logic [LANES-1:0] lanes_loaded;
  logic [LANES-1:0] lanes_busy;
  logic [1:0]  single_event;
  logic [1:0]  double_event;
  logic [5:0]  event_peer_cfg;
  logic [5:0]  event_peer_track;
  logic        reports_due;
  logic        reports_held;
  logic [11:0] started_occasion;

  // return sink
  logic        wb_valid;
  logic [5:0]  wb_peer;
  logic [63:0] wb_word;
  logic        wb_ready;
  logic        profile_valid;
  logic        profile_last;
  logic        profile_ready;
  logic        engine_report;
  logic        report_event;
  logic        profile_event;
  logic [31:0] profile_status;
  logic        report_empty;

  // occasion drain
  logic        drained;
  logic [11:0] complete_occasion;
  logic        complete_valid;

  // register access
  logic        request;
  logic        op_write;
  logic [12:0] op_address;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic [31:0] staging;
  logic [63:0] inject;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_data;
  logic [7:0]  causes;
  logic        ctx_read_request;
  logic        ctx_write_request;
  logic        ctx_file;
  logic [5:0]  ctx_peer;
  logic [63:0] ctx_write_word;
  logic        ctx_read_done;
  logic [63:0] ctx_read_word;
  logic        ctx_read_double;
  logic        ctx_write_done;
  logic        ctx_write_refused;
  logic        table_read;
  logic [5:0]  table_peer;
  logic [63:0] table_word;
  logic        profile_request;
  logic [8:0]  profile_word;
  logic        profile_done;
  logic [31:0] profile_data;

  // clock roots: both domains shift on the first phase in test mode
  prs_clock_mux u_core_clock_mux (
    .func_clk (clk),
    .test_clk (shift_clk_p0),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  prs_clock_mux u_config_clock_mux (
    .func_clk (cfg_clk),
    .test_clk (shift_clk_p0),
    .test_mode(test_mode),
    .clk_out  (config_clk)
  );

  prs_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst        (core_rst)
  );

  prs_reset_sync u_config_reset_sync (
    .clk        (config_clk),
    .rst_n_async(cfg_rst_n),
    .test_mode  (test_mode),
    .rst        (config_rst)
  );

  // Drop the streams' READY and VALID as soon as rst_n falls, since the
  // registers behind them reset only at the next edge.
  assign s_re_tready = ingress_tready & ~core_rst;
  assign m_rpt_tvalid = report_tvalid & ~core_rst;

  // scan chains are stitched after synthesis
  assign scan_out_top = '0;

  prs_memory_clear u_memory_clear (
    .clk          (core_clk),
    .rst          (core_rst),
    .clear_active (clear_active),
    .clear_address(clear_address),
    .ready        (ready)
  );

  prs_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_scan_en),
    .ready           (ready),
    .stop            (stream_stop),
    .s_re_tvalid     (s_re_tvalid),
    .s_re_tready     (ingress_tready),
    .s_re_tdata      (s_re_tdata),
    .s_re_tlast      (s_re_tlast),
    .s_re_tuser      (s_re_tuser),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_zero       (beat_zero),
    .arrival_zero    (arrival_zero),
    .arrival_occasion(arrival_occasion),
    .lead_hold       (lead_hold),
    .lead_clear      (lead_clear),
    .zero_waiting    (zero_waiting),
    .zero_passing    (zero_passing),
    .symbol_started  (symbol_started),
    .format_event    (format_event)
  );

  prs_assigner u_assigner (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_en           (test_scan_en),
    .ready             (ready),
    .enable            (enable),
    .arm_write         (arm_write),
    .arm_value         (arm_value),
    .next_occasion     (next_occasion),
    .armed             (armed),
    .beat_zero         (beat_zero),
    .beat_user         (beat_user),
    .stream_stop       (stream_stop),
    .symbol_started    (symbol_started),
    .arrival_zero      (arrival_zero),
    .arrival_occasion  (arrival_occasion),
    .zero_waiting      (zero_waiting),
    .zero_passing      (zero_passing),
    .lead_hold         (lead_hold),
    .lead_clear        (lead_clear),
    .context_read      (assign_read),
    .context_peer      (assign_peer),
    .context_valid     (assign_valid),
    .context_double    (assign_double),
    .context_cfg_data  (assign_cfg_data),
    .context_track_data(assign_track_data),
    .store_fire        (store_fire),
    .store_peer_cfg    (store_peer_cfg),
    .store_peer_track  (store_peer_track),
    .writeback_stored  (wb_valid & wb_ready),
    .writeback_peer    (wb_peer),
    .query_peer        (ctx_peer),
    .query_busy        (query_busy),
    .query_held        (query_held),
    .query_running     (query_running),
    .release_request   (cfg_wait),
    .store_hold        (store_hold),
    .lane_free         (lane_free),
    .ctx_valid         (ctx_valid),
    .ctx_lane          (ctx_lane),
    .ctx_data          (ctx_data),
    .report_valid      (assign_report_valid),
    .report_word       (assign_report_word),
    .report_ready      (assign_report_ready),
    .mismatch_event    (mismatch_event),
    .drop_event        (drop_event),
    .reports_due       (reports_due),
    .reports_held      (reports_held),
    .started_occasion  (started_occasion),
    .lanes_loaded      (lanes_loaded),
    .lanes_busy        (lanes_busy)
  );

  prs_context u_context (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_scan_en),
    .clear_active     (clear_active),
    .clear_address    (clear_address[5:0]),
    .assign_read      (assign_read),
    .assign_peer      (assign_peer),
    .assign_valid     (assign_valid),
    .assign_double    (assign_double),
    .assign_cfg_data  (assign_cfg_data),
    .assign_track_data(assign_track_data),
    .sw_read_request  (ctx_read_request),
    .sw_read_file     (ctx_file),
    .sw_read_peer     (ctx_peer),
    .sw_read_done     (ctx_read_done),
    .sw_read_word     (ctx_read_word),
    .sw_read_double   (ctx_read_double),
    .sw_write_request (ctx_write_request),
    .sw_write_file    (ctx_file),
    .sw_write_peer    (ctx_peer),
    .sw_write_word    (ctx_write_word),
    .sw_write_busy    (query_busy),
    .sw_cfg_held      (query_held),
    .sw_cfg_running   (query_running),
    .sw_store_hold    (store_hold),
    .sw_cfg_wait      (cfg_wait),
    .sw_write_done    (ctx_write_done),
    .sw_write_refused (ctx_write_refused),
    .wb_valid         (wb_valid),
    .wb_peer          (wb_peer),
    .wb_word          (wb_word),
    .wb_ready         (wb_ready),
    .store_fire       (store_fire),
    .store_peer_cfg   (store_peer_cfg),
    .store_peer_track (store_peer_track),
    .single_event     (single_event),
    .double_event     (double_event),
    .event_peer_cfg   (event_peer_cfg),
    .event_peer_track (event_peer_track)
  );

  // broadcast register above each engine
  prs_broadcast_tap u_broadcast_tap0 (
    .clk     (core_clk),
    .rst     (core_rst),
    .test_en (test_scan_en),
    .in_valid(beat_valid),
    .in_data (beat_data),
    .in_last (beat_last),
    .in_user (beat_user),
    .re_valid(re_valid[0]),
    .re_data (re_data[0]),
    .re_last (re_last[0]),
    .re_user (re_user[0])
  );

  prs_broadcast_tap u_broadcast_tap1 (
    .clk     (core_clk),
    .rst     (core_rst),
    .test_en (test_scan_en),
    .in_valid(beat_valid),
    .in_data (beat_data),
    .in_last (beat_last),
    .in_user (beat_user),
    .re_valid(re_valid[1]),
    .re_data (re_data[1]),
    .re_last (re_last[1]),
    .re_user (re_user[1])
  );

  prs_broadcast_tap u_broadcast_tap2 (
    .clk     (core_clk),
    .rst     (core_rst),
    .test_en (test_scan_en),
    .in_valid(beat_valid),
    .in_data (beat_data),
    .in_last (beat_last),
    .in_user (beat_user),
    .re_valid(re_valid[2]),
    .re_data (re_data[2]),
    .re_last (re_last[2]),
    .re_user (re_user[2])
  );

  prs_broadcast_tap u_broadcast_tap3 (
    .clk     (core_clk),
    .rst     (core_rst),
    .test_en (test_scan_en),
    .in_valid(beat_valid),
    .in_data (beat_data),
    .in_last (beat_last),
    .in_user (beat_user),
    .re_valid(re_valid[3]),
    .re_data (re_data[3]),
    .re_last (re_last[3]),
    .re_user (re_user[3])
  );

  // context register beside each engine
  prs_context_tap u_context_tap0 (
    .clk      (core_clk),
    .rst      (core_rst),
    .test_en  (test_scan_en),
    .in_valid (ctx_valid[0]),
    .in_lane  (ctx_lane),
    .in_data  (ctx_data),
    .ctx_valid(engine_ctx_valid[0]),
    .ctx_lane (engine_ctx_lane[0]),
    .ctx_data (engine_ctx_data[0])
  );

  prs_context_tap u_context_tap1 (
    .clk      (core_clk),
    .rst      (core_rst),
    .test_en  (test_scan_en),
    .in_valid (ctx_valid[1]),
    .in_lane  (ctx_lane),
    .in_data  (ctx_data),
    .ctx_valid(engine_ctx_valid[1]),
    .ctx_lane (engine_ctx_lane[1]),
    .ctx_data (engine_ctx_data[1])
  );

  prs_context_tap u_context_tap2 (
    .clk      (core_clk),
    .rst      (core_rst),
    .test_en  (test_scan_en),
    .in_valid (ctx_valid[2]),
    .in_lane  (ctx_lane),
    .in_data  (ctx_data),
    .ctx_valid(engine_ctx_valid[2]),
    .ctx_lane (engine_ctx_lane[2]),
    .ctx_data (engine_ctx_data[2])
  );

  prs_context_tap u_context_tap3 (
    .clk      (core_clk),
    .rst      (core_rst),
    .test_en  (test_scan_en),
    .in_valid (ctx_valid[3]),
    .in_lane  (ctx_lane),
    .in_data  (ctx_data),
    .ctx_valid(engine_ctx_valid[3]),
    .ctx_lane (engine_ctx_lane[3]),
    .ctx_data (engine_ctx_data[3])
  );

  // engines
  prs_engine u_engine0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_clk   (shift_clk_p0),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .scan_in     (scan_in_e0),
    .scan_out    (scan_out_e0),
    .re_valid    (re_valid[0]),
    .re_data     (re_data[0]),
    .re_last     (re_last[0]),
    .re_user     (re_user[0]),
    .ctx_valid   (engine_ctx_valid[0]),
    .ctx_lane    (engine_ctx_lane[0]),
    .ctx_data    (engine_ctx_data[0]),
    .lane_free   (lane_free[1:0]),
    .ret_valid   (ret_valid[0]),
    .ret_ready   (ret_ready[0]),
    .ret_kind    (ret_kind[0]),
    .ret_data    (ret_data[0])
  );

  prs_engine u_engine1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_clk   (shift_clk_p1),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .scan_in     (scan_in_e1),
    .scan_out    (scan_out_e1),
    .re_valid    (re_valid[1]),
    .re_data     (re_data[1]),
    .re_last     (re_last[1]),
    .re_user     (re_user[1]),
    .ctx_valid   (engine_ctx_valid[1]),
    .ctx_lane    (engine_ctx_lane[1]),
    .ctx_data    (engine_ctx_data[1]),
    .lane_free   (lane_free[3:2]),
    .ret_valid   (ret_valid[1]),
    .ret_ready   (ret_ready[1]),
    .ret_kind    (ret_kind[1]),
    .ret_data    (ret_data[1])
  );

  prs_engine u_engine2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_clk   (shift_clk_p2),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .scan_in     (scan_in_e2),
    .scan_out    (scan_out_e2),
    .re_valid    (re_valid[2]),
    .re_data     (re_data[2]),
    .re_last     (re_last[2]),
    .re_user     (re_user[2]),
    .ctx_valid   (engine_ctx_valid[2]),
    .ctx_lane    (engine_ctx_lane[2]),
    .ctx_data    (engine_ctx_data[2]),
    .lane_free   (lane_free[5:4]),
    .ret_valid   (ret_valid[2]),
    .ret_ready   (ret_ready[2]),
    .ret_kind    (ret_kind[2]),
    .ret_data    (ret_data[2])
  );

  prs_engine u_engine3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_clk   (shift_clk_p3),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .scan_in     (scan_in_e3),
    .scan_out    (scan_out_e3),
    .re_valid    (re_valid[3]),
    .re_data     (re_data[3]),
    .re_last     (re_last[3]),
    .re_user     (re_user[3]),
    .ctx_valid   (engine_ctx_valid[3]),
    .ctx_lane    (engine_ctx_lane[3]),
    .ctx_data    (engine_ctx_data[3]),
    .lane_free   (lane_free[7:6]),
    .ret_valid   (ret_valid[3]),
    .ret_ready   (ret_ready[3]),
    .ret_kind    (ret_kind[3]),
    .ret_data    (ret_data[3])
  );

  // return chain along the south, from engine 3 west to the sink
  assign chain_valid[ENGINES] = 1'b0;
  assign chain_kind[ENGINES] = 2'd0;
  assign chain_data[ENGINES] = 64'd0;
  assign chain_engine[ENGINES] = 2'd0;

  prs_return_tap #(.ENGINE(2'd3)) u_return_tap3 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (test_scan_en),
    .ret_valid (ret_valid[3]),
    .ret_kind  (ret_kind[3]),
    .ret_data  (ret_data[3]),
    .ret_ready (ret_ready[3]),
    .up_valid  (chain_valid[4]),
    .up_kind   (chain_kind[4]),
    .up_data   (chain_data[4]),
    .up_engine (chain_engine[4]),
    .up_take   (chain_take[4]),
    .out_valid (chain_valid[3]),
    .out_kind  (chain_kind[3]),
    .out_data  (chain_data[3]),
    .out_engine(chain_engine[3]),
    .out_take  (chain_take[3])
  );

  prs_return_tap #(.ENGINE(2'd2)) u_return_tap2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (test_scan_en),
    .ret_valid (ret_valid[2]),
    .ret_kind  (ret_kind[2]),
    .ret_data  (ret_data[2]),
    .ret_ready (ret_ready[2]),
    .up_valid  (chain_valid[3]),
    .up_kind   (chain_kind[3]),
    .up_data   (chain_data[3]),
    .up_engine (chain_engine[3]),
    .up_take   (chain_take[3]),
    .out_valid (chain_valid[2]),
    .out_kind  (chain_kind[2]),
    .out_data  (chain_data[2]),
    .out_engine(chain_engine[2]),
    .out_take  (chain_take[2])
  );

  prs_return_tap #(.ENGINE(2'd1)) u_return_tap1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (test_scan_en),
    .ret_valid (ret_valid[1]),
    .ret_kind  (ret_kind[1]),
    .ret_data  (ret_data[1]),
    .ret_ready (ret_ready[1]),
    .up_valid  (chain_valid[2]),
    .up_kind   (chain_kind[2]),
    .up_data   (chain_data[2]),
    .up_engine (chain_engine[2]),
    .up_take   (chain_take[2]),
    .out_valid (chain_valid[1]),
    .out_kind  (chain_kind[1]),
    .out_data  (chain_data[1]),
    .out_engine(chain_engine[1]),
    .out_take  (chain_take[1])
  );

  prs_return_tap #(.ENGINE(2'd0)) u_return_tap0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (test_scan_en),
    .ret_valid (ret_valid[0]),
    .ret_kind  (ret_kind[0]),
    .ret_data  (ret_data[0]),
    .ret_ready (ret_ready[0]),
    .up_valid  (chain_valid[1]),
    .up_kind   (chain_kind[1]),
    .up_data   (chain_data[1]),
    .up_engine (chain_engine[1]),
    .up_take   (chain_take[1]),
    .out_valid (chain_valid[0]),
    .out_kind  (chain_kind[0]),
    .out_data  (chain_data[0]),
    .out_engine(chain_engine[0]),
    .out_take  (chain_take[0])
  );

  // reports, write-backs and profiles
  prs_report u_report (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (test_scan_en),
    .clear_active (clear_active),
    .clear_address(clear_address[5:0]),
    .chain_valid  (chain_valid[0]),
    .chain_kind   (chain_kind[0]),
    .chain_data   (chain_data[0]),
    .chain_take   (chain_take[0]),
    .assign_valid (assign_report_valid),
    .assign_word  (assign_report_word),
    .assign_ready (assign_report_ready),
    .assign_held  (reports_held),
    .wb_valid     (wb_valid),
    .wb_peer      (wb_peer),
    .wb_word      (wb_word),
    .wb_ready     (wb_ready),
    .profile_valid(profile_valid),
    .profile_last (profile_last),
    .profile_ready(profile_ready),
    .engine_report(engine_report),
    .table_read   (table_read),
    .table_peer   (table_peer),
    .table_word   (table_word),
    .m_rpt_tvalid (report_tvalid),
    .m_rpt_tready (m_rpt_tready),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tlast  (m_rpt_tlast),
    .report_event (report_event),
    .empty        (report_empty)
  );

  prs_profile u_profile (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (test_scan_en),
    .clear_active (clear_active),
    .clear_address(clear_address),
    .beat_valid   (profile_valid),
    .beat_last    (profile_last),
    .beat_data    (chain_data[0]),
    .beat_engine  (chain_engine[0]),
    .beat_ready   (profile_ready),
    .report_fire  (engine_report),
    .report_engine(chain_engine[0]),
    .report_word  (chain_data[0][17:0]),
    .sw_request   (profile_request),
    .sw_word      (profile_word),
    .sw_done      (profile_done),
    .sw_data      (profile_data),
    .status       (profile_status),
    .profile_event(profile_event)
  );

  // COMPLETE once every started occasion has drained
  prs_complete u_complete (
    .clk              (core_clk),
    .rst              (core_rst),
    .occasion_start   (symbol_started),
    .start_occasion   (started_occasion),
    .lanes_busy       (lanes_busy),
    .reports_due      (reports_due),
    .report_empty     (report_empty),
    .profile_busy     (profile_status[25]),
    .drained          (drained),
    .complete_occasion(complete_occasion),
    .complete_valid   (complete_valid)
  );

  // registers
  prs_csr u_csr (
    .clk           (config_clk),
    .rst           (config_rst),
    .test_en       (test_scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .irq           (irq),
    .core_rst      (core_rst),
    .core_ready    (ready),
    .request       (request),
    .op_write      (op_write),
    .op_address    (op_address),
    .op_wdata      (op_wdata),
    .op_wstrb      (op_wstrb),
    .staging       (staging),
    .inject        (inject),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_data     (core_data),
    .causes        (causes),
    .enable        (enable)
  );

  prs_csr_core u_csr_core (
    .clk              (core_clk),
    .rst              (core_rst),
    .ready            (ready),
    .cfg_rst          (config_rst),
    .request          (request),
    .op_write         (op_write),
    .op_address       (op_address),
    .op_wdata         (op_wdata),
    .op_wstrb         (op_wstrb),
    .staging          (staging),
    .inject           (inject),
    .ack              (core_ack),
    .resp_error       (core_error),
    .resp_data        (core_data),
    .arm_write        (arm_write),
    .arm_value        (arm_value),
    .next_occasion    (next_occasion),
    .armed            (armed),
    .lanes_loaded     (lanes_loaded),
    .lanes_busy       (lanes_busy),
    .ctx_read_request (ctx_read_request),
    .ctx_write_request(ctx_write_request),
    .ctx_file         (ctx_file),
    .ctx_peer         (ctx_peer),
    .ctx_write_word   (ctx_write_word),
    .ctx_read_done    (ctx_read_done),
    .ctx_read_word    (ctx_read_word),
    .ctx_read_double  (ctx_read_double),
    .ctx_write_done   (ctx_write_done),
    .ctx_write_refused(ctx_write_refused),
    .table_read       (table_read),
    .table_peer       (table_peer),
    .table_word       (table_word),
    .profile_request  (profile_request),
    .profile_word     (profile_word),
    .profile_done     (profile_done),
    .profile_data     (profile_data),
    .profile_status   (profile_status),
    .single_event     (single_event),
    .double_event     (double_event),
    .event_peer_cfg   (event_peer_cfg),
    .event_peer_track (event_peer_track),
    .mismatch_event   (mismatch_event),
    .format_event     (format_event),
    .drop_event       (drop_event),
    .report_event     (report_event),
    .profile_event    (profile_event),
    .complete_event   (drained),
    .complete_occasion(complete_occasion),
    .complete_valid   (complete_valid),
    .causes           (causes)
  );

endmodule
