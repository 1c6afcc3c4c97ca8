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
  localparam logic [31:0] ALL_CAUSES = 32'h7F;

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
  localparam logic [63:0] NO_REPORT = {64{1'b1}};

  // timing rules
  localparam int GAP = 40;
  localparam int REPORT_BOUND = 12000;
  localparam int STALL_BOUND = 16;
  localparam int AXI_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 6000;
  localparam longint WATCHDOG_CYCLES = 200000;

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
    $readmemh({prefix, "_peers.hex"}, peer_words);
    $readmemh({prefix, "_occasions.hex"}, records);
    $readmemh({prefix, "_reports.hex"}, exp_reports);
    $readmemh({prefix, "_track.hex"}, exp_track);
    $readmemh({prefix, "_profile.hex"}, exp_profile);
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

  // report stream monitor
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
        take_report(m_rpt_tdata);
      end
      rpt_holding <= m_rpt_tvalid === 1'b1 && !m_rpt_tready;
      rpt_held_word <= m_rpt_tdata;
    end else begin
      rpt_holding <= 1'b0;
    end
  end

  // report stream ready: 0 always high, 1 held low, 2 long random stretches
  int rpt_ready_mode = 0;
  int rpt_stretch = 0;

  always @(negedge bench_clk) begin
    case (rpt_ready_mode)
      0: m_rpt_tready = 1'b1;
      1: m_rpt_tready = 1'b0;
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
        if (stall_cycles == STALL_BOUND) begin
          fail($sformatf("s_re_tready low for more than %0d cycles outside a reset", STALL_BOUND));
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
  task automatic send_short_beats(input int count);
    int sent;
    sent = 0;
    @(negedge bench_clk);
    s_re_tvalid = 1'b1;
    s_re_tlast = 1'b1;
    s_re_tdata = '0;
    s_re_tuser = {stim_user[3][23:12], 12'd400};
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

    // FORMAT_COUNT counts one-beat symbols up to 0xFFFE, then stays at 0xFFFF
    note("one-beat symbols until FORMAT_COUNT saturates");
    read_counter(FORMAT_COUNT_ADDR, formats);
    send_short_beats(16'hFFFE - formats);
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

    unmapped = '{16'h0040, 16'h0E00, 16'h2000};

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

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "rearm") watchdog_limit = 3 * WATCHDOG_CYCLES;
    if (test_name == "arming") watchdog_limit = 2 * WATCHDOG_CYCLES;
    if (capture_mode) $display("pilica_prs_tb: test %s, test mode, shift phases of %0.2f ns", test_name, 4 * SHIFT_STEP_NS);
    else $display("pilica_prs_tb: test %s, clk period %0.4f ns", test_name, period_ns);
    load_cases();
    initial_reset();
    if (!(test_name inside {"workload", "gap40", "period1", "slots", "backpressure", "arming", "ecc", "resets",
                           "rearm", "capture"})) begin
      fail($sformatf("unknown test %s", test_name));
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
