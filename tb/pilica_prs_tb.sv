// Pilica-PRS top-level testbench
`timescale 1ns/100fs
module pilica_prs_tb;
  import prs_pkg::TOP_SCAN_CHAINS;
  import prs_pkg::ENGINE_SCAN_CHAINS;

  // register map
  localparam logic [15:0] ID_ADDR = 16'h000;
  localparam logic [15:0] CTRL_ADDR = 16'h004;
  localparam logic [15:0] NEXT_OCCASION_ADDR = 16'h008;
  localparam logic [15:0] STATUS_ADDR = 16'h00C;
  localparam logic [15:0] IRQ_STATUS_ADDR = 16'h010;
  localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h014;
  localparam logic [15:0] ECC_INJECT_LO_ADDR = 16'h018;
  localparam logic [15:0] ECC_INJECT_HI_ADDR = 16'h01C;
  localparam logic [15:0] ECC_SINGLE_COUNT_ADDR = 16'h020;
  localparam logic [15:0] ECC_DOUBLE_COUNT_ADDR = 16'h024;
  localparam logic [15:0] ECC_LAST_ADDR = 16'h028;
  localparam logic [15:0] MISMATCH_COUNT_ADDR = 16'h02C;
  localparam logic [15:0] FORMAT_COUNT_ADDR = 16'h030;
  localparam logic [15:0] DROP_COUNT_ADDR = 16'h034;
  localparam logic [15:0] PROFILE_STATUS_ADDR = 16'h038;
  localparam logic [15:0] REPORT_COUNT_ADDR = 16'h03C;
  localparam logic [15:0] COMPLETE_OCCASION_ADDR = 16'h040;
  localparam logic [15:0] CTX_CFG_BASE = 16'h0800;
  localparam logic [15:0] CTX_TRACK_BASE = 16'h0A00;
  localparam logic [15:0] REPORT_BASE = 16'h0C00;
  localparam logic [15:0] PROFILE_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5052_5331;

  // interrupt causes
  localparam int CAUSE_REPORT = 0;
  localparam int CAUSE_ECC_DOUBLE = 1;
  localparam int CAUSE_FORMAT = 2;
  localparam int CAUSE_MISMATCH = 3;
  localparam int CAUSE_DROPPED = 4;
  localparam int CAUSE_ECC_SINGLE = 5;
  localparam int CAUSE_PROFILE = 6;
  localparam int CAUSE_COMPLETE = 7;
  localparam logic [31:0] ALL_CAUSES = 32'h7F;
  localparam logic [31:0] COMPLETE_ONLY = 32'h80;
  localparam logic [31:0] PROFILE_ONLY = 32'h40;
  localparam int REPLAY_LEAD = 600;
  localparam logic [31:0] COMPLETE_VALID = 32'h0001_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // stimulus and expectation sizes
  localparam int BEATS = 153;
  localparam int SYMBOLS = 8;
  localparam int STIMULI = 5;
  localparam int PEERS = 64;
  localparam int LANES = 8;
  localparam int RECORDS = 8;
  localparam int PROFILES = 3;
  localparam int PROFILE_WORDS = 512;
  localparam int COMPLETES = 8;
  localparam logic [63:0] NO_REPORT = {64{1'b1}};

  // timing rules
  localparam int GAP = 40;
  localparam int REPORT_BOUND = 12000;
  localparam int STALL_BOUND = 16;
  localparam int AXI_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 6000;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint PORT_WATCHDOG_CYCLES = 600000;

  // Cycles from a NEXT_OCCASION write to a symbol 0 accepted in the cycle of the configuration beat
  // of peer 63, the last due peer of the scan. This is the latest lead that still drops the peer.
  localparam int RACE_LEAD = 204;

  // tracking word of a peer whose occasion is cut (last occasion 321, phase 0x4321)
  localparam logic [56:0] ABORT_TRACK = {5'd0, 12'd321, 16'h4321, 24'h012345};

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic shift_clk_p0 = 1'b0;
  logic shift_clk_p1 = 1'b0;
  logic shift_clk_p2 = 1'b0;
  logic shift_clk_p3 = 1'b0;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in_top = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out_top;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e0 = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e1 = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e2 = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in_e3 = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e1;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e2;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_e3;
  logic s_re_tvalid = 1'b0;
  logic s_re_tready;
  logic [127:0] s_re_tdata = '0;
  logic s_re_tlast = 1'b0;
  logic [23:0] s_re_tuser = '0;
  logic m_rpt_tvalid;
  logic m_rpt_tready = 1'b0;
  logic [63:0] m_rpt_tdata;
  logic m_rpt_tlast;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  pilica_prs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .shift_clk_p0  (shift_clk_p0),
    .shift_clk_p1  (shift_clk_p1),
    .shift_clk_p2  (shift_clk_p2),
    .shift_clk_p3  (shift_clk_p3),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .scan_in_top   (scan_in_top),
    .scan_out_top  (scan_out_top),
    .scan_in_e0    (scan_in_e0),
    .scan_in_e1    (scan_in_e1),
    .scan_in_e2    (scan_in_e2),
    .scan_in_e3    (scan_in_e3),
    .scan_out_e0   (scan_out_e0),
    .scan_out_e1   (scan_out_e1),
    .scan_out_e2   (scan_out_e2),
    .scan_out_e3   (scan_out_e3),
    .s_re_tvalid   (s_re_tvalid),
    .s_re_tready   (s_re_tready),
    .s_re_tdata    (s_re_tdata),
    .s_re_tlast    (s_re_tlast),
    .s_re_tuser    (s_re_tuser),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tready  (m_rpt_tready),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tlast   (m_rpt_tlast),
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
    .irq           (irq)
  );

  // The bench times itself on bench_clk and bench_cfg_clk. They follow clk and cfg_clk, and in the
  // capture run, where clk and cfg_clk stay low, both follow shift_clk_p0.
  localparam real SHIFT_STEP_NS = 1.25;
  real  period_ns = 0.8888;
  bit   capture_mode = 1'b0;
  logic bench_clk = 1'b0;
  logic bench_cfg_clk = 1'b0;

  // clocks: cfg_clk toggles on every rising edge of clk, so both rise together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    capture_mode = $test$plusargs("test=capture");
    if (!capture_mode) begin
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        cfg_clk = ~cfg_clk;
        bench_clk = 1'b1;
        bench_cfg_clk = cfg_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
        bench_clk = 1'b0;
      end
    end
  end

  // shift phases of the capture run: 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
  initial begin
    if ($test$plusargs("test=capture")) begin
      test_mode = 1'b1;
      forever begin
        #(SHIFT_STEP_NS);
        shift_clk_p0 = 1'b1;
        shift_clk_p2 = 1'b0;
        bench_clk = 1'b1;
        bench_cfg_clk = 1'b1;
        #(SHIFT_STEP_NS);
        shift_clk_p1 = 1'b1;
        shift_clk_p3 = 1'b0;
        #(SHIFT_STEP_NS);
        shift_clk_p2 = 1'b1;
        shift_clk_p0 = 1'b0;
        bench_clk = 1'b0;
        bench_cfg_clk = 1'b0;
        #(SHIFT_STEP_NS);
        shift_clk_p3 = 1'b1;
        shift_clk_p1 = 1'b0;
      end
    end
  end

  // Number of the next rising edge of bench_clk; at a rising edge it numbers that edge.
  longint cycle = 0;

  always @(posedge bench_clk) begin
    cycle <= cycle + 1;
  end

  // error reporting
  int error_count = 0;
  string test_name = "";

  function automatic void fail(input string message);
    if (error_count == 0) begin
      $display("BENCH FAIL in test %s at %0.3f ns (cycle %0d)", test_name, $realtime, cycle);
    end
    error_count++;
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // watchdog; the rearm run plays seventeen occasions and gets three times as long, the arming run twice
  longint watchdog_limit = WATCHDOG_CYCLES;

  always @(posedge bench_clk) begin
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // test data
  logic [127:0] stim_beats [0:STIMULI*SYMBOLS*BEATS-1];
  logic [23:0]  stim_user [0:STIMULI*SYMBOLS-1];
  logic [63:0]  peer_words [0:2*PEERS-1];
  logic [63:0]  records [0:RECORDS-1];
  logic [63:0]  exp_reports [0:RECORDS*PEERS-1];
  logic [63:0]  exp_track [0:RECORDS*PEERS-1];
  logic [31:0]  exp_profile [0:PROFILES*PROFILE_WORDS-1];
  logic [31:0]  exp_complete [0:COMPLETES-1];

  function automatic bit is_complete_test(input string name);
    return name.len() > 9 && name.substr(0, 8) == "complete_";
  endfunction

  // Tests that drive a few peers of their own and read only the stimulus from the cases.
  function automatic bit is_port_test(input string name);
    return name inside {"window_kept_half", "restart_reports", "start_race", "late_context", "reset_pins",
                        "format_one_beat", "report_order", "queued_rearm", "restart_reads", "store_after_start",
                        "held_zero_store"};
  endfunction

  task automatic load_cases();
    string prefix;
    for (int i = 0; i < STIMULI * SYMBOLS * BEATS; i++) stim_beats[i] = '0;
    for (int i = 0; i < STIMULI * SYMBOLS; i++) stim_user[i] = '0;
    for (int i = 0; i < 2 * PEERS; i++) peer_words[i] = '0;
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    for (int i = 0; i < RECORDS * PEERS; i++) begin
      exp_reports[i] = NO_REPORT;
      exp_track[i] = '0;
    end
    for (int i = 0; i < PROFILES * PROFILE_WORDS; i++) exp_profile[i] = '0;
    prefix = {"tests/cases/", test_name};
    $readmemh("tests/cases/stimulus_beats.hex", stim_beats);
    $readmemh("tests/cases/stimulus_user.hex", stim_user);
    if (is_port_test(test_name)) return;
    $readmemh({prefix, "_peers.hex"}, peer_words);
    $readmemh({prefix, "_occasions.hex"}, records);
    $readmemh({prefix, "_reports.hex"}, exp_reports);
    $readmemh({prefix, "_track.hex"}, exp_track);
    $readmemh({prefix, "_profile.hex"}, exp_profile);
    for (int i = 0; i < COMPLETES; i++) exp_complete[i] = '0;
    if (is_complete_test(test_name)) $readmemh({prefix, "_complete.hex"}, exp_complete);
    if (records[0] == '0) begin
      fail($sformatf("no occasion records read from %s_occasions.hex", prefix));
    end
  endtask

  // record fields
  function automatic logic [11:0] rec_occasion(input int rec);
    return records[rec][11:0];
  endfunction

  function automatic int rec_stimulus(input int rec);
    return int'(records[rec][15:12]);
  endfunction

  function automatic logic [7:0] rec_lanes(input int rec);
    return records[rec][39:32];
  endfunction

  function automatic bit processed(input int rec, input int peer);
    logic [63:0] word;
    word = exp_reports[rec * PEERS + peer];
    return word != NO_REPORT && word[63:62] < 2'd2;
  endfunction

  function automatic logic [56:0] cfg_of(input int peer);
    return peer_words[peer][56:0];
  endfunction

  function automatic logic [56:0] track_of(input int peer);
    return peer_words[PEERS + peer][56:0];
  endfunction

  function automatic string report_text(input logic [63:0] word);
    return $sformatf("%016h (peer %0d occasion %0d status %0d delay %0d peak %0d noise %0d)",
                     word, word[5:0], word[17:6], word[63:62], word[35:18], word[51:36], word[61:52]);
  endfunction

  // reset state as seen at the ports
  bit checks_on = 1'b0;
  bit core_active = 1'b0;
  bit core_quiet = 1'b0;
  bit cfg_quiet = 1'b0;
  longint core_release_cycle = 0;
  longint clear_end_cycle = 0;
  int clear_latency = 0;

  // scoreboard of expected reports, keyed by occasion * 64 + peer
  logic [63:0] sb_expect [int];
  int          sb_lane [int];
  bit          lane_used [int];
  bit          lane_done [int];
  int          occ_pending [int];
  int          occ_early_pending [int];
  longint      occ_last_beat [int];
  bit          occ_timed [int];
  int          sb_pending = 0;
  int          reports_seen = 0;
  int          reports_matched = 0;
  longint      rpt_last_cycle = 0;
  logic [63:0] table_expect [0:PEERS-1];
  int          max_report_cycles = 0;

  initial begin
    for (int p = 0; p < PEERS; p++) table_expect[p] = '0;
  end

  // Lanes take the processed peers in ascending order, lowest lane first.
  task automatic expect_occasion(input int rec, input logic [7:0] lanes, input bit timed);
    expect_occasion_as(rec, lanes, timed, rec_occasion(rec));
  endtask

  // Expect a record's reports for the occasion streamed under another number.
  task automatic expect_occasion_as(input int rec, input logic [7:0] lanes, input bit timed,
                                    input logic [11:0] number);
    int occasion;
    int lane;
    int key;
    logic [63:0] word;
    occasion = int'(number);
    lane = 0;
    occ_pending[occasion] = 0;
    occ_early_pending[occasion] = 0;
    occ_timed[occasion] = timed;
    for (int peer = 0; peer < PEERS; peer++) begin
      word = exp_reports[rec * PEERS + peer];
      if (word == NO_REPORT) continue;
      if (number != rec_occasion(rec)) word[17:6] = number;
      key = occasion * PEERS + peer;
      sb_expect[key] = word;
      if (word[63:62] < 2'd2) begin
        while (lane < LANES && !lanes[lane]) lane++;
        sb_lane[key] = lane;
        lane_used[occasion * LANES + lane] = 1'b1;
        lane_done[occasion * LANES + lane] = 1'b0;
        lane++;
      end else begin
        sb_lane[key] = -1;
        occ_early_pending[occasion]++;
      end
      occ_pending[occasion]++;
      sb_pending++;
    end
    if (lane > LANES) fail($sformatf("occasion %0d expects more processed peers than loaded lanes", occasion));
  endtask

  // Expect a due peer to be reported as dropped.
  task automatic expect_dropped(input int peer, input logic [11:0] number);
    int occasion;
    int key;
    occasion = int'(number);
    key = occasion * PEERS + peer;
    sb_expect[key] = {2'd2, 44'd0, number, 6'(peer)};
    sb_lane[key] = -1;
    if (!occ_pending.exists(occasion)) begin
      occ_pending[occasion] = 0;
      occ_early_pending[occasion] = 0;
      occ_timed[occasion] = 1'b0;
    end
    occ_early_pending[occasion]++;
    occ_pending[occasion]++;
    sb_pending++;
  endtask

  function automatic void take_report(input logic [63:0] word);
    int occasion;
    int peer;
    int key;
    int lane;
    logic [63:0] expected;
    occasion = int'(word[17:6]);
    peer = int'(word[5:0]);
    key = occasion * PEERS + peer;
    reports_seen++;
    rpt_last_cycle = cycle;
    table_expect[peer] = word;
    if (!sb_expect.exists(key)) begin
      fail($sformatf("unexpected report %s", report_text(word)));
      return;
    end
    expected = sb_expect[key];
    lane = sb_lane[key];
    if (word !== expected) begin
      fail($sformatf("report mismatch for peer %0d occasion %0d: got %s, expected %s",
                     peer, occasion, report_text(word), report_text(expected)));
    end else begin
      reports_matched++;
    end

    // dropped and context-error reports leave first, and lane 0 of an engine before lane 1
    if (lane < 0) begin
      occ_early_pending[occasion]--;
    end else begin
      if (occ_early_pending[occasion] > 0) begin
        fail($sformatf("report of peer %0d occasion %0d left before %0d dropped or context-error reports",
                       peer, occasion, occ_early_pending[occasion]));
      end
      if (lane % 2 == 1 && lane_used.exists(occasion * LANES + lane - 1)
          && !lane_done[occasion * LANES + lane - 1]) begin
        fail($sformatf("report of lane %0d (peer %0d, occasion %0d) left before that of lane %0d",
                       lane, peer, occasion, lane - 1));
      end
      lane_done[occasion * LANES + lane] = 1'b1;
    end
    occ_pending[occasion]--;
    sb_pending--;
    sb_expect.delete(key);

    // report time from the last beat accepted
    if (occ_pending[occasion] == 0 && occ_timed[occasion] && occ_last_beat.exists(occasion)) begin
      if (int'(cycle - occ_last_beat[occasion]) > max_report_cycles) begin
        max_report_cycles = int'(cycle - occ_last_beat[occasion]);
      end
      if (cycle - occ_last_beat[occasion] > REPORT_BOUND) begin
        fail($sformatf("occasion %0d: last report %0d cycles after its last beat, bound %0d",
                       occasion, cycle - occ_last_beat[occasion], REPORT_BOUND));
      end
    end
  endfunction

  // report stream monitor; the port tests log every report in place of the scoreboard
  bit          rpt_logging = 1'b0;
  logic [63:0] rpt_log [$];
  bit          rpt_holding = 1'b0;
  logic [63:0] rpt_held_word = '0;

  always @(posedge bench_clk) begin
    if (checks_on && core_quiet && m_rpt_tvalid !== 1'b0) begin
      fail("m_rpt_tvalid is not low during a core reset or the clear after it");
    end
    if (checks_on && core_active) begin
      if (rpt_holding && (m_rpt_tvalid !== 1'b1 || m_rpt_tdata !== rpt_held_word)) begin
        fail($sformatf("report %016h withdrawn or changed before it was accepted", rpt_held_word));
      end
      if (m_rpt_tvalid === 1'b1 && m_rpt_tready) begin
        if (m_rpt_tlast !== 1'b1) fail("m_rpt_tlast low on a report beat");
        if (rpt_logging) begin
          rpt_log.push_back(m_rpt_tdata);
          reports_seen++;
          rpt_last_cycle = cycle;
        end else begin
          take_report(m_rpt_tdata);
        end
      end
      rpt_holding <= m_rpt_tvalid === 1'b1 && !m_rpt_tready;
      rpt_held_word <= m_rpt_tdata;
    end else begin
      rpt_holding <= 1'b0;
    end
  end

  // report stream ready: 0 always high, 1 held low, 2 long random stretches, 3 high until
  // rpt_release_count reports have been taken and in cycle rpt_pulse_cycle
  int rpt_ready_mode = 0;
  int rpt_stretch = 0;
  int rpt_release_count = 0;
  longint rpt_pulse_cycle = -1;

  always @(negedge bench_clk) begin
    case (rpt_ready_mode)
      0: m_rpt_tready = 1'b1;
      1: m_rpt_tready = 1'b0;
      3: m_rpt_tready = reports_seen < rpt_release_count || cycle == rpt_pulse_cycle;
      default: begin
        if (rpt_stretch > 0) begin
          rpt_stretch--;
        end else if (m_rpt_tready) begin
          m_rpt_tready = 1'b0;
          rpt_stretch = 100 + int'($urandom_range(700));
        end else begin
          m_rpt_tready = 1'b1;
          rpt_stretch = int'($urandom_range(40));
        end
      end
    endcase
  end

  // stream port monitor: quiet in reset, ready again right after the clear, short stalls otherwise
  int stall_cycles = 0;
  int stall_limit = STALL_BOUND;

  always @(posedge bench_clk) begin
    if (checks_on) begin
      if (core_quiet && rst_n === 1'b0 && s_re_tready !== 1'b0) begin
        fail("s_re_tready is not low during a core reset");
      end
      if (core_quiet && rst_n === 1'b1 && s_re_tready === 1'b1) begin
        core_quiet <= 1'b0;
        core_active <= 1'b1;
        clear_end_cycle <= cycle;
        if (m_rpt_tvalid !== 1'b0) fail("m_rpt_tvalid high in the first cycle after the clear");
      end
      if (core_active && s_re_tvalid && s_re_tready !== 1'b1) begin
        stall_cycles <= stall_cycles + 1;
        if (stall_cycles == stall_limit) begin
          fail($sformatf("s_re_tready low for more than %0d cycles outside a reset", stall_limit));
        end
      end else begin
        stall_cycles <= 0;
      end
    end
  end

  // AXI4-Lite monitor for the configuration reset
  always @(posedge bench_cfg_clk) begin
    if (checks_on && cfg_quiet) begin
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)
          || (s_axil_arvalid && s_axil_arready === 1'b1) || (s_axil_bready && s_axil_bvalid === 1'b1)
          || (s_axil_rready && s_axil_rvalid === 1'b1)) begin
        fail("AXI4-Lite handshake during a configuration reset");
      end
      if (irq !== 1'b0) fail("irq is not low during a configuration reset");
    end
  end

  // AXI4-Lite master: one engine for each direction, fed by the tasks below.
  // By default inputs change on the falling edge of bench_clk after a bench_cfg_clk rising edge;
  // a request made with now set is presented at once. With read_lost_in_reset set, a read that
  // has no data when cfg_rst_n falls is given up and answers 2'b11.
  bit          read_lost_in_reset = 1'b0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          write_now = 1'b0;
  logic [1:0]  write_response = '0;
  int          write_requested = 0;
  int          write_completed = 0;
  logic [15:0] read_address = '0;
  bit          read_now = 1'b0;
  logic [31:0] read_value = '0;
  logic [1:0]  read_response = '0;
  int          read_requested = 0;
  int          read_completed = 0;

  initial begin : write_engine
    bit address_done;
    bit data_done;
    int waited;
    forever begin
      wait (write_requested != write_completed);
      if (!write_now) begin
        @(posedge bench_cfg_clk);
        @(negedge bench_clk);
      end
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      write_response = 2'b11;
      while (!(address_done && data_done) && waited <= AXI_TIMEOUT) begin
        @(posedge bench_cfg_clk);
        if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
        @(negedge bench_clk);
        if (address_done) s_axil_awvalid = 1'b0;
        if (data_done) s_axil_wvalid = 1'b0;
        waited++;
      end
      if (!(address_done && data_done)) begin
        fail($sformatf("AXI4-Lite write to 0x%04h not accepted", write_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
          @(posedge bench_cfg_clk);
          if (s_axil_bvalid === 1'b1 || waited > AXI_TIMEOUT) break;
          waited++;
        end
        if (s_axil_bvalid === 1'b1) write_response = s_axil_bresp;
        else fail($sformatf("AXI4-Lite write to 0x%04h got no response", write_address));
        @(negedge bench_clk);
        s_axil_bready = 1'b0;
      end
      write_completed++;
    end
  end

  initial begin : read_engine
    int waited;
    bit lost;
    forever begin
      wait (read_requested != read_completed);
      if (!read_now) begin
        @(posedge bench_cfg_clk);
        @(negedge bench_clk);
      end
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
      s_axil_rready = 1'b1;
      read_value = '0;
      read_response = 2'b11;
      waited = 0;
      lost = 1'b0;
      forever begin
        @(posedge bench_cfg_clk);
        if (s_axil_arready === 1'b1 || waited > AXI_TIMEOUT) break;
        if (read_lost_in_reset && cfg_rst_n === 1'b0) begin
          lost = 1'b1;
          break;
        end
        waited++;
      end
      @(negedge bench_clk);
      s_axil_arvalid = 1'b0;
      if (lost) begin
        read_response = 2'b11;
      end else if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%04h not accepted", read_address));
      end else begin
        waited = 0;
        forever begin
          @(posedge bench_cfg_clk);
          if (s_axil_rvalid === 1'b1 || waited > AXI_TIMEOUT) break;
          if (read_lost_in_reset && cfg_rst_n === 1'b0) begin
            lost = 1'b1;
            break;
          end
          waited++;
        end
        if (s_axil_rvalid === 1'b1) begin
          read_value = s_axil_rdata;
          read_response = s_axil_rresp;
        end else if (!lost) begin
          fail($sformatf("AXI4-Lite read of 0x%04h got no data", read_address));
        end
        @(negedge bench_clk);
      end
      s_axil_rready = 1'b0;
      read_completed++;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit now, output logic [1:0] resp);
    int ticket;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_now = now;
    write_requested++;
    ticket = write_requested;
    wait (write_completed == ticket);
    resp = write_response;
  endtask

  task automatic axi_read(input logic [15:0] address, input bit now,
                          output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    read_address = address;
    read_now = now;
    read_requested++;
    ticket = read_requested;
    wait (read_completed == ticket);
    data = read_value;
    resp = read_response;
  endtask

  // register access helpers
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, 1'b0, resp);
    if (resp !== OKAY) fail($sformatf("write of 0x%08h to 0x%04h: response %0d, expected OKAY", data, address, resp));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, 1'b0, data, resp);
    if (resp !== OKAY) fail($sformatf("read of 0x%04h: response %0d, expected OKAY", address, resp));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
    end
  endtask

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    read_reg(address, data);
    value = int'(data);
  endtask

  // context windows: offset 0 stages the low half, offset 4 commits the word
  task automatic write_context(input logic [15:0] base, input int peer, input logic [56:0] data,
                               output logic [1:0] low_resp, output logic [1:0] high_resp);
    axi_write(base + 16'(8 * peer), data[31:0], 4'hF, 1'b0, low_resp);
    axi_write(base + 16'(8 * peer + 4), {7'b0, data[56:32]}, 4'hF, 1'b0, high_resp);
  endtask

  task automatic write_context_ok(input logic [15:0] base, input int peer, input logic [56:0] data);
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    write_context(base, peer, data, low_resp, high_resp);
    if (low_resp !== OKAY || high_resp !== OKAY) begin
      fail($sformatf("context write 0x%04h peer %0d: responses %0d/%0d, expected OKAY",
                     base, peer, low_resp, high_resp));
    end
  endtask

  task automatic read_context(input logic [15:0] base, input int peer, output logic [56:0] data,
                              output logic [1:0] low_resp, output logic [1:0] high_resp);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(base + 16'(8 * peer), 1'b0, low, low_resp);
    axi_read(base + 16'(8 * peer + 4), 1'b0, high, high_resp);
    data = {high[24:0], low};
  endtask

  task automatic expect_context(input logic [15:0] base, input int peer, input logic [56:0] expected,
                                input string name);
    logic [56:0] data;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    read_context(base, peer, data, low_resp, high_resp);
    if (low_resp !== OKAY || high_resp !== OKAY) begin
      fail($sformatf("%s of peer %0d: read responses %0d/%0d, expected OKAY", name, peer, low_resp, high_resp));
    end else if (data !== expected) begin
      fail($sformatf("%s of peer %0d reads %015h, expected %015h", name, peer, data, expected));
    end
  endtask

  // block set-up
  task automatic program_peers();
    for (int peer = 0; peer < PEERS; peer++) begin
      if (track_of(peer) != '0) write_context_ok(CTX_TRACK_BASE, peer, track_of(peer));
    end
    for (int peer = 0; peer < PEERS; peer++) begin
      if (cfg_of(peer) != '0) write_context_ok(CTX_CFG_BASE, peer, cfg_of(peer));
    end
  endtask

  task automatic enable_block();
    write_reg(IRQ_ENABLE_ADDR, ALL_CAUSES);
    write_reg(CTRL_ADDR, 32'h1);
  endtask

  task automatic arm(input logic [11:0] occasion);
    write_reg(NEXT_OCCASION_ADDR, {20'b0, occasion});
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, occasion}, 32'h0001_0FFF, "NEXT_OCCASION after arming");
  endtask

  task automatic wait_loaded(input logic [7:0] lanes, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(STATUS_ADDR, status);
      if (status[15:8] == lanes) break;
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS 0x%08h never showed lanes loaded 0x%02h", what, status, lanes));
        return;
      end
    end
  endtask

  task automatic wait_reports(input int occasion, input int limit);
    longint start;
    start = cycle;
    while (occ_pending.exists(occasion) && occ_pending[occasion] > 0 && cycle - start < limit) begin
      @(posedge bench_clk);
    end
    if (occ_pending.exists(occasion) && occ_pending[occasion] > 0) begin
      foreach (sb_expect[key]) begin
        if (key / PEERS == occasion) begin
          fail($sformatf("missing report %s", report_text(sb_expect[key])));
        end
      end
      occ_pending[occasion] = 0;
    end
  endtask

  task automatic wait_all_reports(input int limit);
    longint start;
    start = cycle;
    while (sb_pending > 0 && cycle - start < limit) @(posedge bench_clk);
    if (sb_pending > 0) begin
      foreach (sb_expect[key]) fail($sformatf("missing report %s", report_text(sb_expect[key])));
      sb_pending = 0;
    end
  endtask

  // RE stream driver
  int  stream_symbol = 0;
  int  stream_beat = 0;
  bit  stream_abort = 1'b0;
  real stream_first_ns = 0.0;
  real stream_last_ns = 0.0;
  longint stream_first_cycle = 0;
  longint stream_second_cycle = 0;

  int          stream_stimulus = 0;
  logic [11:0] stream_occasion = '0;
  int          stream_gap = GAP;
  int          stream_first_symbol = 0;
  int          stream_symbols = SYMBOLS;
  int          stream_short_symbol = -1;
  int          stream_short_beats = BEATS;
  int          stream_requested = 0;
  int          stream_completed = 0;
  longint      stream_last_beat = -1000;
  bit          stream_bubbles = 1'b0;
  longint      stream_start_cycle = 0;

  // Symbol s of a stimulus carries index s; a short symbol ends with tlast early, a long one late.
  // With bubbles on, tvalid drops for one to three cycles before about one beat in six.
  initial begin : stream_engine
    int base;
    int length;
    int last_symbol;
    forever begin
      wait (stream_requested != stream_completed);
      last_symbol = stream_first_symbol + stream_symbols - 1;
      for (int symbol = stream_first_symbol; symbol <= last_symbol; symbol++) begin
        base = (stream_stimulus * SYMBOLS + symbol) * BEATS;
        length = symbol == stream_short_symbol ? stream_short_beats : BEATS;
        for (int beat = 0; beat < length; beat++) begin
          @(negedge bench_clk);
          while (beat == 0 && cycle <= stream_last_beat + stream_gap) @(negedge bench_clk);
          while (beat == 0 && symbol == stream_first_symbol && cycle < stream_start_cycle) @(negedge bench_clk);
          if (stream_bubbles && beat > 0 && $urandom_range(5) == 0) begin
            s_re_tvalid = 1'b0;
            s_re_tlast = 1'b0;
            repeat ($urandom_range(3, 1)) @(negedge bench_clk);
          end
          s_re_tvalid = 1'b1;
          s_re_tdata = stim_beats[base + beat];
          s_re_tlast = beat == length - 1;
          s_re_tuser = {stim_user[stream_stimulus * SYMBOLS + symbol][23:12], stream_occasion};
          stream_symbol = symbol;
          stream_beat = beat;
          do @(posedge bench_clk); while (s_re_tready !== 1'b1);
          stream_last_beat = cycle;
          if (symbol == 0 && beat == 0) begin
            stream_first_cycle = cycle;
            stream_first_ns = $realtime;
          end
          if (symbol == 0 && beat == 1) stream_second_cycle = cycle;
          if (symbol == SYMBOLS - 1 && beat == length - 1) begin
            stream_last_ns = $realtime;
            occ_last_beat[int'(stream_occasion)] = cycle;
          end
        end
        @(negedge bench_clk);
        s_re_tvalid = 1'b0;
        s_re_tlast = 1'b0;
        if (stream_abort) break;
      end
      stream_abort = 1'b0;
      stream_completed++;
    end
  end

  task automatic send_symbols(input int stimulus, input logic [11:0] occasion, input int gap,
                              input int first_symbol, input int symbols, input int short_symbol,
                              input int short_beats);
    int ticket;
    stream_stimulus = stimulus;
    stream_occasion = occasion;
    stream_gap = gap;
    stream_first_symbol = first_symbol;
    stream_symbols = symbols;
    stream_short_symbol = short_symbol;
    stream_short_beats = short_beats;
    stream_requested++;
    ticket = stream_requested;
    wait (stream_completed == ticket);
  endtask

  task automatic send_occasion(input int stimulus, input logic [11:0] occasion, input int gap);
    send_symbols(stimulus, occasion, gap, 0, SYMBOLS, -1, BEATS);
  endtask

  // Drive one-beat symbols back to back, index 3 of occasion 400, each a format error.
  task automatic send_short_beats(input int count, input bit next_index = 1'b0);
    int sent;
    sent = 0;
    @(negedge bench_clk);
    s_re_tvalid = 1'b1;
    s_re_tlast = 1'b1;
    s_re_tdata = '0;
    s_re_tuser = {stim_user[3][23:21] + 3'(next_index), stim_user[3][20:12], 12'd400};
    while (sent < count) begin
      @(posedge bench_clk);
      if (s_re_tready === 1'b1) sent++;
    end
    @(negedge bench_clk);
    s_re_tvalid = 1'b0;
    s_re_tlast = 1'b0;
    stream_last_beat = cycle;
  endtask

  // one processed occasion: wait for its lanes, then stream it
  task automatic run_record(input int rec, input bit timed);
    wait_loaded(rec_lanes(rec), $sformatf("occasion %0d", rec_occasion(rec)));
    expect_occasion(rec, rec_lanes(rec), timed);
    note($sformatf("occasion %0d: lanes 0x%02h loaded, streaming", rec_occasion(rec), rec_lanes(rec)));
    send_occasion(rec_stimulus(rec), rec_occasion(rec), GAP);
  endtask

  // resets
  task automatic core_reset_assert();
    @(negedge bench_clk);
    rst_n = 1'b0;
    core_active = 1'b0;
    repeat (8) @(negedge bench_clk);
    core_quiet = 1'b1;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic wait_clear();
    longint start;
    start = cycle;
    while (!core_active && cycle - start < 4000) @(posedge bench_clk);
    if (!core_active) begin
      fail("s_re_tready never rose after the core reset");
      $display("BENCH FAIL: block does not leave reset");
      $finish;
    end
  endtask

  // Release cfg_rst_n on a falling edge of bench_clk just after a bench_cfg_clk rising edge.
  task automatic cfg_reset_assert();
    @(posedge bench_cfg_clk);
    @(negedge bench_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge bench_cfg_clk);
    @(negedge bench_clk);
    cfg_quiet = 1'b1;
  endtask

  task automatic cfg_reset_release();
    @(posedge bench_cfg_clk);
    @(negedge bench_clk);
    cfg_rst_n = 1'b1;
    cfg_quiet = 1'b0;
  endtask

  task automatic initial_reset();
    repeat (24) @(negedge bench_clk);
    checks_on = 1'b1;
    core_quiet = 1'b1;
    cfg_quiet = 1'b1;
    repeat (4) @(negedge bench_clk);
    cfg_reset_release();
    @(negedge bench_clk);
    core_reset_release();
    wait_clear();
    clear_latency = int'(clear_end_cycle - core_release_cycle);
    note($sformatf("out of reset; s_re_tready rose %0d cycles after rst_n", clear_latency));
    expect_reg(ID_ADDR, ID_VALUE, '1, "ID");
    expect_reg(STATUS_ADDR, 32'h1, 32'h1, "STATUS.ready");
  endtask

  // checks after an occasion
  task automatic check_tracks(input int rec, input bit processed_only);
    check_tracks_as(rec, processed_only, rec_occasion(rec));
  endtask

  // The write-backs of a record's occasion streamed under another number carry that number.
  task automatic check_tracks_as(input int rec, input bit processed_only, input logic [11:0] number);
    logic [56:0] data;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    logic [56:0] expected;
    int polls;
    for (int peer = 0; peer < PEERS; peer++) begin
      expected = exp_track[rec * PEERS + peer][56:0];
      if (number != rec_occasion(rec) && processed(rec, peer)) expected[51:40] = number;
      if (processed_only && !processed(rec, peer)) continue;
      if (!processed_only && cfg_of(peer) == '0) continue;

      // a write-back has landed once the last-occasion field shows the occasion
      polls = 0;
      forever begin
        read_context(CTX_TRACK_BASE, peer, data, low_resp, high_resp);
        if (data[51:40] == expected[51:40] || polls > 400) break;
        polls++;
      end
      if (low_resp !== OKAY || high_resp !== OKAY) begin
        fail($sformatf("ctx_track of peer %0d: read responses %0d/%0d", peer, low_resp, high_resp));
      end else if (data !== expected) begin
        fail($sformatf("ctx_track of peer %0d after occasion %0d: %015h, model %015h (integ %06h/%06h phase %04h/%04h last %0d/%0d)",
                       peer, number, data, expected, data[23:0], expected[23:0],
                       data[39:24], expected[39:24], data[51:40], expected[51:40]));
      end
    end
  endtask

  task automatic check_report_table();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    for (int peer = 0; peer < PEERS; peer++) begin
      axi_read(REPORT_BASE + 16'(8 * peer), 1'b0, low, low_resp);
      axi_read(REPORT_BASE + 16'(8 * peer + 4), 1'b0, high, high_resp);
      if (low_resp !== OKAY || high_resp !== OKAY) begin
        fail($sformatf("report table of peer %0d: read responses %0d/%0d", peer, low_resp, high_resp));
      end else if ({high, low} !== table_expect[peer]) begin
        fail($sformatf("report table of peer %0d holds %s, the stream gave %s",
                       peer, report_text({high, low}), report_text(table_expect[peer])));
      end
    end
  endtask

  task automatic check_profile(input int rec, input logic [3:0] sequence_number);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    int slot;
    int polls;
    int wrong;
    slot = int'(records[rec][27:24]);
    polls = 0;
    forever begin
      read_reg(PROFILE_STATUS_ADDR, status);
      if ((status[24] && !status[25] && status[17:6] == rec_occasion(rec)) || polls > 2000) break;
      polls++;
    end
    if (status[5:0] != records[rec][21:16] || status[17:6] != rec_occasion(rec) || !status[24] || status[25]
        || status[31:28] != sequence_number) begin
      fail($sformatf("PROFILE_STATUS 0x%08h, expected peer %0d occasion %0d valid, not busy, sequence %0d",
                     status, records[rec][21:16], rec_occasion(rec), sequence_number));
    end
    wrong = 0;
    for (int n = 0; n < PROFILE_WORDS; n++) begin
      axi_read(PROFILE_BASE + 16'(4 * n), 1'b0, data, resp);
      if (resp !== OKAY || data !== exp_profile[slot * PROFILE_WORDS + n]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("profile word %0d (delays %0d, %0d): 0x%08h response %0d, model 0x%08h",
                         n, 2 * n, 2 * n + 1, data, resp, exp_profile[slot * PROFILE_WORDS + n]));
        end
      end
    end
    if (wrong > 4) fail($sformatf("%0d profile words differ from the model", wrong));
    note($sformatf("profile of peer %0d checked, %0d words differ", records[rec][21:16], wrong));
  endtask

  task automatic expect_counts(input int reports, input int drops, input int mismatches, input int formats);
    expect_reg(REPORT_COUNT_ADDR, reports, '1, "REPORT_COUNT");
    expect_reg(DROP_COUNT_ADDR, drops, 32'hFFFF, "DROP_COUNT");
    expect_reg(MISMATCH_COUNT_ADDR, mismatches, 32'hFFFF, "MISMATCH_COUNT");
    if (formats >= 0) expect_reg(FORMAT_COUNT_ADDR, formats, 32'hFFFF, "FORMAT_COUNT");
  endtask

  task automatic expect_irq(input bit level);
    repeat (4) @(posedge bench_cfg_clk);
    if (irq !== level) fail($sformatf("irq is %b, expected %b", irq, level));
  endtask

  // Read a whole window and expect zero words.
  task automatic expect_window_zero(input logic [15:0] base, input int words, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    int wrong;
    wrong = 0;
    for (int n = 0; n < words; n++) begin
      axi_read(base + 16'(4 * n), 1'b0, data, resp);
      if (resp !== OKAY || data !== '0) begin
        wrong++;
        if (wrong <= 3) fail($sformatf("%s word %0d after reset: 0x%08h response %0d, expected zero and OKAY",
                                       name, n, data, resp));
      end
    end
    if (wrong > 3) fail($sformatf("%s: %0d words not zero after reset", name, wrong));
  endtask

  // test: sustained occasions with all eight lanes loaded
  task automatic test_workload();
    logic [31:0] first_profile_status;
    logic [31:0] irq_status;
    real peak_start;
    real peak_end;
    program_peers();
    enable_block();
    read_reg(PROFILE_STATUS_ADDR, first_profile_status);
    arm(rec_occasion(0));
    for (int rec = 0; rec < 4; rec++) begin
      run_record(rec, 1'b1);
      if (rec == 1) begin
        peak_start = stream_first_ns;
        peak_end = stream_last_ns;
      end
    end
    wait_all_reports(REPORT_BOUND + 2000);
    $display("FIGURE report_cycles %0d", max_report_cycles);
    $display("FIGURE peak_start_ns %0.3f", peak_start);
    $display("FIGURE peak_end_ns %0.3f", peak_end);
    check_tracks(3, 1'b0);
    check_profile(3, first_profile_status[31:28] + 4'd4);
    check_report_table();
    expect_counts(reports_seen, 0, 0, 0);
    expect_reg(ECC_SINGLE_COUNT_ADDR, 0, 32'hFFFF, "ECC_SINGLE_COUNT");
    expect_reg(ECC_DOUBLE_COUNT_ADDR, 0, 32'hFFFF, "ECC_DOUBLE_COUNT");
    expect_reg(IRQ_STATUS_ADDR, 32'h41, 32'h7F, "IRQ_STATUS after the workload");
    expect_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'h41);
    expect_reg(IRQ_STATUS_ADDR, 32'h0, 32'h7F, "IRQ_STATUS after clearing");
    expect_irq(1'b0);
  endtask

  // test: exactly 40-cycle gaps, tracking write-back after every occasion (R12)
  task automatic test_gap40();
    program_peers();
    enable_block();
    arm(rec_occasion(0));
    for (int rec = 0; rec < 2; rec++) begin
      run_record(rec, 1'b1);
      wait_reports(int'(rec_occasion(rec)), REPORT_BOUND + 2000);
      check_tracks(rec, 1'b1);
      note($sformatf("occasion %0d: write-backs match the model", rec_occasion(rec)));
    end
    check_report_table();
    expect_counts(reports_seen, 0, 0, 0);
  endtask

  // test: period-1 peers at the minimum spacing, refused writes to draining peers (R2)
  task automatic test_period1();
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    longint previous_start;
    program_peers();
    enable_block();
    arm(rec_occasion(0));
    previous_start = 0;
    for (int rec = 0; rec < 3; rec++) begin
      wait_loaded(rec_lanes(rec), $sformatf("occasion %0d", rec_occasion(rec)));

      // a loaded peer that has not started refuses a tracking write
      write_context(CTX_TRACK_BASE, 3, 57'h1_2345_6789_ABCD, low_resp, high_resp);
      if (high_resp !== SLVERR) fail($sformatf("ctx_track write to loaded peer 3: response %0d, expected SLVERR", high_resp));

      expect_occasion(rec, rec_lanes(rec), 1'b1);
      fork
        send_occasion(rec_stimulus(rec), rec_occasion(rec), GAP);
        if (rec > 0) check_tracks(rec - 1, 1'b1);
      join
      if (previous_start != 0) begin
        note($sformatf("occasion %0d started %0d cycles after the previous one", rec_occasion(rec),
                       stream_first_cycle - previous_start));
      end
      previous_start = stream_first_cycle;

      // a running peer refuses a tracking write while its write-back is outstanding
      repeat (3000) @(negedge bench_clk);
      write_context(CTX_TRACK_BASE, 5, 57'h0_F0F0_0F0F_1234, low_resp, high_resp);
      if (high_resp !== SLVERR) fail($sformatf("ctx_track write to running peer 5: response %0d, expected SLVERR", high_resp));
    end
    wait_all_reports(REPORT_BOUND + 2000);
    check_tracks(2, 1'b0);
    check_report_table();
    expect_counts(reports_seen, 0, 0, 0);
  endtask

  // Peer 5, on the silent comb in lane 1 of engine 2, finds no path at 70 and reads out its profile
  // while the found peers in lane 1 of the other engines wait to report, so their reports must meet
  // the report bound with a whole profile ahead of them. Peer 0 selects the profile from 71 on.
  task automatic check_early_profile();
    logic [31:0] status;
    logic [56:0] cfg;
    int polls;
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    note($sformatf("occasion %0d: last report %0d cycles after the last beat, behind the profile of peer %0d",
                   rec_occasion(0), max_report_cycles, records[0][21:16]));
    polls = 0;
    forever begin
      read_reg(PROFILE_STATUS_ADDR, status);
      if ((status[24] && !status[25] && status[17:6] == rec_occasion(0)) || polls > 2000) break;
      polls++;
    end
    if (status[5:0] != records[0][21:16] || status[17:6] != rec_occasion(0) || !status[24] || status[25]) begin
      fail($sformatf("PROFILE_STATUS 0x%08h, expected the profile of peer %0d at occasion %0d",
                     status, records[0][21:16], rec_occasion(0)));
    end

    // move the profile select from peer 5 back to peer 0
    cfg = cfg_of(5);
    cfg[39] = 1'b0;
    write_context_ok(CTX_CFG_BASE, 5, cfg);
    cfg = cfg_of(0);
    cfg[39] = 1'b1;
    write_context_ok(CTX_CFG_BASE, 0, cfg);
  endtask

  // test: varied slots and first symbols (R5), leftovers above bin 611 (R10), a directed occasion with
  // a zero and a small interpolation denominator, a silent comb and a saturated peak, strong profiles,
  // and the silent comb's profile on the return chain ahead of the last reports
  task automatic test_slots();
    logic [31:0] first_profile_status;
    program_peers();
    enable_block();
    read_reg(PROFILE_STATUS_ADDR, first_profile_status);
    arm(rec_occasion(0));
    for (int rec = 0; rec < 4; rec++) begin
      run_record(rec, 1'b1);
      if (records[rec][23]) check_profile(rec, first_profile_status[31:28] + 4'(rec + 1));
      if (rec == 0) check_early_profile();
    end
    wait_all_reports(REPORT_BOUND + 2000);
    check_tracks(3, 1'b0);
    check_report_table();
    expect_counts(reports_seen, 0, 0, 0);
  endtask

  // test: report back-pressure with dropped peers and a re-arm behind it, bubbles in the RE stream
  task automatic test_backpressure();
    logic [31:0] status;
    program_peers();
    enable_block();
    stream_bubbles = 1'b1;
    rpt_ready_mode = 1;
    arm(rec_occasion(0));
    run_record(0, 1'b0);
    run_record(1, 1'b0);

    // the queue fills and the return path holds the rest
    repeat (REPORT_BOUND) @(negedge bench_clk);
    if (reports_seen != 0) fail("reports left while m_rpt_tready was low");
    if (m_rpt_tvalid !== 1'b1) fail("no report waiting while m_rpt_tready is low");
    read_reg(STATUS_ADDR, status);
    note($sformatf("held: STATUS 0x%08h (lanes busy 0x%02h), %0d reports outstanding", status, status[23:16], sb_pending));
    if (status[23:16] == 8'h00) fail("no lane held busy by the full report queue");

    // 82 finds no free lane; a re-arm while its dropped reports wait must not lose them
    run_record(2, 1'b0);
    repeat (200) @(negedge bench_clk);
    note("re-arming while the dropped reports of occasion 82 wait");
    arm(12'd90);

    rpt_ready_mode = 2;
    wait_all_reports(4 * REPORT_BOUND);
    rpt_ready_mode = 0;
    check_tracks(2, 1'b0);
    check_report_table();
    expect_counts(reports_seen, 10, 0, 0);
    expect_reg(IRQ_STATUS_ADDR, 32'h11, 32'h1F, "IRQ_STATUS (report and dropped)");
  endtask

  // test: re-arming by another number, by a rewrite and by a configuration reset (R1), dropped peers
  task automatic test_arming();
    logic [56:0] cfg;
    logic [31:0] data;
    logic [11:0] number;
    logic [11:0] streamed;
    logic [11:0] written;
    logic [1:0] resp;
    int mismatches;
    int mismatches_after;
    int first_written;
    int first_processed;
    int drops;
    int formats;
    bit dropped;
    program_peers();
    enable_block();

    // symbol 0 with another number while armed for 300
    arm(12'd300);
    wait_loaded(8'hFF, "occasion 300");
    note("streaming occasion 310 while armed for 300");
    send_occasion(0, 12'd310, GAP);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0137, 32'h0001_0FFF, "NEXT_OCCASION after a symbol 0 numbered 310");
    expect_reg(MISMATCH_COUNT_ADDR, 1, 32'hFFFF, "MISMATCH_COUNT");
    expect_reg(IRQ_STATUS_ADDR, 32'h08, 32'h08, "IRQ_STATUS.MISMATCH");
    run_record(0, 1'b1);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    check_tracks(0, 1'b1);

    // rewrite NEXT_OCCASION while the next occasion's peers are loaded
    wait_loaded(8'hFF, "occasion 312");
    note("rewriting NEXT_OCCASION while armed");
    arm(rec_occasion(1));
    repeat (400) @(negedge bench_clk);
    run_record(1, 1'b1);
    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
    check_tracks(1, 1'b1);

    // configuration reset while armed; peers 0 to 3 are disabled before the block is enabled again
    wait_loaded(8'hFF, "occasion 322");
    note("configuration reset while armed");
    cfg_reset_assert();
    repeat (12) @(posedge bench_cfg_clk);
    cfg_reset_release();
    expect_reg(CTRL_ADDR, 32'h0, 32'h1, "CTRL after a configuration reset");
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(2)}, 32'h0001_0FFF,
               "NEXT_OCCASION after a configuration reset");
    for (int peer = 0; peer < 4; peer++) begin
      cfg = cfg_of(peer);
      cfg[0] = 1'b0;
      write_context_ok(CTX_CFG_BASE, peer, cfg);
    end
    enable_block();
    run_record(2, 1'b1);
    wait_reports(int'(rec_occasion(2)), REPORT_BOUND + 2000);
    check_tracks(2, 1'b1);

    // the global enable falls while armed; peers 8 to 11 are disabled before it rises
    wait_loaded(8'hFF, "occasion 323");
    note("global enable falling while armed");
    write_reg(CTRL_ADDR, 32'h0);
    for (int peer = 8; peer < 12; peer++) begin
      cfg = cfg_of(peer);
      cfg[0] = 1'b0;
      write_context_ok(CTX_CFG_BASE, peer, cfg);
    end
    write_reg(CTRL_ADDR, 32'h1);
    run_record(3, 1'b1);
    wait_reports(int'(rec_occasion(3)), REPORT_BOUND + 2000);
    check_tracks(3, 1'b0);
    check_report_table();
    expect_counts(reports_seen, 4, 1, 0);

    // format errors: an index out of order, a short symbol and a long one; no lane starts
    note("symbols out of order, a short symbol and a long one");
    send_symbols(0, 12'd400, GAP, 3, 2, -1, BEATS);
    expect_reg(FORMAT_COUNT_ADDR, 1, 32'hFFFF, "FORMAT_COUNT after a symbol with index 3 after 7");
    send_symbols(0, 12'd400, GAP, 5, 1, 5, 101);
    expect_reg(FORMAT_COUNT_ADDR, 2, 32'hFFFF, "FORMAT_COUNT after a symbol of 101 beats");
    send_symbols(0, 12'd400, GAP, 6, 2, 6, 300);
    expect_reg(FORMAT_COUNT_ADDR, 3, 32'hFFFF, "FORMAT_COUNT after a symbol of 300 beats");
    expect_reg(IRQ_STATUS_ADDR, 32'h04, 32'h04, "IRQ_STATUS.FORMAT");
    expect_counts(reports_seen, 4, 1, 3);

    // Sweep a NEXT_OCCASION write across a symbol 0 of another number, one cycle a step. Either
    // counts once, and the later one sets the number: the written one, or the streamed one plus one.
    note("NEXT_OCCASION written around a symbol 0 of another number");
    read_reg(NEXT_OCCASION_ADDR, data);
    number = data[11:0];
    first_written = 99;
    for (int offset = -6; offset <= 6; offset++) begin
      repeat (GAP + 20) @(negedge bench_clk);
      streamed = number + 12'd100;
      written = number + 12'd200;
      read_counter(MISMATCH_COUNT_ADDR, mismatches);
      @(posedge bench_cfg_clk);
      @(negedge bench_clk);
      fork
        begin
          automatic int lead = 12 - offset;
          automatic logic [11:0] symbol_number = streamed;
          repeat (lead) @(negedge bench_clk);
          send_symbols(0, symbol_number, GAP, 0, 1, -1, BEATS);
        end
      join_none
      repeat (12) @(negedge bench_clk);
      axi_write(NEXT_OCCASION_ADDR, {20'b0, written}, 4'hF, 1'b1, resp);
      if (resp !== OKAY) fail($sformatf("NEXT_OCCASION write at offset %0d: response %0d", offset, resp));
      wait (stream_completed == stream_requested);
      read_counter(MISMATCH_COUNT_ADDR, mismatches_after);
      if (mismatches_after != mismatches + 1) begin
        fail($sformatf("offset %0d: MISMATCH_COUNT went from %0d to %0d", offset, mismatches, mismatches_after));
      end
      read_reg(NEXT_OCCASION_ADDR, data);
      note($sformatf("offset %0d: symbol 0 numbered %0d taken at cycle %0d, NEXT_OCCASION write at cycle %0d: %0d",
                     offset, streamed, stream_first_cycle, arm_accept_cycle, data[11:0]));
      if (!data[16]) fail($sformatf("offset %0d: NEXT_OCCASION 0x%08h not armed", offset, data));
      if (data[11:0] == written) begin
        if (first_written == 99) first_written = offset;
      end else if (data[11:0] == streamed + 12'd1) begin
        if (first_written != 99) begin
          fail($sformatf("offset %0d kept the written number, the later offset %0d did not", first_written, offset));
        end
      end else begin
        fail($sformatf("offset %0d: NEXT_OCCASION reads %0d, expected %0d or %0d", offset, data[11:0], written,
                       streamed + 12'd1));
      end
      number = data[11:0];
    end
    if (first_written == 99 || first_written == -6) begin
      fail($sformatf("the sweep does not straddle the symbol 0: first written number kept at offset %0d", first_written));
    end
    expect_counts(reports_seen, 4, 14, 3);

    // Peer 63 alone is due. Sweep its symbol 0 across the cycle of its configuration beat: the
    // shorter leads drop the peer, the longer ones hold the symbol 0 for the tracking beat's lead
    // and report the peer from lane 0. The reports wait at the port until the outcome is known.
    note("symbol 0 swept across the load of peer 63");
    write_reg(CTRL_ADDR, 32'h0);
    for (int peer = 0; peer < 18; peer++) begin
      cfg = cfg_of(peer);
      cfg[0] = 1'b0;
      write_context_ok(CTX_CFG_BASE, peer, cfg);
    end
    cfg = cfg_of(PEERS - 1);
    cfg[0] = 1'b1;
    write_context_ok(CTX_CFG_BASE, PEERS - 1, cfg);
    drops = 4;
    first_processed = 99;
    number = 12'd330;
    for (int lead = RACE_LEAD - 3; lead <= RACE_LEAD + 3; lead++) begin
      write_reg(CTRL_ADDR, 32'h0);
      write_context_ok(CTX_TRACK_BASE, PEERS - 1, track_of(PEERS - 1));
      write_reg(CTRL_ADDR, 32'h1);
      wait_loaded(8'h01, "peer 63 after the enable rose");
      rpt_ready_mode = 1;
      @(posedge bench_cfg_clk);
      @(negedge bench_clk);
      fork
        begin
          automatic int delay = lead;
          automatic logic [11:0] symbol_number = number;
          repeat (delay) @(negedge bench_clk);
          send_occasion(0, symbol_number, GAP);
        end
      join_none
      axi_write(NEXT_OCCASION_ADDR, {20'b0, number}, 4'hF, 1'b1, resp);
      if (resp !== OKAY) fail($sformatf("NEXT_OCCASION write for %0d: response %0d", number, resp));
      wait (stream_symbol == 1);
      repeat (GAP) @(negedge bench_clk);
      dropped = m_rpt_tvalid === 1'b1;
      note($sformatf("lead %0d: symbol 0 of %0d taken at cycle %0d, NEXT_OCCASION write at cycle %0d: %s", lead,
                     number, stream_first_cycle, arm_accept_cycle, dropped ? "dropped" : "processed"));
      if (dropped) begin
        if (first_processed != 99) begin
          fail($sformatf("lead %0d processed peer 63, the later lead %0d dropped it", first_processed, lead));
        end
        expect_dropped(PEERS - 1, number);
        drops++;
      end else begin
        if (first_processed == 99) first_processed = lead;
        expect_occasion_as(4, rec_lanes(4), 1'b1, number);
      end
      rpt_ready_mode = 0;
      wait (stream_completed == stream_requested);
      wait_reports(int'(number), REPORT_BOUND + 2000);
      if (!dropped) check_tracks_as(4, 1'b1, number);
      number = number + 12'd2;
    end
    if (first_processed == 99 || first_processed == RACE_LEAD - 3) begin
      fail($sformatf("the sweep does not straddle the load of peer 63: first processed at lead %0d", first_processed));
    end
    check_report_table();
    expect_counts(reports_seen, drops, 14, 3);

    // Symbol 5 after symbol 2 ends the occasion of the lane running peer 63. The lane reports
    // nothing, writes back the word it was loaded with, and is free again.
    note("symbol 5 after symbol 2 while peer 63 runs");
    write_reg(CTRL_ADDR, 32'h0);
    write_context_ok(CTX_TRACK_BASE, PEERS - 1, ABORT_TRACK);
    write_reg(CTRL_ADDR, 32'h1);
    arm(number);
    wait_loaded(8'h01, "peer 63 before the cut occasion");
    read_counter(FORMAT_COUNT_ADDR, formats);
    send_symbols(0, number, GAP, 0, 3, -1, BEATS);
    send_symbols(0, number, GAP, 5, 1, -1, BEATS);
    repeat (400) @(negedge bench_clk);
    expect_context(CTX_TRACK_BASE, PEERS - 1, ABORT_TRACK, "ctx_track of peer 63 after its occasion was cut");
    expect_reg(STATUS_ADDR, 32'h0, 32'h00FF_0000, "STATUS.lanes_busy after the cut occasion");
    expect_reg(FORMAT_COUNT_ADDR, formats + 1, 32'hFFFF, "FORMAT_COUNT after symbol 5 followed symbol 2");
    expect_counts(reports_seen, drops, 14, -1);

    // A ctx_cfg write that disables a loaded peer is answered once the re-arm has released the
    // lanes, and the rescan leaves the peer out. Peers 7 to 0 are loaded in lanes 7 to 0 and
    // disabled from the top, so each write meets a loaded peer in another lane, and the occasion
    // after the last one starts with no lane.
    note("peers 7 to 0 disabled while loaded");
    write_reg(CTRL_ADDR, 32'h0);
    write_context_ok(CTX_CFG_BASE, PEERS - 1, cfg_of(PEERS - 1));
    for (int peer = 0; peer < LANES; peer++) write_context_ok(CTX_CFG_BASE, peer, cfg_of(peer));
    write_reg(CTRL_ADDR, 32'h1);
    number = number + 12'd2;
    arm(number);
    wait_loaded(8'hFF, "peers 0 to 7 before they are disabled");
    for (int peer = LANES - 1; peer >= 0; peer--) begin
      cfg = cfg_of(peer);
      cfg[0] = 1'b0;
      write_context_ok(CTX_CFG_BASE, peer, cfg);
      wait_loaded(8'((1 << peer) - 1), $sformatf("lanes after peer %0d was disabled while loaded", peer));
    end
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, number}, 32'h0001_0FFF,
               "NEXT_OCCASION after ctx_cfg writes to loaded peers");
    fork
      send_occasion(0, number, GAP);
      begin
        wait (stream_symbol == 3);
        expect_reg(STATUS_ADDR, 32'h0, 32'h00FF_0000, "STATUS.lanes_busy while the occasion after the writes streams");
      end
    join
    expect_counts(reports_seen, drops, 14, -1);

    // FORMAT_COUNT counts up to 0xFFFE, then stays at 0xFFFF. A one-beat
    // symbol that repeats the index before it adds a length error and an
    // index error, and one with the next index adds the length error alone.
    note("one-beat symbols until FORMAT_COUNT saturates");
    send_short_beats(1);
    read_counter(FORMAT_COUNT_ADDR, formats);
    send_short_beats((16'hFFFE - formats) / 2);
    expect_reg(FORMAT_COUNT_ADDR, 32'(formats + 2 * ((16'hFFFE - formats) / 2)), '1,
               "FORMAT_COUNT two for each one-beat symbol with a repeated index");
    if (((16'hFFFE - formats) % 2) != 0) send_short_beats(1, 1'b1);
    expect_reg(FORMAT_COUNT_ADDR, 32'hFFFE, '1, "FORMAT_COUNT one below saturation");
    send_short_beats(3);
    expect_reg(FORMAT_COUNT_ADDR, 32'hFFFF, '1, "FORMAT_COUNT after three more format errors");
  endtask

  // test: SEC-DED single and double errors, correction against a write (R3)
  task automatic test_ecc();
    logic [56:0] word;
    logic [56:0] old_word;
    logic [56:0] data;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    logic [15:0] unmapped [3];
    int singles;
    int singles_after;
    int doubles;

    unmapped = '{16'h0044, 16'h0E00, 16'h2000};

    // unmapped addresses, byte strobes, and a window write with a partial strobe
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], 1'b0, read_data, read_resp);
      if (read_resp !== SLVERR || read_data !== '0) begin
        fail($sformatf("read of unmapped 0x%04h: 0x%08h response %0d, expected zero and SLVERR",
                       unmapped[i], read_data, read_resp));
      end
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, high_resp);
      if (high_resp !== SLVERR) fail($sformatf("write to unmapped 0x%04h: response %0d", unmapped[i], high_resp));
    end
    write_reg(IRQ_ENABLE_ADDR, 32'h7F);
    axi_write(IRQ_ENABLE_ADDR, 32'h0, 4'b1110, 1'b0, high_resp);
    expect_reg(IRQ_ENABLE_ADDR, 32'h7F, '1, "IRQ_ENABLE after a write that leaves byte 0 out");
    axi_write(IRQ_ENABLE_ADDR, 32'hFFFF_FF05, 4'b0001, 1'b0, high_resp);
    expect_reg(IRQ_ENABLE_ADDR, 32'h05, '1, "IRQ_ENABLE after a byte 0 write");
    axi_write(CTX_CFG_BASE + 16'd164, 32'h01FF_FFFF, 4'b0111, 1'b0, high_resp);
    if (high_resp !== SLVERR) fail($sformatf("window write with strobe 0111: response %0d, expected SLVERR", high_resp));
    expect_context(CTX_CFG_BASE, 20, '0, "ctx_cfg after a refused partial write");

    // peers 1 to 3 are written below with errors
    for (int peer = 0; peer < PEERS; peer++) begin
      if (peer >= 1 && peer <= 3) continue;
      if (track_of(peer) != '0) write_context_ok(CTX_TRACK_BASE, peer, track_of(peer));
      if (cfg_of(peer) != '0) write_context_ok(CTX_CFG_BASE, peer, cfg_of(peer));
    end
    write_context_ok(CTX_TRACK_BASE, 1, track_of(1));
    write_context_ok(CTX_CFG_BASE, 3, cfg_of(3));
    enable_block();

    // single error in ctx_cfg of peer 1, a data bit
    write_reg(ECC_INJECT_LO_ADDR, 32'h0000_0080);
    expect_reg(ECC_INJECT_LO_ADDR, 32'h0000_0080, '1, "ECC_INJECT_LO");
    write_context_ok(CTX_CFG_BASE, 1, cfg_of(1));
    expect_reg(ECC_INJECT_LO_ADDR, 32'h0, '1, "ECC_INJECT_LO after the write");
    expect_context(CTX_CFG_BASE, 1, cfg_of(1), "corrected ctx_cfg");
    repeat (20) @(negedge bench_clk);
    read_counter(ECC_SINGLE_COUNT_ADDR, singles);
    if (singles < 1) fail($sformatf("ECC_SINGLE_COUNT is %0d after a single error was read", singles));
    expect_reg(ECC_DOUBLE_COUNT_ADDR, 0, 32'hFFFF, "ECC_DOUBLE_COUNT");
    expect_reg(ECC_LAST_ADDR, 32'h001, 32'h3FF, "ECC_LAST after a ctx_cfg single error");
    expect_reg(IRQ_STATUS_ADDR, 32'h20, 32'h22, "IRQ_STATUS.ECC_SINGLE");
    expect_irq(1'b1);
    write_reg(IRQ_STATUS_ADDR, 32'h7F);
    expect_irq(1'b0);

    // single error in ctx_track of peer 2, a check bit
    write_reg(ECC_INJECT_HI_ADDR, 32'h4000_0000);
    write_context_ok(CTX_TRACK_BASE, 2, track_of(2));
    expect_reg(ECC_INJECT_HI_ADDR, 32'h0, '1, "ECC_INJECT_HI after the write");
    expect_context(CTX_TRACK_BASE, 2, track_of(2), "corrected ctx_track");
    repeat (20) @(negedge bench_clk);
    read_counter(ECC_SINGLE_COUNT_ADDR, singles_after);
    if (singles_after <= singles) fail($sformatf("ECC_SINGLE_COUNT stayed at %0d after a second single error", singles_after));
    expect_reg(ECC_LAST_ADDR, 32'h102, 32'h3FF, "ECC_LAST after a ctx_track single error");
    write_context_ok(CTX_CFG_BASE, 2, cfg_of(2));

    // correction against a software write to the same word, at several offsets (R3)
    for (int offset = -1; offset <= 6; offset++) begin
      old_word = cfg_of(5) ^ {17'b0, 8'(offset + 2), 32'b0};
      word = (offset == 6) ? cfg_of(5) : cfg_of(5) ^ {16'b0, 1'b1, 40'b0};
      read_counter(ECC_SINGLE_COUNT_ADDR, singles);
      axi_write(CTX_CFG_BASE + 16'd40, old_word[31:0], 4'hF, 1'b0, low_resp);
      write_reg(ECC_INJECT_LO_ADDR, 32'h0000_0200);
      axi_write(CTX_CFG_BASE + 16'd44, {7'b0, old_word[56:32]}, 4'hF, 1'b0, high_resp);
      axi_write(CTX_CFG_BASE + 16'd40, word[31:0], 4'hF, 1'b0, low_resp);
      fork
        begin
          if (offset < 0) repeat (2) @(posedge bench_cfg_clk);
          axi_read(CTX_CFG_BASE + 16'd40, 1'b0, read_data, read_resp);
        end
        begin
          if (offset > 0) repeat (offset) @(posedge bench_cfg_clk);
          axi_write(CTX_CFG_BASE + 16'd44, {7'b0, word[56:32]}, 4'hF, 1'b0, high_resp);
        end
      join
      if (high_resp !== OKAY) fail($sformatf("R3 write at offset %0d: response %0d", offset, high_resp));
      if (read_resp !== OKAY) fail($sformatf("R3 read at offset %0d: response %0d", offset, read_resp));
      repeat (30) @(negedge bench_clk);
      expect_context(CTX_CFG_BASE, 5, word, $sformatf("ctx_cfg written during a correction (offset %0d)", offset));
      read_counter(ECC_SINGLE_COUNT_ADDR, singles_after);
      note($sformatf("write %0d cfg_clk cycles after the read of a single error: %0d corrections counted, new word kept",
                     offset, singles_after - singles));
    end
    expect_reg(ECC_DOUBLE_COUNT_ADDR, 0, 32'hFFFF, "ECC_DOUBLE_COUNT after the correction races");

    // double error in ctx_track of peer 3, two data bits
    write_reg(ECC_INJECT_LO_ADDR, 32'h0010_0010);
    write_context_ok(CTX_TRACK_BASE, 3, track_of(3));
    read_context(CTX_TRACK_BASE, 3, data, low_resp, high_resp);
    if (low_resp !== SLVERR || high_resp !== SLVERR) begin
      fail($sformatf("double-error read of ctx_track peer 3: responses %0d/%0d, expected SLVERR", low_resp, high_resp));
    end
    if (data !== (track_of(3) ^ 57'h0010_0010)) begin
      fail($sformatf("double-error read of ctx_track peer 3 returns %015h, stored bits are %015h",
                     data, track_of(3) ^ 57'h0010_0010));
    end
    repeat (20) @(negedge bench_clk);
    read_counter(ECC_DOUBLE_COUNT_ADDR, doubles);
    if (doubles < 1) fail("ECC_DOUBLE_COUNT is zero after a double error was read");
    expect_reg(ECC_LAST_ADDR, 32'h303, 32'h3FF, "ECC_LAST after a double error");
    expect_reg(IRQ_STATUS_ADDR, 32'h02, 32'h02, "IRQ_STATUS.ECC_DOUBLE");
    expect_irq(1'b1);

    // a high-half read that no low-half read of its word precedes decodes the word afresh
    axi_read(CTX_TRACK_BASE + 16'd28, 1'b0, read_data, read_resp);
    if (read_resp !== SLVERR || read_data[24:0] !== track_of(3)[56:32]) begin
      fail($sformatf("second high-half read of the double error in ctx_track peer 3: 0x%08h response %0d",
                     read_data, read_resp));
    end
    axi_read(CTX_CFG_BASE + 16'd4, 1'b0, read_data, read_resp);
    if (read_resp !== OKAY || read_data !== {7'b0, cfg_of(0)[56:32]}) begin
      fail($sformatf("high-half read of ctx_cfg peer 0 alone: 0x%08h response %0d", read_data, read_resp));
    end

    // peer 3 is skipped with a context-error report, peers 1 and 2 run on corrected words
    arm(rec_occasion(0));
    run_record(0, 1'b1);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    check_tracks(0, 1'b1);
    check_report_table();
    axi_read(REPORT_BASE + 16'd4, 1'b0, read_data, read_resp);
    if (read_resp !== OKAY || read_data !== table_expect[0][63:32]) begin
      fail($sformatf("high-half read of the report table for peer 0 alone: 0x%08h response %0d, expected 0x%08h",
                     read_data, read_resp, table_expect[0][63:32]));
    end
    read_context(CTX_TRACK_BASE, 3, data, low_resp, high_resp);
    if (low_resp !== SLVERR) fail("ctx_track of the skipped peer no longer reads as a double error");
    write_context_ok(CTX_TRACK_BASE, 3, track_of(3));
    expect_context(CTX_TRACK_BASE, 3, track_of(3), "rewritten ctx_track");
    expect_counts(reports_seen, 0, 0, 0);

    // Give every third ctx_cfg word from peer 8 to 62 a single error, then re-arm and store peer 63
    // over and over while the scan reads them. Stores to another word must not cancel their
    // corrections. A correction holds the write port in the cycle of the next read, so words with
    // errors are kept apart, and every third one is read on either edge of cfg_clk.
    note("single errors in 19 words, corrected by a scan among stores to another word");
    axi_write(CTX_CFG_BASE + 16'd64, 32'h0, 4'hF, 1'b0, low_resp);
    for (int peer = 8; peer < PEERS - 1; peer += 3) begin
      write_reg(ECC_INJECT_LO_ADDR, 32'h1 << (peer % 32));
      axi_write(CTX_CFG_BASE + 16'(8 * peer + 4), 32'h0, 4'hF, 1'b0, high_resp);
      if (high_resp !== OKAY) fail($sformatf("ctx_cfg write with an injected error to peer %0d: response %0d", peer, high_resp));
    end
    read_counter(ECC_SINGLE_COUNT_ADDR, singles);
    write_reg(NEXT_OCCASION_ADDR, 32'd501);
    for (int n = 0; n < 24; n++) begin
      repeat (n % 2) @(posedge bench_cfg_clk);
      axi_write(CTX_CFG_BASE + 16'(8 * (PEERS - 1) + 4), 32'h0, 4'hF, 1'b0, high_resp);
      if (high_resp !== OKAY) fail($sformatf("ctx_cfg write to peer 63 during the scan: response %0d", high_resp));
    end
    repeat (600) @(negedge bench_clk);
    read_counter(ECC_SINGLE_COUNT_ADDR, singles_after);
    if (singles_after - singles != 19) begin
      fail($sformatf("ECC_SINGLE_COUNT rose by %0d over a scan of 19 words with single errors", singles_after - singles));
    end
    for (int peer = 8; peer < PEERS - 1; peer += 3) expect_context(CTX_CFG_BASE, peer, '0, "ctx_cfg corrected by the scan");
    read_counter(ECC_SINGLE_COUNT_ADDR, singles);
    if (singles != singles_after) begin
      fail($sformatf("%0d single errors were still stored after the scan had corrected them", singles - singles_after));
    end

    // The same for ctx_track, which the scan reads for due peers only: the even peers from 8 to 62
    // are made due with a single error in their tracking words, and peer 63 is stored meanwhile.
    note("single errors in 28 tracking words of due peers, corrected by a scan among stores to another word");
    write_reg(CTRL_ADDR, 32'h0);
    axi_write(CTX_CFG_BASE + 16'd64, 32'h1, 4'hF, 1'b0, low_resp);
    for (int peer = 8; peer < PEERS - 1; peer += 2) begin
      axi_write(CTX_CFG_BASE + 16'(8 * peer + 4), 32'h0, 4'hF, 1'b0, high_resp);
      if (high_resp !== OKAY) fail($sformatf("ctx_cfg write enabling peer %0d: response %0d", peer, high_resp));
    end
    axi_write(CTX_TRACK_BASE + 16'd64, 32'h0, 4'hF, 1'b0, low_resp);
    for (int peer = 8; peer < PEERS - 1; peer += 2) begin
      write_reg(ECC_INJECT_HI_ADDR, 32'h1 << (peer % 25));
      axi_write(CTX_TRACK_BASE + 16'(8 * peer + 4), 32'h0, 4'hF, 1'b0, high_resp);
      if (high_resp !== OKAY) fail($sformatf("ctx_track write with an injected error to peer %0d: response %0d", peer, high_resp));
    end
    read_counter(ECC_SINGLE_COUNT_ADDR, singles);
    write_reg(CTRL_ADDR, 32'h1);
    for (int n = 0; n < 40; n++) begin
      repeat (n % 2) @(posedge bench_cfg_clk);
      axi_write(CTX_TRACK_BASE + 16'(8 * (PEERS - 1) + 4), 32'h0, 4'hF, 1'b0, high_resp);
      if (high_resp !== OKAY) fail($sformatf("ctx_track write to peer 63 during the scan: response %0d", high_resp));
    end
    repeat (600) @(negedge bench_clk);
    read_counter(ECC_SINGLE_COUNT_ADDR, singles_after);
    if (singles_after - singles != 28) begin
      fail($sformatf("ECC_SINGLE_COUNT rose by %0d over a scan of 28 tracking words with single errors",
                     singles_after - singles));
    end
    for (int peer = 8; peer < PEERS - 1; peer += 2) expect_context(CTX_TRACK_BASE, peer, '0, "ctx_track corrected by the scan");
    read_counter(ECC_SINGLE_COUNT_ADDR, singles);
    if (singles != singles_after) begin
      fail($sformatf("%0d single errors were still stored in ctx_track after the scan had corrected them",
                     singles - singles_after));
    end
  endtask

  // test: each domain reset alone in mid-traffic, first-cycle accesses, zero windows (R9)
  task automatic test_resets();
    int lost_reads;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    longint target;

    // a random start must read back as zero words
    expect_window_zero(CTX_CFG_BASE, 2 * PEERS, "ctx_cfg");
    expect_window_zero(CTX_TRACK_BASE, 2 * PEERS, "ctx_track");
    program_peers();
    enable_block();
    arm(rec_occasion(0));
    run_record(0, 1'b1);

    // occasion 201 drops peers 8 to 11 at its start; their reports wait behind m_rpt_tready
    rpt_ready_mode = 1;
    wait_loaded(rec_lanes(1), "occasion 201");
    expect_occasion(1, rec_lanes(1), 1'b0);
    fork
      send_occasion(rec_stimulus(1), rec_occasion(1), GAP);
      begin
        wait (stream_symbol == 3 && stream_beat == 70);
        if (m_rpt_tvalid !== 1'b1) fail("no dropped report waiting at the configuration reset");
        if (irq !== 1'b1) fail("irq not high before the configuration reset");
        note("configuration reset in mid-traffic");
        cfg_reset_assert();

        // accesses presented during the reset wait for the domain to leave it
        fork
          axi_read(ID_ADDR, 1'b1, read_data, read_resp);
          axi_write(IRQ_ENABLE_ADDR, ALL_CAUSES, 4'hF, 1'b1, write_resp);
          begin
            repeat (16) @(posedge bench_cfg_clk);
            @(negedge bench_clk);
            cfg_rst_n = 1'b1;
            cfg_quiet = 1'b0;
            rpt_ready_mode = 0;
            m_rpt_tready = 1'b1;
            @(posedge bench_clk);
            if (!(m_rpt_tvalid === 1'b1)) fail("no report offered in the first cycle after the configuration reset");
            if (!(s_re_tvalid && s_re_tready === 1'b1)) fail("RE beat not accepted in the first cycle after the configuration reset");
          end
        join
        if (read_resp !== OKAY || read_data !== ID_VALUE) begin
          fail($sformatf("ID read across the configuration reset: 0x%08h response %0d", read_data, read_resp));
        end
        if (write_resp !== OKAY) fail($sformatf("IRQ_ENABLE write across the configuration reset: response %0d", write_resp));
        expect_reg(IRQ_ENABLE_ADDR, ALL_CAUSES, '1, "IRQ_ENABLE written across the configuration reset");
        expect_reg(CTRL_ADDR, 32'h0, 32'h1, "CTRL after a configuration reset");
        write_reg(CTRL_ADDR, 32'h1);
        arm(12'd202);
      end
    join
    wait_reports(int'(rec_occasion(0)), 2 * REPORT_BOUND);
    wait_reports(int'(rec_occasion(1)), 2 * REPORT_BOUND);
    check_tracks(1, 1'b0);
    check_report_table();
    read_reg(PROFILE_STATUS_ADDR, status);
    if (!status[24]) fail("no profile written before the core reset");

    // core reset while occasion 202 streams; nothing of it may be reported
    wait_loaded(8'h0F, "occasion 202");
    fork
      send_occasion(0, 12'd202, GAP);
      begin
        wait (stream_symbol == 2 && stream_beat == 60);
        note("core reset in mid-traffic");
        stream_abort = 1'b1;
        core_reset_assert();
        repeat (24) @(negedge bench_clk);
        core_reset_release();
        target = cycle + clear_latency;

        // in the clear, core registers and windows refuse, configuration registers answer
        axi_read(NEXT_OCCASION_ADDR, 1'b0, read_data, read_resp);
        if (read_resp !== SLVERR || read_data !== '0) begin
          fail($sformatf("NEXT_OCCASION read in the clear: 0x%08h response %0d, expected zero and SLVERR", read_data, read_resp));
        end
        write_context(CTX_CFG_BASE, 20, 57'h1, low_resp, high_resp);
        if (low_resp !== SLVERR || high_resp !== SLVERR) begin
          fail($sformatf("ctx_cfg write in the clear: responses %0d/%0d, expected SLVERR", low_resp, high_resp));
        end
        axi_read(ID_ADDR, 1'b0, read_data, read_resp);
        if (read_resp !== OKAY || read_data !== ID_VALUE) fail("ID read in the clear after a core reset failed");

        // present a read and a write for the first cfg_clk edge after the clear
        forever begin
          @(negedge bench_clk);
          if (bench_cfg_clk && cycle + 1 >= target) break;
        end
        if (core_active) fail($sformatf("clear ended before cycle %0d", target));
        fork
          axi_read(STATUS_ADDR, 1'b1, read_data, read_resp);
          axi_write(NEXT_OCCASION_ADDR, {20'b0, rec_occasion(2)}, 4'hF, 1'b1, write_resp);
        join
        if (clear_end_cycle != target) begin
          fail($sformatf("clear after the core reset ended at cycle %0d, %0d cycles after rst_n; the first reset took %0d",
                         clear_end_cycle, clear_end_cycle - core_release_cycle, clear_latency));
        end
        if (read_resp !== OKAY || read_data[0] !== 1'b1) begin
          fail($sformatf("STATUS read in the first cycle after the clear: 0x%08h response %0d", read_data, read_resp));
        end
        if (write_resp !== OKAY) fail($sformatf("NEXT_OCCASION write in the first cycle after the clear: response %0d", write_resp));
      end
    join

    // every window reads zero words again (R9); configuration registers kept their values
    note("reading every window after the core reset");
    expect_window_zero(CTX_CFG_BASE, 2 * PEERS, "ctx_cfg");
    expect_window_zero(CTX_TRACK_BASE, 2 * PEERS, "ctx_track");
    expect_window_zero(REPORT_BASE, 2 * PEERS, "report table");
    expect_window_zero(PROFILE_BASE, PROFILE_WORDS, "profile");
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    expect_reg(CTRL_ADDR, 32'h1, 32'h1, "CTRL after a core reset");
    expect_reg(IRQ_ENABLE_ADDR, ALL_CAUSES, '1, "IRQ_ENABLE after a core reset");
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(2)}, 32'h0001_0FFF, "NEXT_OCCASION written after the clear");
    expect_reg(REPORT_COUNT_ADDR, 0, '1, "REPORT_COUNT after a core reset");
    expect_reg(PROFILE_STATUS_ADDR, 0, 32'h0100_0000, "PROFILE_STATUS.valid after a core reset");

    // the block works again from freshly written contexts
    program_peers();
    arm(rec_occasion(2));
    run_record(2, 1'b1);
    wait_reports(int'(rec_occasion(2)), REPORT_BOUND + 2000);
    check_tracks(2, 1'b1);
    check_report_table();

    // the counters restarted with the core reset
    expect_counts(4, 0, 0, -1);

    // Sweep a configuration reset over a ctx_cfg read, one cycle a step. A read cut by the reset
    // gets no answer, none follows the reset, and the first read after it returns the word.
    note("configuration reset swept over a ctx_cfg read");
    read_lost_in_reset = 1'b1;
    lost_reads = 0;
    for (int delay = 0; delay < 20; delay++) begin
      @(posedge bench_cfg_clk);
      @(negedge bench_clk);
      fork
        axi_read(CTX_CFG_BASE, 1'b1, read_data, read_resp);
        begin
          repeat (delay) @(negedge bench_clk);
          cfg_rst_n = 1'b0;
          repeat (4) @(posedge bench_cfg_clk);
          @(negedge bench_clk);
          cfg_quiet = 1'b1;
        end
      join
      if (read_resp === 2'b11) begin
        lost_reads++;
      end else if (read_resp !== OKAY || read_data !== cfg_of(0)[31:0]) begin
        fail($sformatf("ctx_cfg read before a configuration reset %0d cycles later: 0x%08h response %0d",
                       delay, read_data, read_resp));
      end
      note($sformatf("configuration reset %0d cycles after the read was presented: %s", delay,
                     read_resp === 2'b11 ? "read lost" : "read answered"));
      repeat (8) @(posedge bench_cfg_clk);
      cfg_reset_release();
      repeat (16) begin
        @(posedge bench_cfg_clk);
        if (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0) begin
          fail($sformatf("an AXI4-Lite response with no request after a configuration reset at %0d cycles", delay));
        end
      end
      expect_reg(CTRL_ADDR, 32'h0, 32'h1, "CTRL after a configuration reset over a read");
      expect_context(CTX_CFG_BASE, 0, cfg_of(0), "ctx_cfg read after a configuration reset over a read");
    end
    read_lost_in_reset = 1'b0;
    if (lost_reads == 0 || lost_reads == 20) begin
      fail($sformatf("the sweep does not straddle the end of the read: %0d of 20 reads lost", lost_reads));
    end
  endtask

  // NEXT_OCCASION writes accepted, for the progress notes
  longint arm_accept_cycle = 0;

  always @(posedge bench_cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_awaddr[11:2] == NEXT_OCCASION_ADDR[11:2]) begin
      arm_accept_cycle <= cycle;
    end
  end

  // Give the processed peers of the rearm run their first tracking words again. The enable falls
  // meanwhile, which releases the loaded lanes, and the scan starts over from peer 0 when it rises.
  task automatic rearm_restart(input logic [11:0] number);
    write_reg(CTRL_ADDR, 32'h0);
    for (int peer = 0; peer < LANES; peer++) write_context_ok(CTX_TRACK_BASE, peer, track_of(peer));
    write_reg(CTRL_ADDR, 32'h1);
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, number}, 32'h0001_0FFF, "NEXT_OCCASION after the enable rose");
    wait_loaded(8'hFF, $sformatf("occasion %0d", number));
  endtask

  // test: context errors found long before symbol 0, and NEXT_OCCASION rewritten around a symbol 0
  // that arrives while the scan still has due peers to report (R1)
  task automatic test_rearm();
    logic [11:0] number;
    logic [11:0] written;
    logic [1:0] resp;
    int mismatches;
    int mismatches_after;
    int started_count;
    int first_started;
    bit started;

    // program forty due peers for eight lanes, four of them with a double error
    program_peers();
    write_reg(ECC_INJECT_HI_ADDR, 32'h0004_2000);
    write_context_ok(CTX_CFG_BASE, 13, cfg_of(13));
    write_reg(ECC_INJECT_LO_ADDR, 32'h0010_0010);
    write_context_ok(CTX_TRACK_BASE, 37, track_of(37));
    write_reg(ECC_INJECT_HI_ADDR, 32'h0000_0011);
    write_context_ok(CTX_TRACK_BASE, 50, track_of(50));
    write_reg(ECC_INJECT_HI_ADDR, 32'h0100_0100);
    write_context_ok(CTX_CFG_BASE, 63, cfg_of(63));
    enable_block();

    // let the scan end long before symbol 0
    arm(rec_occasion(0));
    wait_loaded(8'hFF, "occasion 700");
    repeat (800) @(negedge bench_clk);
    expect_occasion(0, 8'hFF, 1'b1);
    note("occasion 700: streaming 800 cycles after its lanes were loaded");
    send_occasion(rec_stimulus(0), rec_occasion(0), GAP);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    check_tracks(0, 1'b1);
    expect_reg(IRQ_STATUS_ADDR, 32'h13, 32'h7F, "IRQ_STATUS after occasion 700");
    number = rec_occasion(0) + 12'd1;
    started_count = 1;

    // Sweep a NEXT_OCCASION write from 12 cycles before the first beat of symbol 0 to 12 after,
    // while the scan is still placing the forty due peers. Reports are held until the outcome is
    // read from MISMATCH_COUNT: a started occasion reports every due peer once and then runs
    // under the written number, one that did not start re-arms to its number plus one.
    first_started = 99;
    for (int offset = -12; offset <= 12; offset++) begin
      rearm_restart(number);
      repeat (24) @(negedge bench_clk);
      read_counter(MISMATCH_COUNT_ADDR, mismatches);
      written = number + 12'd2;
      rpt_ready_mode = 1;
      @(posedge bench_cfg_clk);
      @(negedge bench_clk);
      fork
        begin
          automatic int lead = 12 - offset;
          automatic logic [11:0] streamed = number;
          repeat (lead) @(negedge bench_clk);
          send_occasion(0, streamed, GAP);
        end
      join_none
      repeat (12) @(negedge bench_clk);
      axi_write(NEXT_OCCASION_ADDR, {20'b0, written}, 4'hF, 1'b1, resp);
      if (resp !== OKAY) fail($sformatf("NEXT_OCCASION write at offset %0d: response %0d", offset, resp));
      wait (stream_symbol == 0);
      wait (stream_symbol == 1);
      read_counter(MISMATCH_COUNT_ADDR, mismatches_after);
      started = mismatches_after == mismatches;
      note($sformatf("offset %0d: symbol 0 of %0d taken at cycle %0d, NEXT_OCCASION write at cycle %0d: %s",
                     offset, number, stream_first_cycle, arm_accept_cycle, started ? "started" : "re-armed"));
      if (started) begin
        if (first_started == 99) first_started = offset;
        expect_occasion_as(0, 8'hFF, 1'b1, number);
        rpt_ready_mode = 0;
        expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, written}, 32'h0001_0FFF,
                   $sformatf("NEXT_OCCASION rewritten after the start of %0d", number));
        wait (stream_completed == stream_requested);
        wait_reports(int'(number), REPORT_BOUND + 2000);
        check_tracks_as(0, 1'b1, number);
        started_count++;
        number = written;
      end else begin
        if (mismatches_after != mismatches + 1) begin
          fail($sformatf("offset %0d: MISMATCH_COUNT went from %0d to %0d", offset, mismatches, mismatches_after));
        end
        if (m_rpt_tvalid !== 1'b0) fail($sformatf("offset %0d: a report waits although %0d did not start", offset, number));
        if (first_started != 99) begin
          fail($sformatf("offset %0d started the occasion, the later offset %0d did not", first_started, offset));
        end
        expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, number + 12'd1}, 32'h0001_0FFF,
                   $sformatf("NEXT_OCCASION after symbol 0 of %0d met %0d", number, written));
        rpt_ready_mode = 0;
        wait (stream_completed == stream_requested);
        number = number + 12'd1;
      end
    end
    if (first_started == 99 || first_started == -12) begin
      fail($sformatf("the sweep does not straddle the first beat: first start at offset %0d", first_started));
    end

    // run the last written number
    rearm_restart(number);
    expect_occasion_as(0, 8'hFF, 1'b1, number);
    send_occasion(0, number, GAP);
    wait_reports(int'(number), REPORT_BOUND + 2000);
    check_tracks_as(0, 1'b1, number);
    started_count++;
    check_report_table();
    expect_counts(reports_seen, 28 * started_count, 25 - (started_count - 2), 0);
  endtask

  // test: an occasion in test mode on the shift phases, cut by a core reset of one shift cycle
  // while engine 0 returns its profile, then one more occasion (R9), then resets of the first and
  // of the fourth phase alone
  task automatic test_capture();
    logic [31:0] status;
    logic [31:0] first_profile_status;
    int keys [$];
    int polls;
    int reports_before;

    program_peers();
    enable_block();
    arm(rec_occasion(0));
    run_record(0, 1'b0);

    // wait for engine 0 to return the profile of peer 0
    polls = 0;
    forever begin
      read_reg(PROFILE_STATUS_ADDR, status);
      if (status[25] || polls > POLL_LIMIT) break;
      polls++;
    end
    if (!status[25]) fail($sformatf("PROFILE_STATUS 0x%08h never showed the profile of peer 0 busy", status));

    // drop what 600 has not reported yet, since none of it may follow the reset
    foreach (sb_expect[key]) if (key / PEERS == int'(rec_occasion(0))) keys.push_back(key);
    foreach (keys[i]) begin
      sb_expect.delete(keys[i]);
      sb_pending--;
    end
    occ_pending[int'(rec_occasion(0))] = 0;
    note($sformatf("core reset for one shift cycle while the profile is written, %0d reports of 600 outstanding", keys.size()));

    // Hold rst_n low over exactly one rising edge of every phase, from just after p3 rises.
    reports_before = reports_seen;
    @(posedge shift_clk_p3);
    #(SHIFT_STEP_NS / 2.0);
    rst_n = 1'b0;
    core_active = 1'b0;
    @(posedge shift_clk_p3);
    #(SHIFT_STEP_NS / 2.0);
    core_reset_release();
    core_quiet = 1'b1;
    wait_clear();
    if (clear_end_cycle - core_release_cycle != clear_latency) begin
      fail($sformatf("clear after the short core reset took %0d cycles, the first one %0d",
                     clear_end_cycle - core_release_cycle, clear_latency));
    end

    // every window reads zero words, and nothing is counted or being written
    expect_window_zero(REPORT_BASE, 2 * PEERS, "report table");
    expect_window_zero(PROFILE_BASE, PROFILE_WORDS, "profile");
    expect_window_zero(CTX_CFG_BASE, 2 * PEERS, "ctx_cfg");
    expect_window_zero(CTX_TRACK_BASE, 2 * PEERS, "ctx_track");
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    expect_reg(PROFILE_STATUS_ADDR, 0, 32'h0300_0000, "PROFILE_STATUS valid and busy after the short core reset");
    expect_counts(0, 0, 0, 0);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0, 32'h0001_0000, "NEXT_OCCASION.armed after the short core reset");

    // the block works again from freshly written contexts
    program_peers();
    read_reg(PROFILE_STATUS_ADDR, first_profile_status);
    arm(rec_occasion(1));
    run_record(1, 1'b1);
    check_profile(1, first_profile_status[31:28] + 4'd1);
    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
    check_tracks(1, 1'b1);
    check_report_table();
    expect_counts(reports_seen - reports_before, 2, 0, 0);
    capture_first_phase_reset();
  endtask

  // Engine 0 alone runs 602 when rst_n is held low over a rising edge of the first phase only. That
  // resets the top and engine 0, whose flops take the first phase, and not engines 1 to 3, which are
  // idle. Nothing of 602 may follow the reset. Engines 0 and 1 then run 603 from fresh contexts, and
  // a reset over a rising edge of the fourth phase alone meets only the idle engine 3.
  task automatic capture_first_phase_reset();
    logic [56:0] cfg;
    logic [11:0] cut;
    cut = rec_occasion(1) + 12'd1;

    // leave peers 0 and 1 due, in lanes 0 and 1
    for (int peer = 2; peer < 10; peer++) begin
      cfg = cfg_of(peer);
      cfg[0] = 1'b0;
      write_context_ok(CTX_CFG_BASE, peer, cfg);
    end
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, cut}, 32'h0001_0FFF, "NEXT_OCCASION before the cut occasion");
    wait_loaded(8'h03, $sformatf("occasion %0d", cut));
    expect_reg(STATUS_ADDR, 32'h0, 32'h00FF_0000, "STATUS.lanes_busy before the cut occasion");
    note($sformatf("occasion %0d streaming in engine 0 alone", cut));
    send_occasion(0, cut, GAP);

    // Wait for the last beat of 602 to reach every engine. Engines 1 to 3 keep their symbol framing
    // over this reset, so a beat cut in the top's broadcast path would leave them inside a symbol.
    repeat (GAP) @(negedge bench_clk);

    // hold rst_n low from just after p3 rises to just after p0 rises
    note("core reset over one rising edge of the first phase alone");
    @(posedge shift_clk_p3);
    #(SHIFT_STEP_NS / 2.0);
    rst_n = 1'b0;
    core_active = 1'b0;
    @(posedge shift_clk_p0);
    #(SHIFT_STEP_NS / 2.0);
    core_reset_release();
    core_quiet = 1'b1;
    wait_clear();
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    expect_counts(0, 0, 0, 0);
    expect_reg(STATUS_ADDR, 32'h1, 32'h00FF_FF01, "STATUS after the reset of the first phase");
    expect_reg(NEXT_OCCASION_ADDR, 32'h0, 32'h0001_0000, "NEXT_OCCASION.armed after the reset of the first phase");

    // write peers 0 to 3 again; the other contexts stay cleared
    for (int peer = 0; peer < 4; peer++) begin
      if (track_of(peer) != '0) write_context_ok(CTX_TRACK_BASE, peer, track_of(peer));
      write_context_ok(CTX_CFG_BASE, peer, cfg_of(peer));
    end
    arm(rec_occasion(2));
    run_record(2, 1'b1);

    // hold rst_n low from just after p2 rises to just after p3 rises
    note($sformatf("core reset over one rising edge of the fourth phase alone while engines 0 and 1 run %0d",
                   rec_occasion(2)));
    @(posedge shift_clk_p2);
    #(SHIFT_STEP_NS / 2.0);
    rst_n = 1'b0;
    @(posedge shift_clk_p3);
    #(SHIFT_STEP_NS / 2.0);
    rst_n = 1'b1;
    wait_reports(int'(rec_occasion(2)), REPORT_BOUND + 2000);
    check_tracks(2, 1'b1);
    expect_counts(4, 0, 0, 0);
  endtask

  // COMPLETE: irq rises and the cycle of each, counted while COMPLETE is the only enabled cause
  int     irq_rises = 0;
  longint irq_rise_cycle = 0;
  bit     irq_before = 1'b0;
  int     cfg_edge_parity = 0;

  always @(posedge bench_clk) begin
    if (bench_cfg_clk) cfg_edge_parity <= int'(cycle % 2);
    if (checks_on && irq === 1'b1 && !irq_before) begin
      irq_rises++;
      irq_rise_cycle = cycle;
    end
    irq_before <= irq === 1'b1;
  end

  // COMPLETE events taken so far in the test, against the model's list
  int complete_index = 0;
  int complete_rises_base = 0;
  int complete_reports_base = 0;

  function automatic int complete_expected_count(input bit raised_only);
    int count;
    count = 0;
    for (int i = 0; i < COMPLETES; i++) begin
      if (exp_complete[i][16] && (!raised_only || exp_complete[i][31])) count++;
    end
    return count;
  endfunction

  // The model's next COMPLETE_OCCASION word; raised tells whether its COMPLETE reaches IRQ_STATUS.
  function automatic logic [31:0] next_complete(input bit raised, input string what);
    logic [31:0] word;
    if (complete_index >= COMPLETES || !exp_complete[complete_index][16]) begin
      fail($sformatf("%s: a COMPLETE that the model does not predict", what));
      return '0;
    end
    word = exp_complete[complete_index];
    complete_index++;
    if (word[31] != raised) begin
      fail($sformatf("%s: the model has the COMPLETE of %0d %s IRQ_STATUS", what, word[11:0],
                     word[31] ? "reaching" : "lost to a reset of"));
    end
    return {15'b0, word[16:0]};
  endfunction

  // From a last report handshake in cycle T the drain is cycle T + 1, the cause is held in the two
  // cycles after it, and irq rises at the configuration edge in that window, so the first sample that
  // shows it high is one cycle later.
  function automatic longint complete_rise_after(input longint last_report);
    longint drain;
    drain = last_report + 1;
    if (int'((drain + 1) % 2) == cfg_edge_parity) return drain + 2;
    return drain + 3;
  endfunction

  task automatic complete_setup();
    write_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY);
    expect_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY, '1, "IRQ_ENABLE with COMPLETE alone");
    complete_index = 0;
    complete_rises_base = irq_rises;
    complete_reports_base = reports_seen;
  endtask

  task automatic await_complete(input int seen, input int limit, input string what);
    longint start;
    start = cycle;
    while (irq_rises == seen && cycle - start < limit) @(posedge bench_clk);
    if (irq_rises == seen) fail($sformatf("%s: no COMPLETE within %0d cycles", what, limit));
    @(negedge bench_clk);
  endtask

  task automatic expect_no_complete(input int cycles, input string what);
    int seen;
    seen = irq_rises;
    repeat (cycles) @(negedge bench_clk);
    if (irq_rises != seen) fail($sformatf("%s: COMPLETE at cycle %0d", what, irq_rise_cycle));
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b with COMPLETE alone enabled", what, irq));
  endtask

  // Take a COMPLETE as software must: see IRQ_STATUS[7], clear it, then read COMPLETE_OCCASION.
  task automatic take_complete(input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    read_reg(IRQ_STATUS_ADDR, status);
    if (!status[CAUSE_COMPLETE] || status[31:8] != '0) begin
      fail($sformatf("%s: IRQ_STATUS 0x%08h at irq, expected bit 7 and bits 31:8 clear", what, status));
    end
    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
    read_reg(COMPLETE_OCCASION_ADDR, data);
    expected = next_complete(1'b1, what);
    if (data !== expected) fail($sformatf("%s: COMPLETE_OCCASION 0x%08h, model 0x%08h", what, data, expected));
    note($sformatf("%s: COMPLETE at cycle %0d, last report at %0d, COMPLETE_OCCASION 0x%08h", what,
                   irq_rise_cycle, rpt_last_cycle, data));
    expect_irq(1'b0);
  endtask

  // A COMPLETE that follows the last report of a free-running stream
  task automatic complete_after_reports(input int seen, input string what);
    await_complete(seen, 4000, what);
    if (irq_rise_cycle <= rpt_last_cycle) begin
      fail($sformatf("%s: COMPLETE at cycle %0d, not after the last report at %0d", what, irq_rise_cycle, rpt_last_cycle));
    end
    take_complete(what);
  endtask

  task automatic complete_finish();
    int raised;
    raised = complete_expected_count(1'b1);
    if (complete_index != complete_expected_count(1'b0)) begin
      fail($sformatf("%0d COMPLETE events checked, the model predicts %0d", complete_index, complete_expected_count(1'b0)));
    end
    if (irq_rises - complete_rises_base != raised) begin
      fail($sformatf("irq rose %0d times, the model predicts %0d COMPLETE interrupts", irq_rises - complete_rises_base, raised));
    end else begin
      note($sformatf("%0d COMPLETE interrupts, as the model predicts", raised));
    end
  endtask

  // Wait until no lane is busy, the given lanes are loaded and a report waits at m_rpt. The wait
  // goes on for 40 cycles after the load, so that a symbol 0 meets no lead hold.
  task automatic wait_held_idle(input logic [7:0] loaded, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(STATUS_ADDR, status);
      if (status[23:16] == 8'h00 && status[15:8] == loaded && m_rpt_tvalid === 1'b1) break;
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS 0x%08h, m_rpt_tvalid %b; never idle with a report waiting", what, status, m_rpt_tvalid));
        return;
      end
    end
    repeat (GAP) @(negedge bench_clk);
    read_reg(STATUS_ADDR, status);
    if (status[23:16] != 8'h00 || status[15:8] != loaded || m_rpt_tvalid !== 1'b1) begin
      fail($sformatf("%s: STATUS 0x%08h, m_rpt_tvalid %b; idle state not kept", what, status, m_rpt_tvalid));
    end
  endtask

  // Let exactly one held report go, with its handshake in cycle at; reports stay held afterwards.
  task automatic release_one_report(input longint at);
    rpt_release_count = reports_seen;
    rpt_pulse_cycle = at;
    rpt_ready_mode = 3;
    while (cycle <= at + 1) @(negedge bench_clk);
    if (rpt_last_cycle != at) fail($sformatf("held report not taken in cycle %0d (last report at %0d)", at, rpt_last_cycle));
  endtask

  task automatic complete_program();
    program_peers();
    complete_setup();
    write_reg(CTRL_ADDR, 32'h1);
  endtask

  // test: a normal occasion, the new register and bit 7 of IRQ_STATUS and IRQ_ENABLE
  task automatic test_complete_drain();
    logic [31:0] data;
    logic [1:0] resp;
    int seen;

    // after reset: zero, a write changes nothing, bits 31:8 of the interrupt registers stay zero
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after reset");
    axi_write(COMPLETE_OCCASION_ADDR, 32'hFFFF_FFFF, 4'hF, 1'b0, resp);
    if (resp !== OKAY) fail($sformatf("write to COMPLETE_OCCASION: response %0d, expected OKAY", resp));
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after a write");
    write_reg(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE_ADDR, 32'hFF, '1, "IRQ_ENABLE after writing all ones");
    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after reset");
    write_reg(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after writing all ones");
    expect_irq(1'b0);

    complete_program();
    arm(rec_occasion(0));
    seen = irq_rises;
    run_record(0, 1'b1);

    // no drain while the occasion runs
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while the first occasion runs");
    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE while the occasion runs");
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    await_complete(seen, 4000, "occasion 900");
    if (irq_rise_cycle <= rpt_last_cycle) begin
      fail($sformatf("COMPLETE at cycle %0d, not after the last report at %0d", irq_rise_cycle, rpt_last_cycle));
    end
    note($sformatf("COMPLETE %0d cycles after the last report", irq_rise_cycle - rpt_last_cycle));

    // the register read with the report buffer empty
    if (m_rpt_tvalid !== 1'b0) fail("a report waits after the drain");
    read_reg(COMPLETE_OCCASION_ADDR, data);
    if (data !== next_complete(1'b1, "occasion 900")) begin
      fail($sformatf("COMPLETE_OCCASION 0x%08h after the drain, expected valid and %0d", data, rec_occasion(0)));
    end
    expect_reg(IRQ_STATUS_ADDR, 32'h81, 32'hFFFF_FF81, "IRQ_STATUS after the drain (REPORT and COMPLETE)");

    // W1C of the other causes leaves COMPLETE set
    write_reg(IRQ_STATUS_ADDR, ALL_CAUSES);
    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after clearing bits 6:0");
    if (irq !== 1'b1) fail("irq low with COMPLETE set and enabled");

    // irq follows IRQ_ENABLE[7]; the rises that the enable makes are not COMPLETE interrupts
    seen = irq_rises;
    write_reg(IRQ_ENABLE_ADDR, ALL_CAUSES);
    expect_irq(1'b0);
    write_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY);
    expect_irq(1'b1);
    write_reg(IRQ_ENABLE_ADDR, 32'h0);
    expect_irq(1'b0);
    axi_write(IRQ_ENABLE_ADDR, 32'h0000_0080, 4'b0001, 1'b0, resp);
    expect_irq(1'b1);
    if (irq_rises != seen + 2) fail($sformatf("irq rose %0d times for two enables of COMPLETE", irq_rises - seen));
    complete_rises_base += irq_rises - seen;

    // writing zero keeps the bit, writing one clears it
    write_reg(IRQ_STATUS_ADDR, 32'h0);
    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after writing zero");
    axi_write(IRQ_STATUS_ADDR, 32'h0000_0080, 4'b1110, 1'b0, resp);
    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after a write that leaves byte 0 out");
    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after clearing COMPLETE");
    expect_irq(1'b0);

    // no second COMPLETE without a new start, and the register holds
    expect_no_complete(3000, "after the drain of 900");
    expect_reg(COMPLETE_OCCASION_ADDR, COMPLETE_VALID | 32'(rec_occasion(0)), '1, "COMPLETE_OCCASION later");
    check_report_table();
    expect_counts(reports_seen - complete_reports_base, 0, 0, 0);
    complete_finish();
  endtask

  // test: a symbol 0 accepted one cycle before the drain cycle, in it, and one after it
  task automatic test_complete_start_edge();
    longint release_at;
    int delta;
    int seen;
    complete_program();
    arm(rec_occasion(0));
    rpt_ready_mode = 1;
    wait_loaded(rec_lanes(0), "occasion 910");
    expect_occasion(0, rec_lanes(0), 1'b0);
    send_occasion(rec_stimulus(0), rec_occasion(0), GAP);

    // Each occasion's report waits while the lanes free and the next occasion is loaded. The report
    // goes in cycle T, so the drain is T + 1, and the next symbol 0 is taken in T + delta: it starts
    // in T + delta + 1.
    for (int rec = 1; rec <= 3; rec++) begin
      delta = rec - 2;
      wait_held_idle(rec_lanes(rec), $sformatf("occasion %0d", rec_occasion(rec - 1)));
      if (irq_rises != complete_rises_base + (rec > 1 ? rec - 2 : 0)) fail("COMPLETE while the report was held");
      expect_occasion(rec, rec_lanes(rec), 1'b0);
      seen = irq_rises;
      @(negedge bench_clk);
      release_at = cycle + 8;
      stream_start_cycle = release_at + delta;
      fork
        send_occasion(rec_stimulus(rec), rec_occasion(rec), GAP);
      join_none
      release_one_report(release_at);
      repeat (2) @(negedge bench_clk);
      if (stream_first_cycle != release_at + delta) begin
        fail($sformatf("symbol 0 of %0d taken in cycle %0d, wanted %0d", rec_occasion(rec), stream_first_cycle,
                       release_at + delta));
      end
      note($sformatf("last report of %0d in cycle %0d, symbol 0 of %0d in cycle %0d (start %0d cycles after the drain cycle)",
                     rec_occasion(rec - 1), rpt_last_cycle, rec_occasion(rec), stream_first_cycle, delta));
      repeat (12) @(negedge bench_clk);
      if (delta < 0) begin
        if (irq_rises != seen) fail($sformatf("start before the drain cycle: COMPLETE at %0d", irq_rise_cycle));
      end else begin
        if (irq_rises != seen + 1) begin
          fail($sformatf("start %0d cycles after the drain cycle: %0d COMPLETE, expected one", delta, irq_rises - seen));
        end else if (irq_rise_cycle != complete_rise_after(release_at)) begin
          fail($sformatf("COMPLETE seen at cycle %0d, expected %0d for the last report at %0d", irq_rise_cycle,
                         complete_rise_after(release_at), release_at));
        end
        take_complete($sformatf("drain of %0d with a start %0d cycles after it", rec_occasion(rec - 1), delta));
      end
      wait (stream_completed == stream_requested);
    end

    // the last occasion drains alone
    wait_held_idle(8'h01, $sformatf("occasion %0d", rec_occasion(3)));
    seen = irq_rises;
    @(negedge bench_clk);
    release_at = cycle + 8;
    release_one_report(release_at);
    repeat (12) @(negedge bench_clk);
    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
      fail($sformatf("last drain: %0d COMPLETE, seen at cycle %0d, expected one at %0d", irq_rises - seen,
                     irq_rise_cycle, complete_rise_after(release_at)));
    end
    take_complete($sformatf("drain of %0d", rec_occasion(3)));
    rpt_ready_mode = 0;
    check_tracks(3, 1'b1);
    complete_finish();
  endtask

  // test: m_rpt_tready held low delays the drain until the last report is accepted
  task automatic test_complete_backpressure();
    int seen;
    longint release_at;
    complete_program();
    arm(rec_occasion(0));
    rpt_ready_mode = 1;
    run_record(0, 1'b0);
    wait_held_idle(rec_lanes(0), "occasion 920");
    seen = irq_rises;

    // both reports wait, then one of them
    expect_no_complete(2000, "two reports held");
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while two reports are held");
    @(negedge bench_clk);
    release_one_report(cycle + 4);
    if (m_rpt_tvalid !== 1'b1) fail("the second report is not offered");
    expect_no_complete(1500, "one report held");
    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE while one report is held");
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while one report is held");

    // the last one goes
    @(negedge bench_clk);
    release_at = cycle + 6;
    release_one_report(release_at);
    repeat (12) @(negedge bench_clk);
    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
      fail($sformatf("%0d COMPLETE after the held reports, seen at cycle %0d, expected one at %0d",
                     irq_rises - seen, irq_rise_cycle, complete_rise_after(release_at)));
    end
    take_complete("drain after the held reports");
    rpt_ready_mode = 0;
    check_tracks(0, 1'b1);
    complete_finish();
  endtask

  // test: a drain between software's clear of COMPLETE and its read of COMPLETE_OCCASION
  task automatic test_complete_clear_read();
    logic [31:0] data;
    logic [31:0] expected;
    longint release_at;
    int seen;
    complete_program();
    arm(rec_occasion(0));
    seen = irq_rises;
    run_record(0, 1'b1);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    await_complete(seen, 4000, "occasion 930");
    expected = next_complete(1'b1, "occasion 930");
    expect_reg(COMPLETE_OCCASION_ADDR, expected, '1, "COMPLETE_OCCASION after 930");

    // 931 runs with its report held while COMPLETE of 930 is still set
    rpt_ready_mode = 1;
    run_record(1, 1'b0);
    wait_held_idle(rec_lanes(1), "occasion 931");
    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE of 930 before the clear");

    // clear, let 931 drain, then read
    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
    seen = irq_rises;
    @(negedge bench_clk);
    release_at = cycle + 2;
    release_one_report(release_at);
    repeat (8) @(negedge bench_clk);
    read_reg(COMPLETE_OCCASION_ADDR, data);
    expected = next_complete(1'b1, "occasion 931");
    if (data !== expected) fail($sformatf("COMPLETE_OCCASION 0x%08h read after the clear, model 0x%08h", data, expected));
    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE set again by 931");
    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
      fail($sformatf("%0d COMPLETE after the clear, seen at cycle %0d, expected one at %0d", irq_rises - seen,
                     irq_rise_cycle, complete_rise_after(release_at)));
    end
    note($sformatf("cleared, 931 drained at cycle %0d, read 0x%08h", release_at + 1, data));
    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
    expect_irq(1'b0);
    rpt_ready_mode = 0;
    check_tracks(1, 1'b1);
    complete_finish();
  endtask

  // test: engine 3's second lane reports last and carries the selected profile
  task automatic test_complete_profile();
    logic [31:0] first_profile_status;
    longint profile_rise;
    longint complete_rise;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    int polls;
    int seen;
    complete_program();
    read_reg(PROFILE_STATUS_ADDR, first_profile_status);
    arm(rec_occasion(0));
    seen = irq_rises;
    run_record(0, 1'b1);

    // IRQ_STATUS never shows COMPLETE without PROFILE
    polls = 0;
    forever begin
      axi_read(IRQ_STATUS_ADDR, 1'b1, status, resp);
      if (resp !== OKAY) fail($sformatf("IRQ_STATUS read: response %0d", resp));
      if (status[CAUSE_COMPLETE] && !status[CAUSE_PROFILE]) begin
        fail($sformatf("IRQ_STATUS 0x%08h: COMPLETE before PROFILE", status));
      end
      if (status[CAUSE_COMPLETE] || polls > 3 * POLL_LIMIT) break;
      polls++;
    end
    if (!status[CAUSE_COMPLETE]) fail("no COMPLETE after the occasion with a profile");

    // the profile is in the buffer when COMPLETE is seen
    axi_read(PROFILE_STATUS_ADDR, 1'b1, data, resp);
    if (resp !== OKAY || !data[24] || data[25] || data[5:0] != records[0][21:16] || data[17:6] != rec_occasion(0)) begin
      fail($sformatf("PROFILE_STATUS 0x%08h at COMPLETE, expected peer %0d occasion %0d valid and not busy",
                     data, records[0][21:16], rec_occasion(0)));
    end
    if (sb_pending != 0) fail($sformatf("COMPLETE with %0d reports still to come", sb_pending));
    if (irq_rises != seen + 1 || irq_rise_cycle <= rpt_last_cycle) begin
      fail($sformatf("%0d COMPLETE, seen at cycle %0d, last report at %0d", irq_rises - seen, irq_rise_cycle, rpt_last_cycle));
    end
    note($sformatf("PROFILE and COMPLETE after %0d reads of IRQ_STATUS, COMPLETE %0d cycles after the last report",
                   polls, irq_rise_cycle - rpt_last_cycle));
    take_complete("occasion 940");
    check_profile(0, first_profile_status[31:28] + 4'd1);
    check_tracks(0, 1'b1);
    complete_finish();

    // The register reads above are too slow to see the order of PROFILE and COMPLETE, so 940 is
    // played again with one cause enabled at a time and the rises of irq are compared. Both phases
    // of symbol 0 against cfg_clk are played, because a cause one core cycle early can reach
    // IRQ_STATUS at the same cfg_clk edge.
    for (int phase = 0; phase < 2; phase++) begin
      replay_profile_occasion(PROFILE_ONLY, phase, profile_rise);
      replay_profile_occasion(COMPLETE_ONLY, phase, complete_rise);
      note($sformatf("phase %0d: irq rose %0d cycles after symbol 0 for PROFILE, %0d for COMPLETE",
                     phase, profile_rise, complete_rise));
      if (profile_rise < 0 || complete_rise < 0) begin
        fail($sformatf("phase %0d: no rise of irq to compare", phase));
      end else if (complete_rise < profile_rise) begin
        fail($sformatf("phase %0d: COMPLETE %0d cycles before PROFILE", phase, profile_rise - complete_rise));
      end
    end
    check_profile(0, 4'd1);
  endtask

  // Play 940 again after a core reset with only the given cause enabled, take its symbol 0
  // in a core cycle of the given phase against cfg_clk, and return the cycles from that beat to the
  // rise of irq, or -1.
  task automatic replay_profile_occasion(input logic [31:0] enable, input int phase, output longint rise);
    logic [31:0] data;
    logic [1:0] resp;
    longint start;
    int seen;
    string what;
    what = $sformatf("replay of %0d with IRQ_ENABLE 0x%02h, phase %0d", rec_occasion(0), enable, phase);
    rise = -1;

    // Start from a core reset, released on a cfg_clk edge. The return taps keep their arbitration
    // state from one occasion to the next, which moves the profile beats by a few cycles.
    write_reg(CTRL_ADDR, 32'h0);
    core_reset_assert();
    @(posedge bench_cfg_clk);
    @(negedge bench_clk);
    core_reset_release();
    wait_clear();
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    program_peers();
    write_reg(IRQ_STATUS_ADDR, 32'hFF);
    write_reg(IRQ_ENABLE_ADDR, enable);
    write_reg(CTRL_ADDR, 32'h1);
    arm(rec_occasion(0));
    wait_loaded(rec_lanes(0), what);
    expect_occasion(0, rec_lanes(0), 1'b1);
    expect_irq(1'b0);

    // place symbol 0 at a fixed distance from the arming write, one cycle later for phase 1
    start = arm_accept_cycle + REPLAY_LEAD;
    if (int'((start - cfg_edge_parity) % 2) != phase) start++;
    if (cycle + GAP > start) fail($sformatf("%s: lanes loaded at cycle %0d, too late for symbol 0 at %0d", what, cycle, start));
    stream_start_cycle = start;
    seen = irq_rises;
    fork
      send_occasion(rec_stimulus(0), rec_occasion(0), GAP);
    join_none
    while (irq_rises == seen && cycle - start < REPORT_BOUND + 2000) @(posedge bench_clk);
    if (stream_first_cycle != start) fail($sformatf("%s: symbol 0 taken in cycle %0d, wanted %0d", what, stream_first_cycle, start));
    if (irq_rises == seen) begin
      fail($sformatf("%s: irq never rose", what));
    end else begin
      rise = irq_rise_cycle - stream_first_cycle;
    end

    // the selected profile is in the buffer when COMPLETE is seen
    if (enable == COMPLETE_ONLY && rise >= 0) begin
      axi_read(PROFILE_STATUS_ADDR, 1'b1, data, resp);
      if (resp !== OKAY || !data[24] || data[25] || data[5:0] != records[0][21:16] || data[17:6] != rec_occasion(0)) begin
        fail($sformatf("%s: PROFILE_STATUS 0x%08h at COMPLETE, expected peer %0d occasion %0d valid and not busy",
                       what, data, records[0][21:16], rec_occasion(0)));
      end
      expect_reg(IRQ_STATUS_ADDR, 32'hC0, 32'hC0, $sformatf("%s: IRQ_STATUS at COMPLETE", what));
    end

    // one rise of irq, and the occasion ends as before
    wait (stream_completed == stream_requested);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    repeat (200) @(negedge bench_clk);
    if (irq_rises != seen + 1) fail($sformatf("%s: irq rose %0d times", what, irq_rises - seen));
    note($sformatf("%s: symbol 0 at cycle %0d, last beat %0d and last report %0d cycles after it, irq at cycle %0d", what,
                   stream_first_cycle, occ_last_beat[int'(rec_occasion(0))] - stream_first_cycle,
                   rpt_last_cycle - stream_first_cycle, irq_rise_cycle));
    if (enable == COMPLETE_ONLY) begin
      expect_reg(COMPLETE_OCCASION_ADDR, COMPLETE_VALID | 32'(rec_occasion(0)), '1, $sformatf("%s: COMPLETE_OCCASION", what));
    end
    check_tracks(0, 1'b1);
  endtask

  // test: a second occasion starts before the first drained, and one COMPLETE covers both
  task automatic test_complete_overlap();
    logic [31:0] status;
    int seen;
    complete_program();
    arm(rec_occasion(0));
    seen = irq_rises;
    run_record(0, 1'b1);
    run_record(1, 1'b1);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    note($sformatf("last report of %0d at cycle %0d while %0d runs", rec_occasion(0), rpt_last_cycle, rec_occasion(1)));
    read_reg(STATUS_ADDR, status);
    if (status[23:16] != rec_lanes(1)) fail($sformatf("STATUS 0x%08h, expected lanes 0x%02h busy", status, rec_lanes(1)));
    expect_no_complete(400, "first occasion's reports out while the second runs");
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while the second occasion runs");
    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
    complete_after_reports(seen, "overlapping occasions 950 and 951");
    expect_no_complete(2000, "after the drain of both");
    check_tracks(1, 1'b0);
    complete_finish();
  endtask

  // test: a re-arm after a start, an occasion with only a dropped peer, and one with no due peer
  task automatic test_complete_rearm();
    logic [1:0] resp;
    logic [11:0] number;
    int seen;
    complete_program();
    arm(rec_occasion(0));
    seen = irq_rises;
    run_record(0, 1'b1);

    // re-arm by NEXT_OCCASION and by the enable while 960 runs
    note("re-arming while 960 runs");
    arm(rec_occasion(0) + 12'd4);
    write_reg(CTRL_ADDR, 32'h0);
    write_reg(CTRL_ADDR, 32'h1);
    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
    complete_after_reports(seen, "occasion 960 after re-arms");

    // The symbol 0 of 961 comes early in the scan, so peer 63 is reported dropped after the start.
    number = rec_occasion(1);
    expect_occasion(1, 8'h00, 1'b0);
    seen = irq_rises;
    @(posedge bench_cfg_clk);
    @(negedge bench_clk);
    fork
      begin
        repeat (40) @(negedge bench_clk);
        send_occasion(rec_stimulus(1), number, GAP);
      end
    join_none
    axi_write(NEXT_OCCASION_ADDR, {20'b0, number}, 4'hF, 1'b1, resp);
    if (resp !== OKAY) fail($sformatf("NEXT_OCCASION write for %0d: response %0d", number, resp));
    wait (stream_symbol == 1);
    wait_reports(int'(number), 4000);
    note($sformatf("symbol 0 of %0d at cycle %0d, dropped report at %0d", number, stream_first_cycle, rpt_last_cycle));
    if (irq_rises != seen && irq_rise_cycle <= rpt_last_cycle) begin
      fail($sformatf("COMPLETE at cycle %0d, before the dropped report at %0d", irq_rise_cycle, rpt_last_cycle));
    end
    complete_after_reports(seen, "occasion 961 with its peer dropped");
    wait (stream_completed == stream_requested);

    // no peer is due at 962
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(2)}, 32'h0001_0FFF, "NEXT_OCCASION after 961");
    repeat (600) @(negedge bench_clk);
    expect_occasion(2, 8'h00, 1'b0);
    seen = irq_rises;
    send_occasion(rec_stimulus(2), rec_occasion(2), GAP);
    await_complete(seen, 100, "occasion 962 with no due peer");
    if (irq_rise_cycle <= stream_first_cycle) fail("COMPLETE of 962 before its symbol 0");
    note($sformatf("occasion 962: COMPLETE %0d cycles after symbol 0", irq_rise_cycle - stream_first_cycle));
    take_complete("occasion 962 with no due peer");
    expect_counts(reports_seen - complete_reports_base, 1, 0, 0);
    complete_finish();
  endtask

  // test: a configuration reset over a drain, then a core reset in mid-occasion
  task automatic test_complete_resets();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [1:0] write_resp;
    longint target;
    int seen;
    complete_program();
    arm(rec_occasion(0));
    rpt_ready_mode = 1;
    run_record(0, 1'b0);
    wait_held_idle(8'h01, "occasion 970");
    seen = irq_rises;

    // the report goes while IRQ_STATUS is in reset
    note("configuration reset over the drain of 970");
    cfg_reset_assert();
    @(negedge bench_clk);
    release_one_report(cycle + 4);
    rpt_ready_mode = 0;
    fork
      axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
      axi_write(IRQ_ENABLE_ADDR, COMPLETE_ONLY, 4'hF, 1'b1, write_resp);
      begin
        repeat (12) @(posedge bench_cfg_clk);
        cfg_reset_release();
      end
    join
    expected = next_complete(1'b0, "occasion 970 in a configuration reset");
    if (resp !== OKAY || data !== expected) begin
      fail($sformatf("COMPLETE_OCCASION read in the first cycle after the configuration reset: 0x%08h response %0d, model 0x%08h",
                     data, resp, expected));
    end
    if (write_resp !== OKAY) fail($sformatf("IRQ_ENABLE write in the first cycle after the configuration reset: response %0d", write_resp));
    expect_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY, '1, "IRQ_ENABLE written in the first cycle after the configuration reset");
    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE lost to the configuration reset");
    expect_irq(1'b0);
    if (irq_rises != seen) fail("irq rose for a COMPLETE lost to the configuration reset");
    check_tracks(0, 1'b1);

    // core reset while 971 streams; the cut occasion never drains
    write_reg(CTRL_ADDR, 32'h1);
    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(0) + 12'd1}, 32'h0001_0FFF,
               "NEXT_OCCASION after the configuration reset");
    wait_loaded(8'h01, "occasion 971");
    fork
      send_occasion(0, rec_occasion(0) + 12'd1, GAP);
      begin
        wait (stream_symbol == 2 && stream_beat == 60);
        note("core reset while 971 streams");
        stream_abort = 1'b1;
        core_reset_assert();
        axi_read(COMPLETE_OCCASION_ADDR, 1'b0, data, resp);
        if (resp !== SLVERR || data !== '0) fail($sformatf("COMPLETE_OCCASION read in a core reset: 0x%08h response %0d", data, resp));
        core_reset_release();
        target = cycle + clear_latency;
        axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
        if (resp !== SLVERR || data !== '0) fail($sformatf("COMPLETE_OCCASION read in the clear: 0x%08h response %0d", data, resp));

        // a read of 0x040 and an IRQ_ENABLE write for the first configuration edge after the clear
        forever begin
          @(negedge bench_clk);
          if (bench_cfg_clk && cycle + 1 >= target) break;
        end
        if (core_active) fail($sformatf("clear ended before cycle %0d", target));
        fork
          axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
          axi_write(IRQ_ENABLE_ADDR, COMPLETE_ONLY, 4'hF, 1'b1, write_resp);
        join
        if (clear_end_cycle != target) fail($sformatf("clear ended at cycle %0d, expected %0d", clear_end_cycle, target));
        if (resp !== OKAY || data !== '0) begin
          fail($sformatf("COMPLETE_OCCASION read in the first cycle after the clear: 0x%08h response %0d", data, resp));
        end
        if (write_resp !== OKAY) fail($sformatf("IRQ_ENABLE write in the first cycle after the clear: response %0d", write_resp));
      end
    join
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    expect_no_complete(2000, "after the core reset");
    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after the core reset");
    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE after the core reset");

    // a new occasion drains again
    program_peers();
    arm(rec_occasion(1));
    seen = irq_rises;
    run_record(1, 1'b1);
    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
    complete_after_reports(seen, "occasion 972 after the core reset");
    check_tracks(1, 1'b1);
    complete_finish();
  endtask

  // port tests: peer words, report log and handshake times
  longint address_accept_cycle = 0;
  longint data_accept_cycle = 0;

  always @(posedge bench_cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready === 1'b1) address_accept_cycle <= cycle;
    if (s_axil_wvalid && s_axil_wready === 1'b1) data_accept_cycle <= cycle;
  end

  function automatic longint write_accept_cycle();
    return address_accept_cycle > data_accept_cycle ? address_accept_cycle : data_accept_cycle;
  endfunction

  // enabled, comb and sequence from the peer number, T of 4 times the mean power
  function automatic logic [56:0] peer_config(input int peer, input int exponent, input int offset);
    return {17'd0, 1'b0, 8'd64, 12'(7 * peer + 1), 2'(peer), 12'(offset), 4'(exponent), 1'b1};
  endfunction

  function automatic logic [56:0] peer_disabled(input int peer);
    logic [56:0] word;
    word = peer_config(peer, 0, 0);
    word[0] = 1'b0;
    return word;
  endfunction

  // Store a ctx_track word with a double error in its low half.
  task automatic write_broken_track(input int peer);
    write_reg(ECC_INJECT_LO_ADDR, 32'h3);
    write_context_ok(CTX_TRACK_BASE, peer, {5'd0, 12'd0, 16'h1111 * 16'(peer), 24'd0});
  endtask

  // Report the first two failures of a port test as errors and the rest as notes, so that every test
  // of a shared run gets its say within the run's error limit.
  int port_failures = 0;

  function automatic void port_fail(input string message);
    port_failures++;
    if (port_failures <= 2) fail(message);
    else note({"failed as well: ", message});
  endfunction

  task automatic finish_log();
    if (port_failures > 2) fail($sformatf("%0d checks of %s failed in all", port_failures, test_name));
    rpt_logging = 1'b0;
  endtask

  task automatic start_log();
    port_failures = 0;
    rpt_logging = 1'b1;
    rpt_ready_mode = 0;
    rpt_log.delete();
  endtask

  function automatic int logged(input int peer, input logic [11:0] number);
    int count;
    count = 0;
    foreach (rpt_log[i]) if (rpt_log[i][5:0] == 6'(peer) && rpt_log[i][17:6] == number) count++;
    return count;
  endfunction

  function automatic int logged_occasion(input logic [11:0] number);
    int count;
    count = 0;
    foreach (rpt_log[i]) if (rpt_log[i][17:6] == number) count++;
    return count;
  endfunction

  task automatic wait_logged(input int count, input int limit);
    longint start;
    start = cycle;
    while (rpt_log.size() < count && cycle - start < limit) @(posedge bench_clk);
  endtask

  // Expect each of the peers to be reported once for the number, with a status in the mask.
  task automatic expect_logged(input logic [63:0] peers, input logic [11:0] number, input logic [3:0] statuses,
                               input string what);
    int count;
    int wrong;
    wrong = 0;
    for (int peer = 0; peer < PEERS; peer++) begin
      count = logged(peer, number);
      if (count != int'(peers[peer]) && wrong < 4) begin
        port_fail($sformatf("%s: peer %0d reported %0d times for occasion %0d, expected %0d", what, peer, count,
                       number, peers[peer]));
        wrong++;
      end
    end
    expect_statuses(peers, number, statuses, what);
  endtask

  task automatic expect_statuses(input logic [63:0] peers, input logic [11:0] number, input logic [3:0] statuses,
                                 input string what);
    foreach (rpt_log[i]) begin
      if (rpt_log[i][17:6] == number && peers[rpt_log[i][5:0]] && !statuses[rpt_log[i][63:62]]) begin
        port_fail($sformatf("%s: report %s has an unexpected status", what, report_text(rpt_log[i])));
      end
    end
  endtask

  // Present a write in the half cycle before core edge at_edge, which must be a cfg_clk edge.
  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input longint at_edge,
                          output logic [1:0] resp);
    while (cycle < at_edge) @(negedge bench_clk);
    axi_write(address, data, 4'hF, 1'b1, resp);
  endtask

  // test: the kept high half of a window read against writes, register reads and other words
  task automatic test_window_kept_half();
    logic [15:0] base [2];
    logic [56:0] kept;
    logic [56:0] stored;
    logic [56:0] fresh;
    logic [31:0] data;
    logic [1:0] resp;
    int near;
    int far;
    string names [2];
    start_log();
    base[0] = CTX_CFG_BASE;
    base[1] = CTX_TRACK_BASE;
    names[0] = "ctx_cfg";
    names[1] = "ctx_track";

    // read q at offset 0, write p, read p at offset 4: the word is read afresh
    note("offset-4 reads after an offset-0 read of another word and a write");
    for (int trial = 0; trial < 8; trial++) begin
      automatic int q_file = trial % 2;
      automatic int p_file = (trial / 2) % 2;
      automatic bit whole = trial < 4;
      near = 8 + trial;
      far = 40 + trial;
      kept = {25'($urandom), $urandom} & ~57'h1;
      stored = {25'($urandom), $urandom} & ~57'h1;
      fresh = {25'($urandom), $urandom} & ~57'h1;
      write_context_ok(base[q_file], near, kept);
      write_context_ok(base[p_file], far, stored);
      axi_read(base[q_file] + 16'(8 * near), 1'b0, data, resp);
      if (resp !== OKAY || data !== kept[31:0]) begin
        port_fail($sformatf("%s of peer %0d at offset 0: 0x%08h response %0d", names[q_file], near, data, resp));
      end
      if (whole) begin
        write_context_ok(base[p_file], far, fresh);
        stored = fresh;
      end else begin
        axi_write(base[p_file] + 16'(8 * far), fresh[31:0], 4'hF, 1'b0, resp);
        if (resp !== OKAY) port_fail($sformatf("offset-0 write of %s peer %0d: response %0d", names[p_file], far, resp));
      end
      axi_read(base[p_file] + 16'(8 * far + 4), 1'b0, data, resp);
      if (resp !== OKAY || data[24:0] !== stored[56:32]) begin
        port_fail($sformatf("%s peer %0d at offset 4 after reading %s peer %0d at offset 0 and writing %s: 0x%07h response %0d, expected 0x%07h",
                       names[p_file], far, names[q_file], near, whole ? "both halves" : "offset 0 alone",
                       data[24:0], resp, stored[56:32]));
      end
      note($sformatf("%s %0d read, %s %0d written (%s): offset 4 reads 0x%07h, stored 0x%07h, kept 0x%07h",
                     names[q_file], near, names[p_file], far, whole ? "whole" : "low half", data[24:0],
                     stored[56:32], kept[56:32]));

      // finish the staged low half
      if (!whole) begin
        axi_write(base[p_file] + 16'(8 * far + 4), {7'd0, stored[56:32]}, 4'hF, 1'b0, resp);
      end
    end

    // read p at offset 0, write p again, read a register, read p at offset 4: the kept half
    note("offset-4 reads of a word written again after its offset-0 read");
    for (int trial = 0; trial < 4; trial++) begin
      automatic int file = trial % 2;
      automatic logic [15:0] register = trial < 2 ? STATUS_ADDR : ID_ADDR;
      far = 50 + trial;
      kept = {25'($urandom), $urandom} & ~57'h1;
      fresh = {25'($urandom), $urandom} & ~57'h1;
      write_context_ok(base[file], far, kept);
      axi_read(base[file] + 16'(8 * far), 1'b0, data, resp);
      write_context_ok(base[file], far, fresh);
      axi_read(register, 1'b0, data, resp);
      axi_read(base[file] + 16'(8 * far + 4), 1'b0, data, resp);
      if (resp !== OKAY || data[24:0] !== kept[56:32]) begin
        port_fail($sformatf("%s peer %0d at offset 4 after its offset-0 read, a new write and a read of 0x%03h: 0x%07h response %0d, expected the kept 0x%07h (new 0x%07h)",
                       names[file], far, register, data[24:0], resp, kept[56:32], fresh[56:32]));
      end
    end
    if (rpt_log.size() != 0) port_fail("reports from a block that was never armed");
    finish_log();
  endtask

  // test: FORMAT_COUNT for symbols of a wrong length and a wrong index at once
  task automatic test_format_one_beat();
    int count_first;
    int count_then;
    int first [4];
    int wrong [4];
    int beats [4];
    start_log();
    first = '{2, 4, 5, 1};
    wrong = '{5, 1, 3, 6};
    beats = '{1, 1, 1, 100};
    for (int trial = 0; trial < 4; trial++) begin
      send_symbols(0, 12'd500, GAP, first[trial], 1, -1, BEATS);
      read_counter(FORMAT_COUNT_ADDR, count_first);
      send_symbols(0, 12'd500, GAP, wrong[trial], 1, wrong[trial], beats[trial]);
      read_counter(FORMAT_COUNT_ADDR, count_then);
      note($sformatf("symbol %0d of %0d beats after symbol %0d: FORMAT_COUNT %0d to %0d", wrong[trial],
                     beats[trial], first[trial], count_first, count_then));
      if (count_then != count_first + 2) begin
        port_fail($sformatf("a %0d-beat symbol with index %0d after index %0d added %0d to FORMAT_COUNT, expected 2",
                       beats[trial], wrong[trial], first[trial], count_then - count_first));
      end
    end

    // a one-beat symbol with the right index adds one
    send_symbols(0, 12'd500, GAP, 2, 1, -1, BEATS);
    read_counter(FORMAT_COUNT_ADDR, count_first);
    send_symbols(0, 12'd500, GAP, 3, 1, 3, 1);
    read_counter(FORMAT_COUNT_ADDR, count_then);
    if (count_then != count_first + 1) begin
      port_fail($sformatf("a one-beat symbol with index 3 after index 2 added %0d to FORMAT_COUNT, expected 1",
                     count_then - count_first));
    end
    finish_log();
  endtask

  // test: a ctx_cfg word stored after the scan decides whether its free peer is due at the next start
  task automatic test_late_context();
    logic [11:0] number;
    logic [56:0] word;
    int peers [3];
    int expected;
    start_log();
    peers = '{5, 33, 62};
    write_reg(CTRL_ADDR, 32'h1);
    number = 12'd600;
    expected = 0;
    for (int trial = 0; trial < 6; trial++) begin
      automatic int peer = peers[trial % 3];
      automatic bit made_due = trial < 3;
      write_broken_track(peer);
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 1, made_due ? int'(number + 1) % 2 : int'(number) % 2));
      arm(number);
      repeat (600) @(negedge bench_clk);
      word = made_due ? peer_config(peer, 1, int'(number) % 2) : peer_disabled(peer);
      write_context_ok(CTX_CFG_BASE, peer, word);
      repeat (600) @(negedge bench_clk);
      send_symbols(0, number, GAP, 0, 1, -1, BEATS);
      repeat (1000) @(negedge bench_clk);
      note($sformatf("peer %0d made %s at %0d after the scan: %0d reports", peer, made_due ? "due" : "not due",
                     number, logged(peer, number)));
      expect_logged(made_due ? 64'h1 << peer : 64'h0, number, 4'b1000,
                    $sformatf("peer %0d made %s after the scan", peer, made_due ? "due" : "not due"));
      if (made_due) expected++;
      write_context_ok(CTX_CFG_BASE, peer, peer_disabled(peer));
      number = number + 12'd2;
    end
    if (rpt_log.size() != expected) port_fail($sformatf("%0d reports, expected %0d", rpt_log.size(), expected));
    expect_reg(REPORT_COUNT_ADDR, expected, '1, "REPORT_COUNT");
    finish_log();
  endtask

  // Check that every report of one occasion left before every report of a later one.
  task automatic expect_occasion_order(input logic [11:0] first, input logic [11:0] second, input string what);
    int last_first;
    int first_second;
    last_first = -1;
    first_second = rpt_log.size();
    foreach (rpt_log[i]) begin
      if (rpt_log[i][17:6] == first) last_first = i;
      if (rpt_log[i][17:6] == second && i < first_second) first_second = i;
    end
    if (last_first > first_second) begin
      port_fail($sformatf("%s: a report of %0d left %0dth, after the first report of %0d (%0dth)", what, first,
                     last_first + 1, second, first_second + 1));
    end
  endtask

  // test: a second start while the reports of the first are still being made or wait at the port
  task automatic test_restart_reports();
    logic [11:0] number;
    logic [1:0] resp;
    int leads [3];
    int count_before;
    int count_after;
    longint at_edge;
    start_log();

    // every peer due at every occasion, with a double error in ctx_track
    for (int peer = 0; peer < PEERS; peer++) begin
      write_broken_track(peer);
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 0, 0));
    end
    write_reg(CTRL_ADDR, 32'h1);

    // symbol 0 of N during the scan, then symbol 0 of N + 1
    leads = '{24, 36, 48};
    number = 12'd700;
    for (int trial = 0; trial < 3; trial++) begin
      read_counter(REPORT_COUNT_ADDR, count_before);
      rpt_log.delete();
      @(posedge bench_cfg_clk);
      at_edge = cycle + 4;
      fork
        begin
          stream_start_cycle = at_edge + leads[trial];
          send_symbols(0, number, GAP, 0, 1, -1, BEATS);
          send_symbols(0, number + 12'd1, GAP, 0, 1, -1, BEATS);
        end
        write_at(NEXT_OCCASION_ADDR, {20'd0, number}, at_edge, resp);
      join
      wait_logged(2 * PEERS, 4000);
      note($sformatf("symbol 0 of %0d %0d cycles after its NEXT_OCCASION write: %0d reports for it, %0d for %0d",
                     number, leads[trial], logged_occasion(number),
                     logged_occasion(number + 12'd1), number + 12'd1));
      expect_logged('1, number, 4'b1000, $sformatf("occasion %0d restarted during its reports", number));
      expect_logged('1, number + 12'd1, 4'b1000, $sformatf("occasion %0d started during the reports of %0d",
                                                           number + 12'd1, number));
      expect_occasion_order(number, number + 12'd1, "restart during the reports");
      read_counter(REPORT_COUNT_ADDR, count_after);
      if (count_after - count_before != 2 * PEERS) begin
        port_fail($sformatf("REPORT_COUNT grew by %0d, expected %0d", count_after - count_before, 2 * PEERS));
      end
      number = number + 12'd8;
    end

    // thirty due peers, two occasions behind a stalled report stream
    note("two occasions of thirty due peers behind a stalled report stream");
    for (int peer = 30; peer < PEERS; peer++) write_context_ok(CTX_CFG_BASE, peer, peer_disabled(peer));
    rpt_log.delete();
    read_counter(REPORT_COUNT_ADDR, count_before);
    rpt_ready_mode = 1;
    arm(number);
    repeat (600) @(negedge bench_clk);
    send_occasion(0, number, GAP);
    send_occasion(0, number + 12'd1, GAP);
    repeat (5000) @(negedge bench_clk);
    rpt_ready_mode = 0;
    wait_logged(60, 4000);
    note($sformatf("stream released: %0d reports for %0d, %0d for %0d", logged_occasion(number), number,
                   logged_occasion(number + 12'd1), number + 12'd1));
    expect_logged(64'h3FFF_FFFF, number, 4'b1000, $sformatf("occasion %0d behind a stalled stream", number));
    expect_logged(64'h3FFF_FFFF, number + 12'd1, 4'b1000,
                  $sformatf("occasion %0d behind a stalled stream", number + 12'd1));
    expect_occasion_order(number, number + 12'd1, "two occasions behind a stalled stream");
    read_counter(REPORT_COUNT_ADDR, count_after);
    if (count_after - count_before != 60) port_fail($sformatf("REPORT_COUNT grew by %0d, expected 60", count_after - count_before));
    finish_log();
  endtask

  // test: context-error reports of an occasion leave before its engine reports after a long stall
  task automatic test_report_order();
    logic [11:0] number;
    int first_engine;
    int last_error;
    start_log();
    for (int peer = 0; peer < 30; peer++) begin
      if (peer >= LANES) write_broken_track(peer);
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 0, 0));
    end
    write_reg(CTRL_ADDR, 32'h1);
    number = 12'd900;
    arm(number);
    wait_loaded(8'hFF, "eight clean peers");
    rpt_ready_mode = 1;
    send_occasion(0, number, GAP);
    repeat (14000) @(negedge bench_clk);
    rpt_ready_mode = 0;
    wait_logged(30, 4000);
    expect_logged(64'h3FFF_FFFF, number, 4'b1011, "thirty due peers");
    expect_statuses(64'hFF, number, 4'b0011, "clean peers");
    expect_statuses(64'h3FFF_FF00, number, 4'b1000, "peers with a double error");
    first_engine = rpt_log.size();
    last_error = -1;
    foreach (rpt_log[i]) begin
      if (rpt_log[i][63:62] < 2'd2 && i < first_engine) first_engine = i;
      if (rpt_log[i][63:62] == 2'd3) last_error = i;
    end
    note($sformatf("after the stall: first engine report %0dth, last context-error report %0dth of %0d",
                   first_engine + 1, last_error + 1, rpt_log.size()));
    if (last_error > first_engine) begin
      port_fail($sformatf("engine report %s left %0dth, before the context-error report %s (%0dth)",
                     report_text(rpt_log[first_engine]), first_engine + 1, report_text(rpt_log[last_error]),
                     last_error + 1));
    end
    finish_log();
  endtask

  // handshakes while a reset pin is low
  bit    pin_checks = 1'b0;
  int    pin_handshakes = 0;
  string pin_handshake_text = "";
  int    pin_core_outputs = 0;

  always @(posedge bench_cfg_clk) begin
    if (pin_checks && cfg_rst_n === 1'b0) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) pin_handshake_text = {pin_handshake_text, " AW"};
      if (s_axil_wvalid && s_axil_wready === 1'b1) pin_handshake_text = {pin_handshake_text, " W"};
      if (s_axil_arvalid && s_axil_arready === 1'b1) pin_handshake_text = {pin_handshake_text, " AR"};
      if (s_axil_bready && s_axil_bvalid === 1'b1) pin_handshake_text = {pin_handshake_text, " B"};
      if (s_axil_rready && s_axil_rvalid === 1'b1) pin_handshake_text = {pin_handshake_text, " R"};
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)
          || (s_axil_arvalid && s_axil_arready === 1'b1) || (s_axil_bready && s_axil_bvalid === 1'b1)
          || (s_axil_rready && s_axil_rvalid === 1'b1)) begin
        pin_handshakes++;
      end
    end
  end

  always @(posedge bench_clk) begin
    if (pin_checks && rst_n === 1'b0 && (s_re_tready !== 1'b0 || m_rpt_tvalid !== 1'b0)) pin_core_outputs++;
  end

  // One AXI4-Lite access driven at the pins, given up after 200 cfg_clk cycles in each phase.
  task automatic pin_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output bit answered, output logic [1:0] resp, output logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    answered = 1'b0;
    resp = 2'b11;
    data = '0;
    s_axil_awaddr = address;
    s_axil_araddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = write;
    s_axil_wvalid = write;
    s_axil_arvalid = !write;
    address_done = 1'b0;
    data_done = !write;
    waited = 0;
    while (!(address_done && data_done) && waited < 200) begin
      @(posedge bench_cfg_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready === 1'b1) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
      @(negedge bench_clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (data_done) s_axil_wvalid = 1'b0;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!(address_done && data_done)) return;
    s_axil_bready = write;
    s_axil_rready = !write;
    waited = 0;
    forever begin
      @(posedge bench_cfg_clk);
      if ((write && s_axil_bvalid === 1'b1) || (!write && s_axil_rvalid === 1'b1) || waited >= 200) break;
      waited++;
    end
    answered = waited < 200;
    resp = write ? s_axil_bresp : s_axil_rresp;
    data = s_axil_rdata;
    @(negedge bench_clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // test: handshakes and responses around the fall of each reset pin, at varied sub-cycle offsets
  task automatic test_reset_pins();
    logic [15:0] address [4];
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] number;
    bit answered;
    int taken;
    int lost;
    int held;
    real offset;
    real width;
    start_log();
    pin_checks = 1'b1;
    address = '{IRQ_ENABLE_ADDR, ID_ADDR, REPORT_COUNT_ADDR, NEXT_OCCASION_ADDR};

    // a long configuration reset with one access presented 0 to 6 core cycles after the fall
    note("accesses presented 0 to 6 cycles after cfg_rst_n falls");
    taken = 0;
    lost = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int delay = 0; delay <= 6; delay++) begin
          offset = period_ns * (0.1 + 0.1 * real'((3 * kind + delay) % 9));
          @(posedge bench_cfg_clk);
          if (phase == 1) @(posedge bench_clk);
          #(offset);
          cfg_rst_n = 1'b0;
          pin_handshakes = 0;
          pin_handshake_text = "";
          fork
            begin
              #(period_ns * real'(delay));
              pin_access(kind % 2 == 0, address[kind], 32'h55, answered, resp, data);
            end
            begin
              #(period_ns * 40.0);
              cfg_rst_n = 1'b1;
            end
          join
          if (pin_handshakes != 0) taken++;
          if (!answered) lost++;
          if (pin_handshakes != 0 || !answered) begin
            port_fail($sformatf("%s of 0x%03h presented %0d cycles after cfg_rst_n fell (%0.2f ns after a %s edge): handshakes while the pin was low:%s, %s",
                           kind % 2 == 0 ? "write" : "read", address[kind], delay, offset,
                           phase == 0 ? "cfg_clk" : "core-only", pin_handshake_text == "" ? " none" : pin_handshake_text,
                           answered ? "answered" : "never answered"));
          end else if (kind == 1 && (resp !== OKAY || data !== ID_VALUE)) begin
            port_fail($sformatf("ID read across a configuration reset: 0x%08h response %0d", data, resp));
          end
          repeat (4) @(posedge bench_cfg_clk);
        end
      end
    end
    note($sformatf("long resets: %0d of 56 accesses taken while cfg_rst_n was low, %0d never answered", taken, lost));

    // pulses of under one to three core cycles, a write in the first cfg_clk cycle after the rise
    note("short cfg_rst_n pulses, each followed by a write");
    taken = 0;
    lost = 0;
    held = 0;
    for (int pulse = 0; pulse < 24; pulse++) begin
      width = period_ns * (0.25 + 0.125 * real'(pulse % 8) + real'(pulse / 8) * 0.9);
      offset = period_ns * (0.15 + 0.2 * real'(pulse % 4));
      write_reg(CTRL_ADDR, 32'h1);
      @(posedge bench_cfg_clk);
      if (pulse % 2 == 1) @(posedge bench_clk);
      #(offset);
      pin_handshakes = 0;
      pin_handshake_text = "";
      cfg_rst_n = 1'b0;
      #(width);
      cfg_rst_n = 1'b1;
      @(negedge bench_clk);
      pin_access(1'b1, IRQ_ENABLE_ADDR, 32'(pulse), answered, resp, data);
      read_reg(CTRL_ADDR, data);
      if (pin_handshakes != 0) taken++;
      if (!answered) lost++;
      if (data[0]) held++;
      if (pin_handshakes != 0 || !answered || resp !== OKAY || data[0]) begin
        port_fail($sformatf("cfg_rst_n pulse of %0.2f ns, %0.2f ns after a %s edge: handshakes while low:%s, write %s (response %0d), CTRL.enable %0d after it",
                       width, offset, pulse % 2 == 0 ? "cfg_clk" : "core-only", pin_handshake_text == "" ? " none" : pin_handshake_text,
                       answered ? "answered" : "never answered", resp, data[0]));
      end else begin
        expect_reg(IRQ_ENABLE_ADDR, 32'(pulse), '1, "IRQ_ENABLE written after a short pulse");
      end
    end
    note($sformatf("short pulses: %0d of 24 writes taken while low, %0d never answered, %0d pulses left CTRL set",
                   taken, lost, held));

    // core resets with a symbol streaming and a report waiting at the port
    note("rst_n falling with RE beats flowing and a report waiting");
    held = 0;
    number = 12'd800;
    for (int trial = 0; trial < 8; trial++) begin
      write_broken_track(0);
      write_context_ok(CTX_CFG_BASE, 0, peer_config(0, 0, 0));
      write_reg(CTRL_ADDR, 32'h1);
      arm(number);
      repeat (600) @(negedge bench_clk);
      rpt_ready_mode = 1;
      fork
        send_occasion(0, number, GAP);
        begin
          wait (stream_symbol == 0 && stream_beat == 60);
          @(posedge bench_clk);
          if (m_rpt_tvalid !== 1'b1) port_fail("no report waiting before the core reset");
          offset = period_ns * (0.1 + 0.1 * real'(trial));
          #(offset);
          pin_core_outputs = 0;
          stream_abort = 1'b1;
          rst_n = 1'b0;
          core_active = 1'b0;
          repeat (8) @(negedge bench_clk);
          core_quiet = 1'b1;
          if (pin_core_outputs != 0) begin
            held++;
            port_fail($sformatf("rst_n fell %0.2f ns after a core edge: s_re_tready or m_rpt_tvalid high at %0d edges while it was low",
                           offset, pin_core_outputs));
          end
          repeat (16) @(negedge bench_clk);
          rpt_ready_mode = 0;
          core_reset_release();
          wait_clear();
        end
      join
      number = number + 12'd2;
    end
    note($sformatf("core resets: %0d of 8 left s_re_tready or m_rpt_tvalid high after the fall", held));
    pin_checks = 1'b0;
    finish_log();
  endtask

  // start race records, checked once every lane has had time to report
  int          race_peers [$];
  logic [11:0] race_numbers [$];
  bit          race_starts [$];
  bit          race_holds [$];
  string       race_labels [$];

  function automatic string race_name(input int kind);
    case (kind)
      0: return "CTRL write";
      1: return "NEXT_OCCASION write";
      2: return "cfg_rst_n fall before a cfg_clk edge";
      default: return "cfg_rst_n fall before a core-only edge";
    endcase
  endfunction

  // Re-arm at core edge number edge: a write handshake there, or cfg_rst_n falling just before it.
  task automatic race_rearm(input int kind, input longint at_edge, input logic [11:0] written,
                            output longint rearm_cycle);
    logic [1:0] resp;
    if (kind < 2) begin
      write_at(kind == 0 ? CTRL_ADDR : NEXT_OCCASION_ADDR, kind == 0 ? 32'h0 : {20'd0, written}, at_edge, resp);
      if (resp !== OKAY) port_fail($sformatf("%s at edge %0d: response %0d", race_name(kind), at_edge, resp));
      rearm_cycle = write_accept_cycle();
    end else begin
      while (cycle < at_edge) @(negedge bench_clk);
      cfg_rst_n = 1'b0;
      rearm_cycle = cycle;
      repeat (4) @(posedge bench_cfg_clk);
      @(negedge bench_clk);
      cfg_quiet = 1'b1;
      repeat (4) @(posedge bench_cfg_clk);
      cfg_reset_release();
    end
  endtask

  // One symbol 0 of number against one re-arm, offset core cycles from the re-arm to the first beat's
  // handshake. Without the hold, peer is loaded long before; with it, the thirty-nine peers due at
  // every occasion are armed about 30 cycles before the first beat.
  task automatic race_point(input bit hold, input int kind, input int offset, input logic [11:0] number,
                            input int peer, output bit started, output int measured);
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] written;
    logic [11:0] expected;
    int mismatches;
    int mismatches_after;
    int polls;
    longint rearm_edge;
    longint beat_edge;
    longint arm_edge;
    longint rearm_cycle;
    written = number + 12'd2048;
    if (!hold) begin
      write_reg(CTRL_ADDR, 32'h0);
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 12, int'(number)));
      write_reg(NEXT_OCCASION_ADDR, {20'd0, number});
      write_reg(CTRL_ADDR, 32'h1);
      polls = 0;
      do begin
        read_reg(STATUS_ADDR, data);
        polls++;
      end while (data[15:8] == 8'h00 && polls < 200);
      if (data[15:8] == 8'h00) port_fail($sformatf("peer %0d not loaded for %0d, STATUS 0x%08h", peer, number, data));
      repeat (100) @(negedge bench_clk);
    end else begin
      write_reg(CTRL_ADDR, 32'h1);
    end
    read_counter(MISMATCH_COUNT_ADDR, mismatches);

    // schedule the first beat, the arming write with the hold, and the re-arm
    @(posedge bench_cfg_clk);
    rearm_edge = cycle + 60 + (kind == 3 ? 1 : 0);
    beat_edge = rearm_edge + offset;
    arm_edge = beat_edge - 30;
    if (arm_edge % 2 != 0) arm_edge--;
    fork
      begin
        stream_start_cycle = beat_edge;
        send_occasion(0, number, GAP);
      end
      begin
        if (hold) write_at(NEXT_OCCASION_ADDR, {20'd0, number}, arm_edge, resp);
        race_rearm(kind, rearm_edge, written, rearm_cycle);
      end
    join
    measured = int'(stream_first_cycle - rearm_cycle);

    // the top's view: NEXT_OCCASION and MISMATCH_COUNT
    read_reg(NEXT_OCCASION_ADDR, data);
    read_counter(MISMATCH_COUNT_ADDR, mismatches_after);
    if (kind == 1) begin
      started = mismatches_after == mismatches;
      expected = started ? written : number + 12'd1;
      if (!started && mismatches_after != mismatches + 1) begin
        port_fail($sformatf("MISMATCH_COUNT went from %0d to %0d", mismatches, mismatches_after));
      end
    end else begin
      started = data[11:0] == number + 12'd1;
      expected = started ? number + 12'd1 : number;
      if (mismatches_after != mismatches) begin
        port_fail($sformatf("MISMATCH_COUNT went from %0d to %0d with the enable low", mismatches, mismatches_after));
      end
    end
    if (data[11:0] !== expected || !data[16]) begin
      port_fail($sformatf("%s %0d cycles before the first beat of %0d: NEXT_OCCASION 0x%08h, expected %0d armed",
                     race_name(kind), measured, number, data, expected));
    end

    // A re-arm after the first beat's handshake follows the symbol 0, which starts the occasion.
    if (measured < 0 && !started) begin
      port_fail($sformatf("%s %0d cycles after the first beat of %0d prevented its start", race_name(kind), -measured,
                     number));
    end
    race_peers.push_back(hold ? -1 : peer);
    race_numbers.push_back(number);
    race_starts.push_back(started);
    race_holds.push_back(hold);
    race_labels.push_back($sformatf("%s %0d cycles %s the first beat%s", race_name(kind), measured < 0 ? -measured : measured,
                                    measured < 0 ? "after" : "before", hold ? " in the lead hold" : ""));
    note($sformatf("%s%s: re-arm at edge %0d, first beat at %0d (offset %0d): %s", race_name(kind),
                   hold ? " in the lead hold" : "", rearm_cycle, stream_first_cycle, measured,
                   started ? "started" : "prevented"));
  endtask

  // test: symbol 0 swept against CTRL.enable falling, a NEXT_OCCASION write and a configuration reset
  task automatic test_start_race();
    logic [11:0] number;
    logic [31:0] status;
    int measured;
    int peer;
    int last_start;
    int first_stop;
    int expected;
    bit started;
    logic [63:0] due;
    start_log();
    write_reg(CTRL_ADDR, 32'h0);
    number = 12'd1000;
    peer = 40;

    // one peer loaded long before symbol 0
    for (int kind = 0; kind < 4; kind++) begin
      last_start = -99;
      first_stop = 99;
      for (int offset = -2; offset <= 9; offset++) begin
        race_point(1'b0, kind, offset, number, peer, started, measured);
        if (started && measured > last_start) last_start = measured;
        if (!started && measured < first_stop) first_stop = measured;
        number = number + 12'd2;
        peer = peer == PEERS - 1 ? 40 : peer + 1;
      end
      $display("FIGURE race_%0d_last_start %0d", kind, last_start);
      note($sformatf("%s: started up to %0d cycles before the first beat, prevented from %0d", race_name(kind),
                     last_start, first_stop));
      if (last_start >= first_stop) begin
        port_fail($sformatf("%s: a start at %0d cycles before the first beat and none at %0d", race_name(kind),
                       last_start, first_stop));
      end
      if (last_start == -99 || first_stop == 99) begin
        port_fail($sformatf("%s: the sweep does not straddle the boundary", race_name(kind)));
      end
    end

    // thirty-nine peers due at every occasion, four of them clean
    note("re-arms during the lead hold of symbol 0");
    write_reg(CTRL_ADDR, 32'h0);
    for (int p = 0; p < 39; p++) begin
      if (!(p inside {2, 5, 9, 12})) write_broken_track(p);
      write_context_ok(CTX_CFG_BASE, p, peer_config(p, 0, 0));
    end
    due = 64'h7F_FFFF_FFFF;
    number = 12'd1400;

    // A re-arm in the hold releases its lanes once the symbol 0 has started, which can add its 3
    // cycles to the 16 of the hold.
    stall_limit = STALL_BOUND + 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step <= 11; step++) begin
        automatic int offset = step == 0 ? -24 : step - 10;
        race_point(1'b1, kind, offset, number, 0, started, measured);
        if (started) begin
          wait_logged(rpt_log.size() + 39 - logged_occasion(number), REPORT_BOUND + 2000);
          expect_logged(due, number, 4'b1111, race_labels[race_labels.size() - 1]);
          expect_statuses(due & ~64'h1224, number, 4'b1000, race_labels[race_labels.size() - 1]);
        end
        number = number + 12'd4;
      end
    end
    stall_limit = STALL_BOUND;
    write_reg(CTRL_ADDR, 32'h0);
    for (int p = 0; p < 39; p++) write_context_ok(CTX_CFG_BASE, p, peer_disabled(p));

    // a last occasion must run, then every lane has reported and is idle
    note("a last occasion after the sweep");
    write_context_ok(CTX_CFG_BASE, 39, peer_config(39, 12, int'(number)));
    write_reg(CTRL_ADDR, 32'h1);
    arm(number);
    repeat (600) @(negedge bench_clk);
    send_occasion(0, number, GAP);
    repeat (REPORT_BOUND + 2000) @(negedge bench_clk);
    expect_logged(64'h1 << 39, number, 4'b0011, "the occasion after the sweep");
    expected = 1;
    foreach (race_numbers[i]) begin
      if (race_starts[i]) expected += race_holds[i] ? 39 : 1;
      if (race_holds[i]) begin
        if (!race_starts[i] && logged_occasion(race_numbers[i]) != 0) begin
          port_fail($sformatf("%s: the top did not start occasion %0d, and %0d reports carry it", race_labels[i],
                         race_numbers[i], logged_occasion(race_numbers[i])));
        end
      end else if (logged(race_peers[i], race_numbers[i]) != int'(race_starts[i])) begin
        port_fail($sformatf("%s: the top %s occasion %0d, and peer %0d was reported %0d times", race_labels[i],
                       race_starts[i] ? "started" : "did not start", race_numbers[i], race_peers[i],
                       logged(race_peers[i], race_numbers[i])));
      end
    end
    if (rpt_log.size() != expected) port_fail($sformatf("%0d reports in the sweep, expected %0d", rpt_log.size(), expected));
    write_reg(CTRL_ADDR, 32'h0);
    read_reg(STATUS_ADDR, status);
    if (status[23:8] != 16'h0000) port_fail($sformatf("STATUS 0x%08h after the sweep, expected no loaded or busy lane", status));
    note($sformatf("%0d reports in the sweep", rpt_log.size()));
    finish_log();
  endtask

  // s_re_tready stalls and write responses
  int     ready_low_run = 0;
  int     ready_low_longest = 0;
  longint ready_low_cycle = 0;
  longint response_cycle = 0;

  always @(posedge bench_clk) begin
    if (core_active && s_re_tready !== 1'b1) begin
      ready_low_run <= ready_low_run + 1;
      if (ready_low_run >= ready_low_longest) begin
        ready_low_longest <= ready_low_run + 1;
        ready_low_cycle <= cycle;
      end
    end else begin
      ready_low_run <= 0;
    end
  end

  always @(posedge bench_cfg_clk) begin
    if (s_axil_bready && s_axil_bvalid === 1'b1) response_cycle <= cycle;
  end

  // Check the longest s_re_tready stall since the last check, then start over.
  task automatic expect_ready_stalls(input int limit, input string what);
    if (ready_low_longest > limit) begin
      port_fail($sformatf("%s: s_re_tready low for %0d cycles up to cycle %0d, at most %0d expected", what,
                          ready_low_longest, ready_low_cycle, limit));
    end
    ready_low_longest = 0;
  endtask

  // Reset both domains within a test, which clears the context files as well.
  task automatic reset_both_domains();
    rpt_ready_mode = 0;
    core_reset_assert();
    cfg_reset_assert();
    cfg_reset_release();
    @(negedge bench_clk);
    core_reset_release();
    wait_clear();
    rpt_log.delete();
    ready_low_longest = 0;
  endtask

  // Stream symbols of an occasion and wait for them at most limit cycles.
  task automatic stream_within(input logic [11:0] number, input int symbols, input int limit, input string what);
    longint start;
    start = cycle;
    fork
      begin
        automatic logic [11:0] streamed = number;
        automatic int count = symbols;
        send_symbols(0, streamed, GAP, 0, count, -1, BEATS);
      end
    join_none
    @(negedge bench_clk);
    while (stream_completed != stream_requested && cycle - start < limit) @(negedge bench_clk);
    if (stream_completed != stream_requested) begin
      port_fail($sformatf("%s: %0d symbols of %0d not taken within %0d cycles", what, symbols, number, limit));
    end
  endtask

  // Wait for count reports and then for quiet cycles without one, at most limit cycles in all.
  task automatic wait_settled(input int count, input int quiet, input int limit);
    longint start;
    start = cycle;
    while (cycle - start < limit && (rpt_log.size() < count || cycle - rpt_last_cycle < quiet)) begin
      @(negedge bench_clk);
    end
  endtask

  // Write a context word and give the core edges of its offset-4 handshake and response.
  task automatic write_context_timed(input logic [15:0] base, input int peer, input logic [56:0] data,
                                     input longint high_edge, output longint accepted, output longint answered,
                                     input string what);
    logic [1:0] resp;
    axi_write(base + 16'(8 * peer), data[31:0], 4'hF, 1'b0, resp);
    if (resp !== OKAY) port_fail($sformatf("%s: offset-0 write of peer %0d got response %0d", what, peer, resp));
    write_at(base + 16'(8 * peer + 4), {7'd0, data[56:32]}, high_edge, resp);
    accepted = write_accept_cycle();
    answered = response_cycle;
    if (resp !== OKAY) port_fail($sformatf("%s: offset-4 write of peer %0d got response %0d", what, peer, resp));
  endtask

  function automatic string relative(input longint at, input longint origin, input string name);
    if (at >= origin) return $sformatf("%s+%0d", name, at - origin);
    return $sformatf("%s-%0d", name, origin - at);
  endfunction

  // Give the log as runs of one occasion number, such as "700x30 701x30".
  function automatic string log_runs(input int limit);
    string text;
    int runs;
    int count;
    text = "";
    runs = 0;
    count = 0;
    foreach (rpt_log[i]) begin
      count++;
      if (i == rpt_log.size() - 1 || rpt_log[i + 1][17:6] != rpt_log[i][17:6]) begin
        if (runs > 0 && runs < limit) text = {text, " "};
        if (runs < limit) text = {text, $sformatf("%0dx%0d", rpt_log[i][17:6], count)};
        runs++;
        count = 0;
      end
    end
    if (runs > limit) text = {text, $sformatf(" and %0d runs more", runs - limit)};
    return runs == 0 ? "none" : text;
  endfunction

  function automatic string peers_reported(input logic [11:0] number);
    string text;
    text = "";
    foreach (rpt_log[i]) begin
      if (rpt_log[i][17:6] == number) begin
        if (text.len() > 0) text = {text, ", "};
        text = {text, $sformatf("peer %0d status %0d", rpt_log[i][5:0], rpt_log[i][63:62])};
      end
    end
    return text.len() > 0 ? text : "none";
  endfunction

  localparam logic [63:0] QUEUE_PEERS = 64'h3FFF_FFFF;

  // Program thirty peers due at every occasion, each with a double error in ctx_track, and enable the block.
  task automatic queue_program();
    for (int peer = 0; peer < 30; peer++) begin
      write_broken_track(peer);
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 0, 0));
    end
    write_reg(CTRL_ADDR, 32'h1);
  endtask

  // Expect thirty context-error reports for each started number, in start order, and no other report.
  task automatic expect_started(input logic [11:0] numbers [$], input string what);
    string expected;
    expected = "";
    foreach (numbers[i]) begin
      if (i > 0) expected = {expected, " "};
      expected = {expected, $sformatf("%0dx30", numbers[i])};
    end
    note($sformatf("%s: reports by occasion %s", what, log_runs(12)));
    if (log_runs(numbers.size() + 1) != expected) begin
      port_fail($sformatf("%s: reports by occasion %s, expected %s", what, log_runs(12), expected));
    end
    foreach (numbers[i]) expect_logged(QUEUE_PEERS, numbers[i], 4'b1000, $sformatf("%s, occasion %0d", what, numbers[i]));
  endtask

  // test: starts queued behind a held report stream, with a re-arm between them
  task automatic test_queued_rearm();
    logic [11:0] number;
    logic [11:0] rearmed;
    logic [11:0] numbers [$];
    logic [31:0] data;
    longint first_beat;
    longint released;
    longint start;
    bit held;
    int count_before;
    int count_after;
    string label;
    start_log();
    ready_low_longest = 0;
    queue_program();

    // re-arm ahead and back behind two starts
    for (int trial = 0; trial < 2; trial++) begin
      number = trial == 0 ? 12'd1100 : 12'd1200;
      rearmed = trial == 0 ? number + 12'd10 : number - 12'd20;
      label = $sformatf("starts of %0d, %0d and %0d behind the held stream", number, number + 12'd1, rearmed);
      if (trial > 0) begin
        reset_both_domains();
        queue_program();
      end
      read_counter(REPORT_COUNT_ADDR, count_before);
      arm(number);
      repeat (500) @(negedge bench_clk);
      rpt_ready_mode = 1;
      stream_within(number, SYMBOLS, 4000, label);
      stream_within(number + 12'd1, SYMBOLS, 4000, label);
      arm(rearmed);
      repeat (500) @(negedge bench_clk);
      stream_within(rearmed, SYMBOLS, 4000, label);
      repeat (2000) @(negedge bench_clk);
      note($sformatf("%s: report stream released", label));
      rpt_ready_mode = 0;
      wait_settled(90, 1500, 9000);
      numbers.delete();
      numbers.push_back(number);
      numbers.push_back(number + 12'd1);
      numbers.push_back(rearmed);
      expect_started(numbers, label);
      read_counter(REPORT_COUNT_ADDR, count_after);
      if (count_after - count_before != 90) begin
        port_fail($sformatf("%s: REPORT_COUNT grew by %0d, expected 90", label, count_after - count_before));
      end
      expect_ready_stalls(3, label);
    end

    // queue three runs, then hold a fourth symbol 0
    reset_both_domains();
    queue_program();
    number = 12'd1300;
    numbers.delete();
    numbers.push_back(number);
    numbers.push_back(number + 12'd1);
    numbers.push_back(number + 12'd4);
    numbers.push_back(number + 12'd9);
    numbers.push_back(number + 12'd14);
    label = $sformatf("runs %0d-%0d, %0d and %0d queued", numbers[0], numbers[1], numbers[2], numbers[3]);
    arm(number);
    repeat (500) @(negedge bench_clk);
    rpt_ready_mode = 1;
    stream_within(number, SYMBOLS, 4000, label);
    stream_within(number + 12'd1, SYMBOLS, 4000, label);
    for (int run = 2; run < 4; run++) begin
      arm(numbers[run]);
      repeat (100) @(negedge bench_clk);
      stream_within(numbers[run], SYMBOLS, 4000, label);
    end
    arm(numbers[4]);
    repeat (100) @(negedge bench_clk);
    expect_ready_stalls(3, label);

    // The held symbol 0 stalls the stream far beyond the lead hold.
    stall_limit = 8000;
    start = cycle;
    first_beat = stream_first_cycle;
    fork
      begin
        automatic logic [11:0] streamed = numbers[4];
        send_symbols(0, streamed, GAP, 0, 1, -1, BEATS);
      end
    join_none
    while (stream_first_cycle == first_beat && cycle - start < 1000) @(negedge bench_clk);
    first_beat = stream_first_cycle;
    repeat (400) @(negedge bench_clk);
    held = stream_last_beat == first_beat;
    if (!held) begin
      port_fail($sformatf("%s: symbol 0 of %0d went on past its first beat with the reports held, its last beat so far %0d cycles after the first",
                          label, numbers[4], stream_last_beat - first_beat));
    end
    read_reg(NEXT_OCCASION_ADDR, data);
    if (data[16:0] !== {1'b1, 4'd0, numbers[4]}) begin
      port_fail($sformatf("%s: NEXT_OCCASION 0x%08h while symbol 0 of %0d waits, expected %0d armed", label, data,
                          numbers[4], numbers[4]));
    end
    note($sformatf("%s: symbol 0 of %0d, first beat at cycle %0d, last beat taken %0d cycles later, %0d reports taken",
                   label, numbers[4], first_beat, stream_last_beat - first_beat, rpt_log.size()));
    rpt_ready_mode = 0;
    released = cycle;
    while (stream_last_beat == first_beat && cycle - released < 4000) @(negedge bench_clk);
    if (held && stream_last_beat != first_beat) begin
      note($sformatf("%s: second beat of %0d taken %0d cycles after the report stream was released", label, numbers[4],
                     stream_last_beat - released));
    end
    while (stream_completed != stream_requested && cycle - released < 4000) @(negedge bench_clk);
    if (stream_completed != stream_requested) begin
      port_fail($sformatf("%s: symbol 0 of %0d still waits 4000 cycles after the report stream was released", label,
                          numbers[4]));
    end
    stall_limit = STALL_BOUND;
    ready_low_longest = 0;
    read_reg(NEXT_OCCASION_ADDR, data);
    if (data[16:0] !== {1'b1, 4'd0, numbers[4] + 12'd1}) begin
      port_fail($sformatf("%s: NEXT_OCCASION 0x%08h after symbol 0 of %0d, expected %0d armed", label, data,
                          numbers[4], numbers[4] + 12'd1));
    end
    wait_settled(150, 1500, 9000);
    expect_started(numbers, label);
    read_counter(REPORT_COUNT_ADDR, count_after);
    if (count_after != 150) port_fail($sformatf("%s: REPORT_COUNT %0d, expected 150", label, count_after));
    expect_ready_stalls(3, label);

    // Reset both domains, so that a block still making reports cannot disturb the next test.
    reset_both_domains();
    finish_log();
  endtask

  // test: a start that follows a ctx_track store during the scan reports its due peer
  task automatic test_restart_reads();
    logic [11:0] number;
    logic [56:0] word;
    logic [56:0] data;
    logic [1:0] resp;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    longint arm_edge;
    longint write_edge;
    longint store_edge;
    longint accepted;
    longint answered;
    int due [5];
    int spare [4];
    int leads [6];
    int logged_before;
    int right;
    int loaded;
    string label;
    start_log();
    ready_low_longest = 0;
    due = '{20, 25, 31, 36, 40};
    spare = '{3, 45, 12, 60};
    for (int i = 0; i < 5; i++) write_broken_track(due[i]);
    write_reg(CTRL_ADDR, 32'h1);
    number = 12'd1500;
    right = 0;

    // sweep symbol 0 behind an early store
    for (int trial = 0; trial < 24; trial++) begin
      automatic int peer = due[trial % 5];
      automatic int lead = 64 + 2 * trial;
      if (trial > 0) write_context_ok(CTX_CFG_BASE, due[(trial - 1) % 5], peer_disabled(due[(trial - 1) % 5]));
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 12, int'(number)));
      logged_before = rpt_log.size();
      @(posedge bench_cfg_clk);
      arm_edge = cycle + 4;
      fork
        begin
          stream_start_cycle = arm_edge + lead;
          send_symbols(0, number, GAP, 0, 1, -1, BEATS);
        end
        begin
          write_at(NEXT_OCCASION_ADDR, {20'd0, number}, arm_edge, resp);
          if (resp !== OKAY) port_fail($sformatf("NEXT_OCCASION write of %0d: response %0d", number, resp));
          write_context_ok(CTX_TRACK_BASE, spare[trial % 4], {5'd0, 12'd0, 16'h2222, 24'(trial)});
          store_edge = write_accept_cycle();
        end
      join
      wait_logged(logged_before + 1, 1000);
      repeat (400) @(negedge bench_clk);
      label = $sformatf("peer %0d due at %0d, ctx_track of peer %0d written at %s, first beat at %s", peer, number,
                        spare[trial % 4], relative(store_edge, arm_edge, "A"),
                        relative(stream_first_cycle, arm_edge, "A"));
      note($sformatf("%s: %s", label, peers_reported(number)));
      if (store_edge >= stream_first_cycle) port_fail($sformatf("%s: the store came after the start", label));
      if (logged(peer, number) == 1 && logged_occasion(number) == 1) right++;
      expect_logged(64'h1 << peer, number, 4'b1000, label);
      number = number + 12'd2;
    end
    note($sformatf("%0d of 24 starts reported their due peer alone", right));
    write_context_ok(CTX_CFG_BASE, due[3], peer_disabled(due[3]));
    if (rpt_log.size() != 24) port_fail($sformatf("%0d reports for 24 starts of one due peer each", rpt_log.size()));
    expect_ready_stalls(3, "stores during the scan");

    // write a loaded peer's ctx_cfg before symbol 0
    note("a ctx_cfg write to a loaded peer shortly before symbol 0");
    loaded = 58;
    leads = '{39, 39, 39, 33, 45, 51};
    for (int trial = 0; trial < 6; trial++) begin
      automatic int peer = due[trial % 5];
      write_context_ok(CTX_CFG_BASE, peer, peer_config(peer, 12, int'(number)));
      write_context_ok(CTX_CFG_BASE, loaded, peer_config(loaded, 12, int'(number)));
      arm(number);
      wait_loaded(8'h01, $sformatf("peer %0d for %0d", loaded, number));
      repeat (400) @(negedge bench_clk);
      logged_before = rpt_log.size();
      word = peer_config(loaded, 12, int'(number));
      word[38:31] = 8'd80;
      @(posedge bench_cfg_clk);
      write_edge = cycle + 20;
      fork
        begin
          stream_start_cycle = write_edge + leads[trial];
          send_symbols(0, number, GAP, 0, 1, -1, BEATS);
        end
        write_context_timed(CTX_CFG_BASE, loaded, word, write_edge, accepted, answered,
                            $sformatf("loaded peer %0d", loaded));
      join
      wait_logged(logged_before + 2, 1000);
      repeat (400) @(negedge bench_clk);
      label = $sformatf("peer %0d due at %0d, ctx_cfg of loaded peer %0d written %0d cycles before the first beat",
                        peer, number, loaded, stream_first_cycle - accepted);
      note($sformatf("%s (answered at %s): %s", label, relative(answered, stream_first_cycle, "T"),
                     peers_reported(number)));
      expect_logged((64'h1 << peer) | (64'h1 << loaded), number, 4'b1100, label);
      expect_statuses(64'h1 << peer, number, 4'b1000, label);
      expect_statuses(64'h1 << loaded, number, 4'b0100, label);
      read_context(CTX_CFG_BASE, loaded, data, low_resp, high_resp);
      if (data !== word || low_resp !== OKAY || high_resp !== OKAY) begin
        port_fail($sformatf("%s: ctx_cfg reads %015h (%0d/%0d), expected %015h", label, data, low_resp, high_resp, word));
      end
      write_context_ok(CTX_CFG_BASE, peer, peer_disabled(peer));
      number = number + 12'd2;
    end
    expect_ready_stalls(3, "ctx_cfg writes to a loaded peer");
    finish_log();
  endtask

  // Make Y due at even occasions and Z at odd ones, both with a double error in ctx_track.
  task automatic store_pair(input int y, input int z);
    write_broken_track(y);
    write_broken_track(z);
    write_context_ok(CTX_CFG_BASE, y, peer_config(y, 1, 0));
    write_context_ok(CTX_CFG_BASE, z, peer_config(z, 1, 1));
  endtask

  // Start an even number with Y due and Z not, then swap their ctx_cfg words, Y's offset-4 write at
  // T + 12 and Z's at T + 32, T being the handshake of the first beat. The start follows a ctx_track
  // store after the scan, or with cut set comes 30 cycles after the arm.
  task automatic store_trial(input bit cut, input int y, input int z, input logic [11:0] number, input int spare);
    logic [56:0] y_word;
    logic [56:0] z_word;
    logic [56:0] data;
    logic [1:0] resp;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    longint arm_edge;
    longint beat_edge;
    longint y_accepted;
    longint y_answered;
    longint z_accepted;
    longint z_answered;
    int logged_before;
    string label;
    label = $sformatf("start after a ctx_track store, Y %0d, Z %0d, occasion %0d", y, z, number);
    if (cut) label = $sformatf("symbol 0 30 cycles after the arm, Y %0d, Z %0d, occasion %0d", y, z, number);
    store_pair(y, z);
    y_word = peer_config(y, 1, 1);
    z_word = peer_config(z, 1, 0);
    logged_before = rpt_log.size();
    @(posedge bench_cfg_clk);
    arm_edge = cycle + 4;
    write_at(NEXT_OCCASION_ADDR, {20'd0, number}, arm_edge, resp);
    if (resp !== OKAY) port_fail($sformatf("%s: NEXT_OCCASION write response %0d", label, resp));
    if (cut) begin
      beat_edge = arm_edge + 30;
    end else begin
      repeat (600) @(negedge bench_clk);
      write_context_ok(CTX_TRACK_BASE, spare, {5'd0, 12'd0, 16'h3333, 24'(spare)});
      beat_edge = write_accept_cycle() + 100;
    end
    fork
      begin
        stream_start_cycle = beat_edge;
        send_symbols(0, number, GAP, 0, 1, -1, BEATS);
      end
      begin
        write_context_timed(CTX_CFG_BASE, y, y_word, beat_edge + 12, y_accepted, y_answered, label);
        write_context_timed(CTX_CFG_BASE, z, z_word, beat_edge + 32, z_accepted, z_answered, label);
      end
    join
    wait_logged(logged_before + 1, 1500);
    repeat (600) @(negedge bench_clk);
    note($sformatf("%s: first beat at %s, Y's word at %s answered at %s, Z's at %s answered at %s: %s", label,
                   relative(stream_first_cycle, arm_edge, "A"), relative(y_accepted, stream_first_cycle, "T"),
                   relative(y_answered, stream_first_cycle, "T"), relative(z_accepted, stream_first_cycle, "T"),
                   relative(z_answered, stream_first_cycle, "T"), peers_reported(number)));
    if (stream_first_cycle != beat_edge) port_fail($sformatf("%s: first beat at cycle %0d, expected %0d", label,
                                                             stream_first_cycle, beat_edge));
    expect_logged(64'h1 << y, number, 4'b1000, label);

    // read back, then start N + 2
    read_context(CTX_CFG_BASE, y, data, low_resp, high_resp);
    if (data !== y_word || low_resp !== OKAY || high_resp !== OKAY) begin
      port_fail($sformatf("%s: ctx_cfg of Y reads %015h (%0d/%0d), expected %015h", label, data, low_resp, high_resp,
                          y_word));
    end
    read_context(CTX_CFG_BASE, z, data, low_resp, high_resp);
    if (data !== z_word || low_resp !== OKAY || high_resp !== OKAY) begin
      port_fail($sformatf("%s: ctx_cfg of Z reads %015h (%0d/%0d), expected %015h", label, data, low_resp, high_resp,
                          z_word));
    end
    logged_before = rpt_log.size();
    arm(number + 12'd2);
    repeat (600) @(negedge bench_clk);
    send_symbols(0, number + 12'd2, GAP, 0, 1, -1, BEATS);
    wait_logged(logged_before + 1, 1500);
    repeat (300) @(negedge bench_clk);
    note($sformatf("%s: then occasion %0d: %s", label, number + 12'd2, peers_reported(number + 12'd2)));
    expect_logged(64'h1 << z, number + 12'd2, 4'b1000, $sformatf("%s, then occasion %0d", label, number + 12'd2));
    write_context_ok(CTX_CFG_BASE, y, peer_disabled(y));
    write_context_ok(CTX_CFG_BASE, z, peer_disabled(z));
  endtask

  // test: ctx_cfg words written while a started occasion's due peers are judged
  task automatic test_store_after_start();
    logic [11:0] number;
    logic [11:0] numbers [$];
    logic [56:0] z_word;
    logic [56:0] data;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    longint beat_edge;
    longint accepted;
    longint answered;
    longint released;
    bit stored;
    int logged_before;
    string label;
    start_log();
    ready_low_longest = 0;
    write_reg(CTRL_ADDR, 32'h1);
    number = 12'd1800;

    // swap words after a start
    for (int trial = 0; trial < 5; trial++) begin
      automatic bit cut = trial >= 3;
      automatic int y = 48 + (trial * 3) % 8;
      automatic int z = 56 + (trial * 5 + 2) % 8;
      store_trial(cut, y, z, number, 3 + trial);
      number = number + 12'd4;
    end
    expect_ready_stalls(3, "ctx_cfg words swapped after a start");

    // write Z's word around the start, at both phases of cfg_clk
    note("Z's ctx_cfg word written around the first beat of symbol 0");
    for (int trial = 0; trial < 16; trial++) begin
      automatic int offset = 2 * (trial / 2) - 10;
      automatic int y = 49;
      automatic int z = 59;
      store_pair(y, z);
      z_word = peer_config(z, 1, 0);
      arm(number);
      repeat (600) @(negedge bench_clk);
      logged_before = rpt_log.size();
      @(posedge bench_cfg_clk);
      beat_edge = cycle + 30 + (trial % 2);
      fork
        begin
          stream_start_cycle = beat_edge;
          send_symbols(0, number, GAP, 0, 1, -1, BEATS);
        end
        write_context_timed(CTX_CFG_BASE, z, z_word, beat_edge + offset, accepted, answered, "Z around the start");
      join
      wait_logged(logged_before + 1, 1500);
      repeat (600) @(negedge bench_clk);
      label = $sformatf("Z's word for %0d written at %s and answered at %s", number,
                        relative(accepted, stream_first_cycle, "T"), relative(answered, stream_first_cycle, "T"));
      note($sformatf("%s: %s", label, peers_reported(number)));
      if (logged(y, number) != 1) port_fail($sformatf("%s: Y reported %0d times, expected once", label, logged(y, number)));
      // the interface's boundary: handshakes 4 or more core cycles before the first beat's
      if (stream_first_cycle - accepted >= 4 && logged(z, number) != 1) begin
        port_fail($sformatf("%s: Z reported %0d times, expected once, as its write came 4 or more cycles before the first beat",
                            label, logged(z, number)));
      end
      if (stream_first_cycle - accepted < 4 && logged(z, number) != 0) begin
        port_fail($sformatf("%s: Z reported %0d times, expected never, as its write came 3 or fewer cycles before the first beat",
                            label, logged(z, number)));
      end
      if (logged_occasion(number) != logged(y, number) + logged(z, number)) begin
        port_fail($sformatf("%s: reports of other peers", label));
      end
      expect_statuses((64'h1 << y) | (64'h1 << z), number, 4'b1000, label);
      write_context_ok(CTX_CFG_BASE, y, peer_disabled(y));
      write_context_ok(CTX_CFG_BASE, z, peer_disabled(z));
      number = number + 12'd4;
    end
    expect_ready_stalls(3, "Z's word written around the start");

    // write behind a queued start
    note("a ctx_cfg write behind a start queued at the held report stream");
    rpt_log.delete();
    queue_program();
    write_broken_track(30);
    number = 12'd1900;
    numbers.push_back(number);
    numbers.push_back(number + 12'd1);
    label = $sformatf("peer 30 made due after the start of %0d, queued behind %0d", number + 12'd1, number);
    arm(number);
    repeat (500) @(negedge bench_clk);
    rpt_ready_mode = 1;
    stream_within(number, SYMBOLS, 4000, label);
    stream_within(number + 12'd1, SYMBOLS, 4000, label);
    stored = 1'b0;
    fork
      begin
        write_context_timed(CTX_CFG_BASE, 30, peer_config(30, 0, 0), 0, accepted, answered, label);
        stored = 1'b1;
      end
    join_none
    repeat (1000) @(negedge bench_clk);
    if (stored) port_fail($sformatf("%s: the write was answered at cycle %0d with the reports held", label, answered));
    released = cycle;
    rpt_ready_mode = 0;
    while (!stored && cycle - released < 3000) @(negedge bench_clk);
    if (!stored) port_fail($sformatf("%s: no response 3000 cycles after the report stream was released", label));
    note($sformatf("%s: written at cycle %0d, report stream released at %0d, answered at %0d", label, accepted,
                   released, answered));
    wait_settled(60, 1500, 6000);
    expect_started(numbers, label);
    read_context(CTX_CFG_BASE, 30, data, low_resp, high_resp);
    if (data !== peer_config(30, 0, 0) || low_resp !== OKAY || high_resp !== OKAY) begin
      port_fail($sformatf("%s: ctx_cfg of peer 30 reads %015h (%0d/%0d)", label, data, low_resp, high_resp));
    end

    // start again with peer 30 due
    logged_before = rpt_log.size();
    arm(number + 12'd3);
    repeat (500) @(negedge bench_clk);
    send_symbols(0, number + 12'd3, GAP, 0, 1, -1, BEATS);
    wait_settled(logged_before + 31, 1000, 4000);
    note($sformatf("%s: %0d reports for %0d", label, logged_occasion(number + 12'd3), number + 12'd3));
    expect_logged(64'h7FFF_FFFF, number + 12'd3, 4'b1000, $sformatf("%s, then occasion %0d", label, number + 12'd3));
    finish_log();
  endtask

  // lead hold trials: counts by kind, and the measured store offsets seen in a hold
  localparam int LOADED_PEER = 60;
  localparam int HELD_OFFSET_FIRST = -3;
  localparam int HELD_OFFSET_LAST = 9;
  localparam int HELD_OFFSETS = HELD_OFFSET_LAST - HELD_OFFSET_FIRST + 1;

  int held_count [2];
  int held_inside [2];
  int trial_count [2];
  int held_offsets [2][HELD_OFFSETS];
  int held_misses [2];
  int store_misses = 0;
  int used_count = 0;
  longint hold_end [2];

  // Start number with a new ctx_cfg word for Z committed around the first beat of symbol 0. With
  // made_due set the new word makes Z due at number, and otherwise the old one does. The first beat
  // is taken lead cycles after the arm, and the offset-4 handshake comes offset cycles after it. Peer
  // 60, due at every occasion, is loaded late in the scan, so a first beat soon after its load is held
  // for the lane's lead. A second start then shows that the word was stored.
  task automatic held_trial(input bit made_due, input int z, input logic [11:0] number, input int lead,
                            input int offset);
    logic [56:0] word;
    logic [56:0] staged;
    logic [11:0] later;
    logic [1:0] resp;
    longint arm_edge;
    longint arm_cycle;
    longint accepted;
    longint answered;
    longint hold;
    int kind;
    int measured;
    int expected;
    int z_held;
    int z_before;
    int loaded_before;
    int occasion_before;
    int logged_before;
    bit held;
    bit used;
    string state;
    string side;
    string label;
    kind = made_due ? 0 : 1;
    word = peer_config(z, 12, made_due ? int'(number + 12'd1) : int'(number));
    staged = peer_config(z, 12, made_due ? int'(number) : int'(number + 12'd1));
    later = made_due ? number : number + 12'd1;

    // store Z's word and stage the low half of the other
    write_context_ok(CTX_CFG_BASE, z, word);
    axi_write(CTX_CFG_BASE + 16'(8 * z), staged[31:0], 4'hF, 1'b0, resp);
    if (resp !== OKAY) port_fail($sformatf("offset-0 write of peer %0d got response %0d", z, resp));

    // arm, send symbol 0 and commit Z's word around its first beat
    @(posedge bench_cfg_clk);
    arm_edge = cycle + 4;
    fork
      begin
        stream_start_cycle = arm_edge + lead;
        send_symbols(0, number, GAP, 0, 1, -1, BEATS);
      end
      begin
        write_at(NEXT_OCCASION_ADDR, {20'd0, number}, arm_edge, resp);
        arm_cycle = write_accept_cycle();
        if (resp !== OKAY) port_fail($sformatf("NEXT_OCCASION write of %0d: response %0d", number, resp));
        write_at(CTX_CFG_BASE + 16'(8 * z + 4), {7'd0, staged[56:32]}, arm_edge + lead + offset, resp);
        accepted = write_accept_cycle();
        answered = response_cycle;
        if (resp !== OKAY) port_fail($sformatf("offset-4 write of peer %0d for %0d got response %0d", z, number, resp));
      end
    join
    repeat (100) @(negedge bench_clk);

    // judge the start by the measured cycles
    if (made_due) state = "due";
    else state = "not due";
    measured = int'(accepted - stream_first_cycle);
    if (measured < 0) side = "before";
    else side = "after";
    hold = stream_second_cycle - stream_first_cycle - 1;
    held = hold > 0;
    used = measured <= -4;
    expected = made_due == used ? 1 : 0;
    z_held = logged(z, number);
    label = $sformatf("Z %0d made %s at %0d, first beat at %s held %0d, store at %s answered at %s", z,
                      state, number, relative(stream_first_cycle, arm_cycle, "A"), hold,
                      relative(accepted, stream_first_cycle, "T"), relative(answered, stream_first_cycle, "T"));
    note($sformatf("%s: %s", label, peers_reported(number)));
    trial_count[kind]++;
    if (used) used_count++;
    if (held) begin
      held_count[kind]++;
      if (accepted > stream_first_cycle && accepted < stream_second_cycle) held_inside[kind]++;
      if (measured >= HELD_OFFSET_FIRST && measured <= HELD_OFFSET_LAST) held_offsets[kind][measured - HELD_OFFSET_FIRST]++;
      if (hold_end[kind] < 0) hold_end[kind] = stream_second_cycle - arm_cycle;
    end
    if (z_held != expected) begin
      store_misses++;
      if (held) held_misses[kind]++;
      port_fail($sformatf("%s: Z reported %0d times for %0d, expected %0d, as the store came %0d cycles %s the first beat",
                          label, z_held, number, expected, measured < 0 ? -measured : measured, side));
    end
    if (logged(LOADED_PEER, number) > 1) begin
      port_fail($sformatf("%s: peer %0d reported %0d times", label, LOADED_PEER, logged(LOADED_PEER, number)));
    end
    if (logged_occasion(number) != z_held + logged(LOADED_PEER, number)) port_fail($sformatf("%s: reports of other peers", label));
    expect_statuses(64'h1 << z, number, 4'b1000, label);
    expect_statuses(64'h1 << LOADED_PEER, number, 4'b0100, label);

    // start the later occasion early in its scan, which also ends the occasion of peer 60's lane
    z_before = logged(z, later);
    loaded_before = logged(LOADED_PEER, later);
    occasion_before = logged_occasion(later);
    logged_before = rpt_log.size();
    write_reg(NEXT_OCCASION_ADDR, {20'd0, later});
    stream_start_cycle = write_accept_cycle() + 100;
    send_symbols(0, later, GAP, 0, 1, -1, BEATS);
    wait_logged(logged_before + 2, 1000);
    repeat (50) @(negedge bench_clk);
    if (logged(z, later) - z_before != 1) begin
      port_fail($sformatf("%s: Z reported %0d times for the later start of %0d, expected once", label,
                          logged(z, later) - z_before, later));
    end
    if (logged(LOADED_PEER, later) - loaded_before != 1) begin
      port_fail($sformatf("%s: peer %0d reported %0d times for the later start of %0d, expected once as dropped", label,
                          LOADED_PEER, logged(LOADED_PEER, later) - loaded_before, later));
    end
    if (logged_occasion(later) - occasion_before != 2) port_fail($sformatf("%s: reports of other peers at %0d", label, later));
    if (logged(z, number) - z_held != (later == number ? 1 : 0)) begin
      port_fail($sformatf("%s: Z reported for %0d after the later start", label, number));
    end
    expect_statuses(64'h1 << z, later, 4'b1000, label);
    expect_statuses(64'h1 << LOADED_PEER, later, 4'b0100, label);
    write_context_ok(CTX_CFG_BASE, z, peer_disabled(z));
  endtask

  // test: a ctx_cfg store while symbol 0 is held for a lane's lead
  task automatic test_held_zero_store();
    logic [11:0] number;
    string what [2];
    int z;
    int lead;
    int missing;
    start_log();
    ready_low_longest = 0;
    store_misses = 0;
    used_count = 0;
    what = '{"Z made due", "Z made not due"};
    for (int kind = 0; kind < 2; kind++) begin
      held_count[kind] = 0;
      held_inside[kind] = 0;
      held_misses[kind] = 0;
      trial_count[kind] = 0;
      hold_end[kind] = -1;
      for (int i = 0; i < HELD_OFFSETS; i++) held_offsets[kind][i] = 0;
    end

    // enable the block, peer 60 clean and due at every occasion, peers 30 to 45 with broken tracks
    write_reg(CTRL_ADDR, 32'h1);
    write_context_ok(CTX_CFG_BASE, LOADED_PEER, peer_config(LOADED_PEER, 0, 0));
    for (int peer = 30; peer <= 45; peer++) write_broken_track(peer);
    number = 12'd2000;
    z = 30;

    // A due Z takes the scan longer, so each case finds its own lead hold.
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("%s: first beats from A+150 to A+300, Z's word written 4 cycles after them", what[kind]));
      for (lead = 150; lead <= 300; lead += 6) begin
        held_trial(kind == 0, z, number, lead, 4);
        number = number + 12'd4;
        z = z == 45 ? 30 : z + 1;
      end
      expect_ready_stalls(STALL_BOUND, $sformatf("%s, first beats from A+150 to A+300", what[kind]));
      if (hold_end[kind] < 0) begin
        port_fail($sformatf("%s: no first beat from A+150 to A+300 was held for a lane's lead", what[kind]));
        finish_log();
        return;
      end
      note($sformatf("%s: the lead hold ends at A+%0d", what[kind], hold_end[kind]));
    end

    // sweep the store from 6 cycles before the first beat to 9 after it, in both phases of cfg_clk
    note("Z made due by a store around a held first beat");
    for (lead = int'(hold_end[0]) - 20; lead <= int'(hold_end[0]) + 3; lead++) begin
      for (int offset = -6; offset <= 9; offset++) begin
        if ((lead + offset) % 2 != 0) continue;
        held_trial(1'b1, z, number, lead, offset);
        number = number + 12'd4;
        z = z == 45 ? 30 : z + 1;
      end
    end
    expect_ready_stalls(STALL_BOUND, "Z made due around a held first beat");

    // the mirror case over eight held leads, alternately even and odd
    note("Z made not due by a store around a held first beat");
    for (int step = 0; step < 8; step++) begin
      lead = int'(hold_end[1]) - 17 + 2 * step + step % 2;
      for (int offset = -6; offset <= 9; offset++) begin
        if ((lead + offset) % 2 != 0) continue;
        held_trial(1'b0, z, number, lead, offset);
        number = number + 12'd4;
        z = z == 45 ? 30 : z + 1;
      end
    end
    expect_ready_stalls(STALL_BOUND, "Z made not due around a held first beat");

    // Fail a case whose first beats were seldom held, so that a quiet bench cannot pass it.
    for (int kind = 0; kind < 2; kind++) begin
      missing = 0;
      for (int i = 0; i < HELD_OFFSETS; i++) if (held_offsets[kind][i] == 0) missing++;
      note($sformatf("%s: %0d trials, %0d held, %0d of them with the store inside the hold, %0d misses in held starts",
                     what[kind], trial_count[kind], held_count[kind], held_inside[kind], held_misses[kind]));
      if (held_count[kind] * 2 < trial_count[kind]) begin
        port_fail($sformatf("%s: only %0d of %0d first beats held for the lead", what[kind], held_count[kind],
                            trial_count[kind]));
      end
      if (missing > 0) begin
        port_fail($sformatf("%s: %0d store offsets from T%0d to T+%0d never met a held first beat", what[kind], missing,
                            HELD_OFFSET_FIRST, HELD_OFFSET_LAST));
      end
    end
    if (used_count == 0) port_fail("no store came 4 or more cycles before a first beat");
    note($sformatf("%0d trials, %0d held, %0d stores used, %0d misses", trial_count[0] + trial_count[1],
                   held_count[0] + held_count[1], used_count, store_misses));
    finish_log();
  endtask

  // Reset both domains between the tests of one run, and load the next test's cases.
  task automatic restart_block();
    rpt_ready_mode = 0;
    stream_bubbles = 1'b0;
    core_reset_assert();
    cfg_reset_assert();
    if (sb_pending != 0) fail($sformatf("%0d expected reports never arrived", sb_pending));
    sb_expect.delete();
    sb_lane.delete();
    lane_used.delete();
    lane_done.delete();
    occ_pending.delete();
    occ_early_pending.delete();
    occ_last_beat.delete();
    occ_timed.delete();
    sb_pending = 0;
    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
    load_cases();
    cfg_reset_release();
    @(negedge bench_clk);
    core_reset_release();
    wait_clear();
    note("both domains reset for the next test");
  endtask

  // Each test runs in a process of its own, which keeps the simulator's code small.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_gap40
    wait (test_started);
    if (test_name == "gap40") begin
      test_gap40();
      test_finished = 1'b1;
    end
  end

  initial begin : run_period1
    wait (test_started);
    if (test_name == "period1") begin
      test_period1();
      test_finished = 1'b1;
    end
  end

  initial begin : run_slots
    wait (test_started);
    if (test_name == "slots") begin
      test_slots();
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_arming
    wait (test_started);
    if (test_name == "arming") begin
      test_arming();
      test_finished = 1'b1;
    end
  end

  initial begin : run_ecc
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1'b1;
    end
  end

  initial begin : run_rearm
    wait (test_started);
    if (test_name == "rearm") begin
      test_rearm();
      test_finished = 1'b1;
    end
  end

  initial begin : run_capture
    wait (test_started);
    if (test_name == "capture") begin
      test_capture();
      test_finished = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  string run_tests [$];

  function automatic void split_tests(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        run_tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // The COMPLETE tests may run several to a run, named in a comma-separated list.
  initial begin : run_complete
    wait (test_started);
    if (is_complete_test(test_name) || is_port_test(test_name)) begin
      foreach (run_tests[i]) begin
        if (i > 0) begin
          test_name = run_tests[i];
          restart_block();
        end
        note("test starts");
        case (test_name)
          "complete_drain": test_complete_drain();
          "complete_start_edge": test_complete_start_edge();
          "complete_backpressure": test_complete_backpressure();
          "complete_clear_read": test_complete_clear_read();
          "complete_profile": test_complete_profile();
          "complete_overlap": test_complete_overlap();
          "complete_rearm": test_complete_rearm();
          "complete_resets": test_complete_resets();
          "window_kept_half": test_window_kept_half();
          "restart_reports": test_restart_reports();
          "start_race": test_start_race();
          "late_context": test_late_context();
          "reset_pins": test_reset_pins();
          "format_one_beat": test_format_one_beat();
          "report_order": test_report_order();
          "queued_rearm": test_queued_rearm();
          "restart_reads": test_restart_reads();
          "store_after_start": test_store_after_start();
          "held_zero_store": test_held_zero_store();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
      test_finished = 1'b1;
    end
  end

  // main sequence
  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name);
    test_name = run_tests[0];
    if (test_name == "rearm") watchdog_limit = 3 * WATCHDOG_CYCLES;
    if (test_name == "arming") watchdog_limit = 2 * WATCHDOG_CYCLES;
    // give a shared run the sum of its tests' limits
    if (is_complete_test(test_name) || is_port_test(test_name)) begin
      watchdog_limit = 0;
      foreach (run_tests[i]) watchdog_limit += is_port_test(run_tests[i]) ? PORT_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    end
    if (capture_mode) $display("pilica_prs_tb: test %s, test mode, shift phases of %0.2f ns", test_name, 4 * SHIFT_STEP_NS);
    else $display("pilica_prs_tb: test %s, clk period %0.4f ns", test_name, period_ns);
    load_cases();
    initial_reset();
    known = 1'b1;
    foreach (run_tests[i]) begin
      if (is_complete_test(run_tests[i]) || is_port_test(run_tests[i])) continue;
      if (run_tests.size() > 1 || !(run_tests[i] inside {"workload", "gap40", "period1", "slots", "backpressure",
                                                         "arming", "ecc", "resets", "rearm", "capture"})) begin
        known = 1'b0;
      end
    end
    if (!known) begin
      fail($sformatf("unknown test %s, or a list that holds more than COMPLETE tests", test_name));
      test_finished = 1'b1;
    end
    test_started = 1'b1;
    wait (test_finished);
    if (sb_pending != 0) fail($sformatf("%0d expected reports never arrived", sb_pending));
    repeat (20) @(negedge bench_clk);
    note($sformatf("%0d reports seen, %0d matched the model, %0d cycles", reports_seen, reports_matched, cycle));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
