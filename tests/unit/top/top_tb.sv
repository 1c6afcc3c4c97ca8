// Unit tests of the top level with stand-in engines
`timescale 1ns / 100fs

module top_tb;
  import prs_pkg::*;
  import stand_in_pkg::*;

  // register addresses
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] NEXT_OCCASION = 16'h008;
  localparam logic [15:0] STATUS = 16'h00C;
  localparam logic [15:0] IRQ_STATUS = 16'h010;
  localparam logic [15:0] IRQ_ENABLE = 16'h014;
  localparam logic [15:0] ECC_INJECT_LO = 16'h018;
  localparam logic [15:0] ECC_INJECT_HI = 16'h01C;
  localparam logic [15:0] ECC_SINGLE_COUNT = 16'h020;
  localparam logic [15:0] ECC_DOUBLE_COUNT = 16'h024;
  localparam logic [15:0] ECC_LAST = 16'h028;
  localparam logic [15:0] MISMATCH_COUNT = 16'h02C;
  localparam logic [15:0] FORMAT_COUNT = 16'h030;
  localparam logic [15:0] DROP_COUNT = 16'h034;
  localparam logic [15:0] PROFILE_STATUS = 16'h038;
  localparam logic [15:0] REPORT_COUNT = 16'h03C;
  localparam logic [15:0] CFG_WINDOW = 16'h800;
  localparam logic [15:0] TRACK_WINDOW = 16'hA00;
  localparam logic [15:0] TABLE_WINDOW = 16'hC00;
  localparam logic [15:0] PROFILE_WINDOW = 16'h1000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         s_re_tvalid = 1'b0;
  logic         s_re_tready;
  logic [127:0] s_re_tdata = '0;
  logic         s_re_tlast = 1'b0;
  logic [23:0]  s_re_tuser = '0;
  logic         m_rpt_tvalid;
  logic         m_rpt_tready = 1'b1;
  logic [63:0]  m_rpt_tdata;
  logic         m_rpt_tlast;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [15:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         irq;
  logic [TOP_SCAN_CHAINS-1:0] scan_out_top;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out_engine [ENGINES];

  pilica_prs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .shift_clk_p0  (1'b0),
    .shift_clk_p1  (1'b0),
    .shift_clk_p2  (1'b0),
    .shift_clk_p3  (1'b0),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .scan_in_top   ('0),
    .scan_out_top  (scan_out_top),
    .scan_in_e0    ('0),
    .scan_in_e1    ('0),
    .scan_in_e2    ('0),
    .scan_in_e3    ('0),
    .scan_out_e0   (scan_out_engine[0]),
    .scan_out_e1   (scan_out_engine[1]),
    .scan_out_e2   (scan_out_engine[2]),
    .scan_out_e3   (scan_out_engine[3]),
    .s_re_tvalid   (s_re_tvalid),
    .s_re_tready   (s_re_tready),
    .s_re_tdata    (s_re_tdata),
    .s_re_tlast    (s_re_tlast),
    .s_re_tuser    (s_re_tuser),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tready  (m_rpt_tready),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tlast   (m_rpt_tlast),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr (awaddr),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (wstrb),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_bresp  (bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr (araddr),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .irq           (irq)
  );

  // clocks: core 888.8 ps, configuration at half rate with aligned edges
  initial begin
    forever #0.4444 clk = ~clk;
  end

  initial begin
    forever #0.8888 cfg_clk = ~cfg_clk;
  end

  // bookkeeping
  bit verbose = 0;
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  logic [63:0] reports [$];
  int tready_mode = 0;
  int corrections_cancelled = 0;
  int ret_ready_low = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("  FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Collect reports, with back-pressure as the test asks. From a random
  // start the report port holds random values until the core reset acts.
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.core_rst === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    case (tready_mode)
      0: m_rpt_tready = 1'b1;
      1: m_rpt_tready = ($urandom_range(2) != 0);
      default: m_rpt_tready = 1'b0;
    endcase
    if (core_reset_seen & m_rpt_tvalid & m_rpt_tready) begin
      reports.push_back(m_rpt_tdata);
      if (!m_rpt_tlast) begin
        errors++;
        $display("  FAIL: report without tlast");
      end
    end
  end

  // watch the R3 case and the engines' return back-pressure
  always @(negedge clk) begin
    if (dut.u_context.stage3_valid[0] & dut.u_context.stage3_single[0] & dut.u_context.stage3_cancel[0]) begin
      corrections_cancelled++;
    end
    if (dut.u_return_tap0.ret_ready == 1'b0 && rst_n) begin
      ret_ready_low++;
    end
  end

  // A ctx_track correction that meets a write-back of the same word waiting
  // in its register must give way: the write port stores the write-back.
  int writeback_meetings = 0;

  always @(negedge clk) begin
    if (rst_n && dut.u_context.stage3_valid[1] && dut.u_context.stage3_single[1] && !dut.u_context.stage3_cancel[1]
        && dut.u_report.wb_valid && (dut.u_report.wb_peer == dut.u_context.stage3_address[1])) begin
      writeback_meetings++;
      check(dut.u_context.write_enable[1] && (dut.u_context.write_address[1] == dut.u_report.wb_peer)
            && (dut.u_context.write_word[1] == dut.u_report.wb_word),
            "a correction overwrote a waiting write-back of the same word");
    end
  end

  // Compare the assigner's registered decode of the beat in the ingress
  // register with a decode of the beat itself. The block is active when it
  // was armed and enabled as the beat now in the register was accepted, one
  // cycle back, and active holds while a symbol 0 waits for its lead.
  int decode_beats = 0;
  int decode_errors = 0;
  logic enabled_before = 1'b0;
  logic zero_held_before = 1'b1;

  always @(negedge clk) begin
    logic direct_zero;
    logic direct_match;
    logic direct_active;
    if (core_reset_seen && (dut.core_rst === 1'b0)) begin
      direct_zero = dut.u_ingress.beat_valid && dut.u_ingress.beat_first && (dut.u_ingress.beat_user[23:21] == 3'd0);
      direct_match = (dut.u_ingress.beat_user[11:0] == dut.u_assigner.next_occasion);
      direct_active = zero_held_before ? dut.u_assigner.active : (dut.u_assigner.armed & enabled_before);
      decode_beats += dut.u_ingress.beat_valid;
      if ((dut.u_assigner.beat_zero !== direct_zero) || (direct_zero && (dut.u_assigner.occasion_match !== direct_match))
          || (dut.u_assigner.active !== direct_active)) begin
        decode_errors++;
        if (decode_errors <= 5) begin
          $display("  FAIL at cycle %0d: registered decode zero %b match %b active %b, direct %b %b %b", cycle,
                   dut.u_assigner.beat_zero, dut.u_assigner.occasion_match, dut.u_assigner.active, direct_zero,
                   direct_match, direct_active);
        end
      end
    end
    enabled_before = dut.u_assigner.enabled;
    zero_held_before = dut.u_assigner.zero_waiting;
  end

  // time each write-back from the engine's return port to its store in ctx_track
  longint writeback_sent [64];
  int writeback_engine [64];
  int writeback_latency [ENGINES];
  int writeback_latency_most [ENGINES];

  initial begin
    writeback_latency = '{default: 0};
    writeback_latency_most = '{default: 0};
  end

  always @(negedge clk) begin
    logic ret_seen [ENGINES];
    logic [1:0] kind_seen [ENGINES];
    logic [63:0] data_seen [ENGINES];
    ret_seen = '{dut.u_engine0.ret_valid, dut.u_engine1.ret_valid, dut.u_engine2.ret_valid, dut.u_engine3.ret_valid};
    kind_seen = '{dut.u_engine0.ret_kind, dut.u_engine1.ret_kind, dut.u_engine2.ret_kind, dut.u_engine3.ret_kind};
    data_seen = '{dut.u_engine0.ret_data, dut.u_engine1.ret_data, dut.u_engine2.ret_data, dut.u_engine3.ret_data};
    if (rst_n && dut.u_context.wb_valid && dut.u_context.wb_ready) begin
      int engine;
      int latency;
      engine = writeback_engine[dut.u_context.wb_peer];
      latency = int'(cycle - writeback_sent[dut.u_context.wb_peer]);
      if ((writeback_latency[engine] == 0) || (latency < writeback_latency[engine])) begin
        writeback_latency[engine] = latency;
      end
      if (latency > writeback_latency_most[engine]) begin
        writeback_latency_most[engine] = latency;
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (ret_seen[engine] && (kind_seen[engine] == RET_WRITEBACK)) begin
        writeback_sent[data_seen[engine][62:57]] = cycle;
        writeback_engine[data_seen[engine][62:57]] = engine;
      end
    end
  end

  // AXI4-Lite master
  // Drive and sample on falling edges, where every port is steady, so a
  // handshake seen there completes at the next rising edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_fire;
    bit w_fire;
    @(negedge cfg_clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    bready = 1'b1;
    while (awvalid || wvalid) begin
      aw_fire = awvalid & awready;
      w_fire = wvalid & wready;
      @(negedge cfg_clk);
      if (aw_fire) awvalid = 1'b0;
      if (w_fire) wvalid = 1'b0;
    end
    while (!bvalid) @(negedge cfg_clk);
    response = bresp;
    @(negedge cfg_clk);
    bready = 1'b0;
    if (verbose) $display("  write %h = %h resp %0d at %0d", address, data, response, cycle);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_fire;
    @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    do begin
      ar_fire = arready;
      @(negedge cfg_clk);
    end while (!ar_fire);
    arvalid = 1'b0;
    while (!rvalid) @(negedge cfg_clk);
    data = rdata;
    response = rresp;
    @(negedge cfg_clk);
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write 0x%03h got response %0d", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check((response == OKAY) && (data == expected),
          $sformatf("%s: read 0x%08h resp %0d, expected 0x%08h", what, data, response, expected));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read 0x%03h got response %0d", address, response));
  endtask

  // context windows
  task automatic write_context(input bit file, input logic [5:0] peer, input logic [56:0] data,
                               output logic [1:0] response);
    logic [15:0] base;
    logic [1:0] first;
    base = (file ? TRACK_WINDOW : CFG_WINDOW) + 16'(8 * peer);
    axi_write(base, data[31:0], 4'hF, first);
    check(first == OKAY, "staging write refused");
    axi_write(base + 16'd4, {7'd0, data[56:32]}, 4'hF, response);
  endtask

  task automatic read_context(input bit file, input logic [5:0] peer, output logic [63:0] data,
                              output logic [1:0] response);
    logic [15:0] base;
    logic [1:0] low_response;
    logic [1:0] high_response;
    base = (file ? TRACK_WINDOW : CFG_WINDOW) + 16'(8 * peer);
    axi_read(base, data[31:0], low_response);
    axi_read(base + 16'd4, data[63:32], high_response);
    response = low_response | high_response;
  endtask

  task automatic context_expect(input bit file, input logic [5:0] peer, input logic [56:0] expected,
                                input string what);
    logic [63:0] data;
    logic [1:0] response;
    read_context(file, peer, data, response);
    check((response == OKAY) && (data == {7'd0, expected}),
          $sformatf("%s: file %0d peer %0d read %h resp %0d, expected %h", what, file, peer, data, response,
                    expected));
  endtask

  function automatic logic [56:0] cfg_word(input bit enable, input logic [3:0] period, input logic [11:0] offset,
                                           input logic [1:0] comb, input logic [11:0] n_id,
                                           input logic [7:0] threshold, input bit profile);
    return {17'd0, profile, threshold, n_id, comb, offset, period, enable};
  endfunction

  function automatic logic [56:0] track_word(input logic [5:0] peer);
    return {5'd0, 12'd0, 16'(16'h1000 + peer), 24'(24'h10000 * peer + 3)};
  endfunction

  // RE stream
  // Drive a symbol from the current falling edge and count the cycles in
  // which each of its first three beats waited for s_re_tready.
  task automatic stream_symbol(input logic [11:0] occasion, input logic [2:0] index, input int beats,
                               input int last_at, output int waits [3]);
    bit fire;
    waits = '{0, 0, 0};
    for (int beat = 0; beat < beats; beat++) begin
      s_re_tvalid = 1'b1;
      s_re_tdata = {occasion, 5'(index), 8'(beat), 103'(cycle)};
      s_re_tlast = (beat == last_at);
      s_re_tuser = {index, 4'd2, 5'd7, occasion};
      do begin
        fire = s_re_tready;
        if (!fire && (beat < 3)) waits[beat]++;
        @(negedge clk);
      end while (!fire);
    end
    s_re_tvalid = 1'b0;
    s_re_tlast = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  task automatic send_symbol(input logic [11:0] occasion, input logic [2:0] index, input int beats,
                             input int last_at);
    int waits [3];
    @(negedge clk);
    stream_symbol(occasion, index, beats, last_at, waits);
  endtask

  task automatic send_occasion(input logic [11:0] occasion);
    for (int index = 0; index < 8; index++) begin
      send_symbol(occasion, 3'(index), BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1);
    end
  endtask

  // wait helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0] response;
    do begin
      axi_read(STATUS, data, response);
      if (verbose) $display("  STATUS %h resp %0d at %0d", data, response, cycle);
    end while (response != OKAY);
    check(data[0] == 1'b1, "STATUS.ready after the clear");
  endtask

  task automatic wait_loaded(input logic [7:0] expected);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      read_reg(STATUS, data);
      tries++;
    end while ((data[15:8] != expected) && (tries < 400));
    check(data[15:8] == expected, $sformatf("lanes loaded 0x%02h, expected 0x%02h", data[15:8], expected));
  endtask

  task automatic wait_reports(input int count, input int limit);
    int waited;
    waited = 0;
    while ((reports.size() < count) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(reports.size() == count, $sformatf("%0d reports, expected %0d", reports.size(), count));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready();
  endtask

  // find a report of a peer in the collected list
  function automatic int find_report(input logic [5:0] peer, input logic [11:0] occasion);
    for (int index = 0; index < reports.size(); index++) begin
      if ((reports[index][5:0] == peer) && (reports[index][17:6] == occasion)) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_processed(input logic [5:0] peer, input logic [11:0] occasion, input logic [7:0] threshold);
    int index;
    index = find_report(peer, occasion);
    check(index >= 0, $sformatf("no report of peer %0d occasion %0d", peer, occasion));
    if (index >= 0) begin
      check(reports[index] == report_of(peer, occasion, threshold),
            $sformatf("report of peer %0d: %h, expected %h", peer, reports[index], report_of(peer, occasion, threshold)));
    end
  endtask

  task automatic expect_early(input logic [5:0] peer, input logic [11:0] occasion, input logic [1:0] status);
    int index;
    index = find_report(peer, occasion);
    check(index >= 0, $sformatf("no report of peer %0d occasion %0d", peer, occasion));
    if (index >= 0) begin
      check(reports[index] == {status, 44'd0, occasion, peer},
            $sformatf("report of peer %0d: %h, expected status %0d", peer, reports[index], status));
    end
  endtask

  // configure peers 0 to count-1 due every occasion
  task automatic configure_peers(input int count, input int profile_peer);
    logic [1:0] response;
    for (int peer = 0; peer < count; peer++) begin
      write_context(1'b0, 6'(peer), cfg_word(1'b1, 4'd0, 12'd0, 2'(peer), 12'(100 + peer), 8'(16 + peer),
                                             peer == profile_peer), response);
      check(response == OKAY, "configuration write");
      write_context(1'b1, 6'(peer), track_word(6'(peer)), response);
      check(response == OKAY, "tracking write");
    end
  endtask

  // profile window word n from the stand-in's entries
  function automatic logic [31:0] profile_window(input logic [5:0] peer, input int n);
    logic [31:0] word;
    for (int half = 0; half < 2; half++) begin
      logic [9:0] delay;
      logic [9:0] location;
      delay = 10'(2 * n + half);
      location = {<<{delay}};
      word[16 * half +: 16] = profile_entry(peer, {location[1:0], location[9:4]}, location[3:2]);
    end
    return word;
  endfunction

  //------------------------------------------------------------------
  // tests
  //------------------------------------------------------------------

  task automatic test_arming();
    logic [31:0] data;
    logic [1:0] response;
    $display("arming: zero words after reset");
    for (int peer = 0; peer < 64; peer += 9) begin
      context_expect(1'b0, 6'(peer), 57'd0, "ctx_cfg after reset");
      context_expect(1'b1, 6'(peer), 57'd0, "ctx_track after reset");
      read_expect(TABLE_WINDOW + 16'(8 * peer), 32'd0, "report table after reset");
      read_expect(TABLE_WINDOW + 16'(8 * peer + 4), 32'd0, "report table after reset");
    end
    for (int n = 0; n < 512; n += 61) begin
      read_expect(PROFILE_WINDOW + 16'(4 * n), 32'd0, "profile after reset");
    end
    read_expect(ID, 32'h5052_5331, "ID");

    $display("arming: ten peers, eight lanes, occasion 100");
    configure_peers(10, 3);
    write_ok(IRQ_ENABLE, 32'h7F);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd100);
    read_expect(NEXT_OCCASION, 32'h0001_0064, "armed for 100");
    wait_loaded(8'hFF);
    for (int peer = 0; peer < 8; peer++) begin
      check(loaded_track[peer] == track_word(6'(peer)), $sformatf("tracking word loaded for peer %0d", peer));
    end
    send_occasion(12'd100);
    wait_reports(10, 20000);
    check(reports[0] == {STATUS_DROPPED, 44'd0, 12'd100, 6'd8}, "peer 8 dropped first");
    check(reports[1] == {STATUS_DROPPED, 44'd0, 12'd100, 6'd9}, "peer 9 dropped second");
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd100, 8'(16 + peer));
    end
    wait_cycles(600);

    $display("arming: table, write-backs, profile and counters");
    for (int peer = 0; peer < 10; peer++) begin
      logic [63:0] word;
      word = reports[find_report(6'(peer), 12'd100)];
      read_expect(TABLE_WINDOW + 16'(8 * peer), word[31:0], "report table low");
      read_expect(TABLE_WINDOW + 16'(8 * peer + 4), word[63:32], "report table high");
      context_expect(1'b1, 6'(peer), (peer < 8) ? writeback_of(track_word(6'(peer)), 12'd100) : track_word(6'(peer)),
                     "write-back stored");
    end
    read_expect(PROFILE_STATUS, {4'd1, 2'd0, 1'b0, 1'b1, 6'd0, 12'd100, 6'd3}, "profile status");
    for (int n = 0; n < 512; n += 7) begin
      read_expect(PROFILE_WINDOW + 16'(4 * n), profile_window(6'd3, n), $sformatf("profile word %0d", n));
    end
    read_expect(DROP_COUNT, 32'd2, "DROP_COUNT");
    read_expect(REPORT_COUNT, 32'd10, "REPORT_COUNT");
    read_expect(MISMATCH_COUNT, 32'd0, "MISMATCH_COUNT");
    read_expect(FORMAT_COUNT, 32'd0, "FORMAT_COUNT");
    read_reg(IRQ_STATUS, data);
    check(data == 32'hd1, $sformatf("IRQ_STATUS 0x%02h, expected REPORT, DROPPED, PROFILE and COMPLETE", data));
    check(irq == 1'b1, "irq high");
    write_ok(IRQ_STATUS, 32'hd1);
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    read_expect(16'h040, {15'd0, 1'b1, 4'd0, 12'd100}, "COMPLETE_OCCASION after the drain");
    wait_cycles(4);
    check(irq == 1'b0, "irq low after clearing");

    $display("arming: peers 8 and 9 take lanes for occasion 101");
    wait_loaded(8'hFF);
    check(loaded_track[0] == writeback_of(track_word(6'd0), 12'd100), "peer 0 loaded its own write-back");
    reports.delete();
    send_occasion(12'd101);
    wait_reports(10, 20000);
    for (int peer = 0; peer < 10; peer++) begin
      check(find_report(6'(peer), 12'd101) >= 0, $sformatf("peer %0d reported for 101", peer));
    end
  endtask

  task automatic test_rearm();
    logic [31:0] data;
    $display("rearm: symbol 0 with a skipped number");
    configure_peers(8, -1);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd100);
    wait_loaded(8'hFF);
    send_occasion(12'd101);
    read_expect(MISMATCH_COUNT, 32'd1, "MISMATCH_COUNT");
    read_expect(NEXT_OCCASION, 32'h0001_0066, "re-armed to 102");
    check(reports.size() == 0, "nothing reported for 101");
    wait_loaded(8'hFF);
    send_occasion(12'd102);
    wait_reports(8, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd102, 8'(16 + peer));
    end

    $display("rearm: NEXT_OCCASION rewritten while armed");
    wait_loaded(8'hFF);
    read_expect(NEXT_OCCASION, 32'h0001_0067, "armed for 103");
    write_ok(NEXT_OCCASION, 32'd200);
    wait_loaded(8'hFF);
    reports.delete();
    send_occasion(12'd200);
    wait_reports(8, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd200, 8'(16 + peer));
    end

    $display("rearm: configuration reset while armed");
    wait_loaded(8'hFF);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    read_expect(CTRL, 32'd0, "enable cleared by the configuration reset");
    read_expect(NEXT_OCCASION, 32'h0001_00C9, "core keeps 201");
    read_reg(STATUS, data);
    check(data[15:8] == 8'h00, "lanes released");
    write_ok(CTRL, 32'd1);
    wait_loaded(8'hFF);
    reports.delete();
    send_occasion(12'd201);
    wait_reports(8, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd201, 8'(16 + peer));
    end

    $display("rearm: global enable falling while armed");
    wait_loaded(8'hFF);
    write_ok(CTRL, 32'd0);
    wait_loaded(8'h00);
    reports.delete();
    send_occasion(12'd202);
    wait_cycles(600);
    check(reports.size() == 0, "no reports while disabled");
    write_ok(CTRL, 32'd1);
    wait_loaded(8'hFF);
    send_occasion(12'd202);
    wait_reports(8, 20000);
  endtask

  task automatic test_ecc();
    logic [63:0] word;
    logic [1:0] response;
    logic [31:0] data;
    $display("ecc: single error in a data bit");
    configure_peers(8, -1);
    write_ok(ECC_INJECT_LO, 32'h0000_0008);
    write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd105, 8'd21, 1'b0), response);
    check(response == OKAY, "write with injection");
    read_expect(ECC_INJECT_LO, 32'd0, "injection cleared by the write");
    context_expect(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd105, 8'd21, 1'b0), "corrected read");
    read_expect(ECC_SINGLE_COUNT, 32'd1, "one single error");
    read_expect(ECC_LAST, 32'h0000_0005, "ECC_LAST peer 5 ctx_cfg");
    context_expect(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd105, 8'd21, 1'b0), "read after correction");
    read_expect(ECC_SINGLE_COUNT, 32'd1, "corrected word written back");

    $display("ecc: single errors in a check bit and in the parity bit");
    write_ok(ECC_INJECT_HI, 32'h0200_0000);
    write_context(1'b1, 6'd6, track_word(6'd6), response);
    context_expect(1'b1, 6'd6, track_word(6'd6), "check bit corrected");
    write_ok(ECC_INJECT_HI, 32'h8000_0000);
    write_context(1'b1, 6'd2, track_word(6'd2), response);
    context_expect(1'b1, 6'd2, track_word(6'd2), "parity bit corrected");
    read_expect(ECC_SINGLE_COUNT, 32'd3, "three single errors");
    read_expect(ECC_LAST, 32'h0000_0102, "ECC_LAST peer 2 ctx_track");

    $display("ecc: double error");
    write_ok(ECC_INJECT_LO, 32'h0000_0003);
    write_context(1'b1, 6'd7, track_word(6'd7), response);
    read_context(1'b1, 6'd7, word, response);
    check(response == SLVERR, "double error read gets SLVERR");
    check(word[31:0] == (track_word(6'd7)[31:0] ^ 32'd3), "stored low bits returned");
    read_expect(ECC_DOUBLE_COUNT, 32'd1, "one double error for both halves, read once");
    axi_read(TRACK_WINDOW + 16'd60, data, response);
    check((response == SLVERR) && (data[24:0] == track_word(6'd7)[56:32]), "lone high half of a double error");
    read_expect(ECC_DOUBLE_COUNT, 32'd2, "two double errors, one per read");
    read_expect(ECC_LAST, 32'h0000_0307, "ECC_LAST double in ctx_track peer 7");
    read_reg(IRQ_STATUS, data);
    check(data[1] & data[5], "ECC_DOUBLE and ECC_SINGLE causes");

    $display("ecc: double error in a due peer's words gives a context error");
    write_ok(ECC_INJECT_HI, 32'h0000_0300);
    write_context(1'b0, 6'd4, cfg_word(1'b1, 4'd0, 12'd0, 2'd0, 12'd104, 8'd20, 1'b0), response);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd50);
    wait_loaded(8'h3F);
    send_occasion(12'd50);
    wait_reports(8, 20000);
    check(reports[0] == {STATUS_CONTEXT_ERROR, 44'd0, 12'd50, 6'd4}, "peer 4 context error first");
    check(reports[1] == {STATUS_CONTEXT_ERROR, 44'd0, 12'd50, 6'd7}, "peer 7 context error second");
    for (int peer = 0; peer < 8; peer++) begin
      if ((peer != 4) && (peer != 7)) begin
        expect_processed(6'(peer), 12'd50, (peer == 5) ? 8'd21 : 8'(16 + peer));
      end
    end

    $display("ecc: scrub finds an error that no one reads");
    write_ok(CTRL, 32'd0);
    read_reg(ECC_SINGLE_COUNT, data);
    write_ok(ECC_INJECT_LO, 32'h0001_0000);
    write_context(1'b1, 6'd40, track_word(6'd40), response);
    wait_cycles(64 * 4096 + 100);
    read_expect(ECC_SINGLE_COUNT, data + 32'd1, "scrub corrected one error");
    read_expect(ECC_LAST, 32'h0000_0128, "ECC_LAST from the scrub");
    context_expect(1'b1, 6'd40, track_word(6'd40), "scrubbed word");
    read_expect(ECC_SINGLE_COUNT, data + 32'd1, "no error left after the scrub");
  endtask

  task automatic test_race();
    logic [1:0] response;
    logic [56:0] old_word;
    logic [56:0] new_word;
    $display("race: correction against a software write to the same word");
    write_ok(CTRL, 32'd1);
    for (int delay = 0; delay < 24; delay++) begin
      old_word = cfg_word(1'b0, 4'd3, 12'd5, 2'd2, 12'(delay), 8'd9, 1'b0);
      new_word = cfg_word(1'b0, 4'd4, 12'd6, 2'd3, 12'(700 + delay), 8'd10, 1'b1);
      write_ok(ECC_INJECT_LO, 32'h0000_1000);
      write_context(1'b0, 6'd5, old_word, response);
      axi_write(CFG_WINDOW + 16'd40, new_word[31:0], 4'hF, response);
      write_ok(NEXT_OCCASION, 32'(delay));
      repeat (delay) @(negedge cfg_clk);
      axi_write(CFG_WINDOW + 16'd44, {7'd0, new_word[56:32]}, 4'hF, response);
      check(response == OKAY, "racing write");
      wait_cycles(300);
      context_expect(1'b0, 6'd5, new_word, $sformatf("new word stands at delay %0d", delay));
    end
    $display("race: %0d corrections cancelled", corrections_cancelled);
    check(corrections_cancelled > 0, "some sweep hit the correction window");

    // Flip a stored bit of a running peer's ctx_track word once the scans
    // have read it, and read the word as its write-back comes in, so that
    // the read's correction meets the write-back at the write port.
    $display("race: correction against a lane write-back of the same word");
    return_delay = 60;
    configure_peers(1, -1);
    old_word = track_word(6'd0);
    write_ok(NEXT_OCCASION, 32'd1000);
    for (int delay = 0; delay < 40; delay++) begin
      logic [63:0] word;
      logic [11:0] occasion;
      occasion = 12'(1000 + delay);
      new_word = writeback_of(old_word, occasion);
      wait_loaded(8'h01);
      wait_cycles(delay % 2);
      fork
        send_occasion(occasion);
        begin
          while (!dut.u_engine0.lanes[0].finished) @(negedge clk);
          dut.u_context.g_file[1].u_file.u_macro.mem[0][9] ^= 1'b1;
          wait_cycles(50 + delay / 2);
          axi_read(TRACK_WINDOW, word[31:0], response);
          if (verbose) $display("  delay %0d: read done at %0d", delay, cycle);
        end
      join
      check((response == OKAY) && ((word[31:0] == old_word[31:0]) || (word[31:0] == new_word[31:0])),
            $sformatf("read at delay %0d: %h resp %0d, expected %h or %h", delay, word[31:0], response,
                      old_word[31:0], new_word[31:0]));
      wait_cycles(100);
      context_expect(1'b1, 6'd0, new_word, $sformatf("write-back stands at delay %0d", delay));
      old_word = new_word;
    end
    $display("race: %0d corrections met a write-back of their word", writeback_meetings);
    check(writeback_meetings > 0, "some sweep hit the write-back window");
    return_delay = 200;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    int okay_seen;
    $display("resets: core reset alone in mid-traffic");
    configure_peers(8, 2);
    write_ok(IRQ_ENABLE, 32'h7F);
    write_ok(ECC_INJECT_HI, 32'h0000_1234);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd300);
    wait_loaded(8'hFF);
    fork
      send_occasion(12'd300);
      wait_cycles(700);
    join_any
    disable fork;
    s_re_tvalid = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        int idle_cycles;
        wait_cycles(3);
        idle_cycles = 0;
        while (!s_re_tready) begin
          check(!m_rpt_tvalid, "no report offered during reset and clear");
          idle_cycles++;
          @(negedge clk);
        end
        check(idle_cycles > 256, $sformatf("s_re_tready low for %0d cycles over reset and clear", idle_cycles));
      end
      begin
        wait_cycles(5);
        rst_n = 1'b1;
        do begin
          axi_read(STATUS, data, response);
          check((response == OKAY) ? (data == 32'h1) : (data == 32'h0), "STATUS read during and after the clear");
        end while (response != OKAY);
      end
    join
    read_expect(CTRL, 32'd1, "configuration kept over a core reset");
    read_expect(ECC_INJECT_HI, 32'h0000_1234, "injection kept over a core reset");
    read_expect(NEXT_OCCASION, 32'd0, "core registers reset");
    for (int peer = 0; peer < 8; peer++) begin
      context_expect(1'b0, 6'(peer), 57'd0, "ctx_cfg cleared");
    end
    write_ok(ECC_INJECT_HI, 32'h0);

    $display("resets: configuration reset alone with an occasion in flight");
    reports.delete();
    configure_peers(8, 2);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd400);
    wait_loaded(8'hFF);
    send_occasion(12'd400);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr = ID;
    rready = 1'b1;
    repeat (3) begin
      @(negedge cfg_clk);
      check(!arready && !awready && !wready && !irq, "AXI4-Lite idle during the configuration reset");
    end
    cfg_rst_n = 1'b1;
    while (!arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge cfg_clk);
    check((rdata == 32'h5052_5331) && (rresp == OKAY), "read presented across the reset completes");
    @(negedge cfg_clk);
    rready = 1'b0;
    wait_reports(8, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd400, 8'(16 + peer));
    end
    read_expect(CTRL, 32'd0, "enable cleared");
    read_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE cleared");
    read_expect(NEXT_OCCASION, 32'h0001_0191, "core still armed for 401");
    wait_cycles(300);
    read_reg(STATUS, data);
    check(data[15:8] == 8'h00, "no lanes loaded while disabled");
    read_expect(PROFILE_STATUS, {4'd1, 2'd0, 1'b0, 1'b1, 6'd0, 12'd400, 6'd2}, "profile of peer 2 landed");
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    logic [1:0] response;
    $display("backpressure: report stream held while eight lanes return");
    return_gaps = 1'b1;
    configure_peers(10, 1);
    for (int peer = 0; peer < 10; peer++) begin
      write_context(1'b0, 6'(peer), cfg_word(1'b1, 4'd0, 12'd0, 2'(peer), 12'(100 + peer), 8'(16 + peer), 1'b1),
                    response);
    end
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd600);
    wait_loaded(8'hFF);
    tready_mode = 2;
    send_occasion(12'd600);
    wait_cycles(20000);
    check(reports.size() == 0, "nothing passes while tready is low");
    check(m_rpt_tvalid == 1'b1, "a report waits");
    check(ret_ready_low > 0, "engine 0 was held");
    tready_mode = 1;
    wait_reports(10, 40000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd600, 8'(16 + peer));
    end
    wait_cycles(2000);
    check(reports.size() == 10, "no extra reports");
    read_reg(PROFILE_STATUS, data);
    check((data[31:28] == 4'd8) && (data[24] == 1'b1), "eight profiles completed");
    read_expect(PROFILE_WINDOW + 16'd20, profile_window(6'(data[5:0]), 5), "last profile readable");
    tready_mode = 0;
    return_gaps = 1'b0;
  endtask

  task automatic test_period1();
    logic [1:0] response;
    logic [56:0] expected [8];
    $display("period1: write-backs carried across back-to-back occasions");
    return_delay = 40;
    configure_peers(8, -1);
    for (int peer = 0; peer < 8; peer++) begin
      expected[peer] = track_word(6'(peer));
    end
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd900);
    wait_loaded(8'hFF);
    for (int occasion = 900; occasion < 903; occasion++) begin
      send_occasion(12'(occasion));
      wait_cycles(1200);
      for (int peer = 0; peer < 8; peer++) begin
        expected[peer] = writeback_of(expected[peer], 12'(occasion));
        check(loaded_track[peer] == expected[peer],
              $sformatf("peer %0d loaded the write-back of %0d", peer, occasion));
      end
    end
    wait_reports(24, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      context_expect(1'b1, 6'(peer), expected[peer], "chained write-backs");
    end

    $display("period1: software write to a draining peer");
    return_delay = 3000;
    wait_loaded(8'hFF);
    reports.delete();
    send_occasion(12'd903);
    write_context(1'b1, 6'd3, track_word(6'd33), response);
    check(response == SLVERR, "write to a running peer refused");
    write_context(1'b1, 6'd20, track_word(6'd20), response);
    check(response == OKAY, "write to an idle peer stored");
    send_occasion(12'd904);
    wait_reports(16, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_early(6'(peer), 12'd904, STATUS_DROPPED);
      expect_processed(6'(peer), 12'd903, 8'(16 + peer));
    end
    context_expect(1'b1, 6'd3, writeback_of(expected[3], 12'd903), "refused write left the write-back");
    return_delay = 200;
  endtask

  // Present symbol 0 a set number of cycles after the assigner decides to
  // load peer 40, the second of two due peers. Its tracking beat follows one
  // cycle after that decision.
  task automatic test_lead();
    logic [1:0] response;
    int waits [3];
    int expected_wait;
    logic [11:0] occasion;
    $display("lead: symbol 0 from 0 to 18 cycles after the last load decision");
    return_delay = 40;
    configure_peers(1, -1);
    write_context(1'b0, 6'd40, cfg_word(1'b1, 4'd0, 12'd0, 2'd2, 12'd140, 8'd56, 1'b0), response);
    check(response == OKAY, "configuration write of peer 40");
    write_context(1'b1, 6'd40, track_word(6'd40), response);
    check(response == OKAY, "tracking write of peer 40");
    write_ok(CTRL, 32'd1);
    for (int offset = 0; offset <= 18; offset++) begin
      occasion = 12'(700 + offset);
      reports.delete();
      fork
        write_ok(NEXT_OCCASION, 32'(occasion));
        begin
          @(negedge clk);
          while (!dut.u_csr_core.arm_write) @(negedge clk);
          while (!(dut.u_assigner.load_cfg && (dut.u_assigner.scan_peer == 6'd40))) @(negedge clk);
          repeat (offset) @(negedge clk);
          stream_symbol(occasion, 3'd0, BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1, waits);
        end
      join
      for (int index = 1; index < 8; index++) begin
        send_symbol(occasion, 3'(index), BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1);
      end
      wait_reports(2, 4000);
      expect_processed(6'd0, occasion, 8'd16);
      // The symbol waits until 16 cycles after the tracking beat; at offset 0
      // it comes before that beat, which is then not sent.
      expected_wait = ((offset >= 1) && (offset <= 16)) ? 17 - offset : 0;
      check((waits[0] == 0) && (waits[1] == expected_wait) && (waits[2] == 0),
            $sformatf("offset %0d: beats waited %0d, %0d and %0d cycles, expected 0, %0d and 0", offset, waits[0],
                      waits[1], waits[2], expected_wait));
      if (offset == 0) begin
        expect_early(6'd40, occasion, STATUS_DROPPED);
      end else begin
        expect_processed(6'd40, occasion, 8'd56);
      end
      if (verbose) $display("  offset %0d: second beat waited %0d cycles", offset, waits[1]);
      wait_cycles(200);
    end
    // Symbol 0 is taken 16 cycles after the tracking beat is decided. Both
    // then pass two registers, the tracking beat the assigner's and the
    // context tap's, the symbol the ingress register and the broadcast tap.
    check(lead_least == 16, $sformatf("least lead at a start %0d cycles, expected 16", lead_least));

    $display("lead: other symbols pass a fresh tracking beat");
    fork
      write_ok(NEXT_OCCASION, 32'd800);
      begin
        @(negedge clk);
        while (!dut.u_csr_core.arm_write) @(negedge clk);
        while (!(dut.u_assigner.load_track && (dut.u_assigner.scan_peer == 6'd40))) @(negedge clk);
        stream_symbol(12'd800, 3'd1, BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1, waits);
      end
    join
    check((waits[0] == 0) && (waits[1] == 0) && (waits[2] == 0),
          $sformatf("symbol 1 waited %0d, %0d and %0d cycles", waits[0], waits[1], waits[2]));
    fork
      write_ok(NEXT_OCCASION, 32'd801);
      begin
        @(negedge clk);
        while (!dut.u_csr_core.arm_write) @(negedge clk);
        while (!(dut.u_assigner.load_track && (dut.u_assigner.scan_peer == 6'd40))) @(negedge clk);
        stream_symbol(12'd900, 3'd0, BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1, waits);
      end
    join
    check((waits[0] == 0) && (waits[1] == 0) && (waits[2] == 3),
          $sformatf("symbol 0 of another number: beats waited %0d, %0d and %0d cycles, expected the re-arm's 0, 0 and 3",
                    waits[0], waits[1], waits[2]));
    read_expect(NEXT_OCCASION, 32'h0001_0385, "re-armed to 901");
    return_delay = 200;
  endtask

  // Every third peer is due, so that the peers left without a lane lie in
  // every group of the report pick; three of them have a double error.
  task automatic test_order();
    logic [1:0] response;
    logic [5:0] loaded_peers [$];
    logic [5:0] early_peers [$];
    logic [1:0] early_status [$];
    int drops;
    $display("order: dropped and context-error peers over all 64");
    drops = 0;
    for (int peer = 0; peer < 64; peer += 3) begin
      bit cfg_error;
      bit track_error;
      cfg_error = (peer == 30);
      track_error = (peer == 6) || (peer == 45);
      if (cfg_error) write_ok(ECC_INJECT_HI, 32'h0000_0300);
      write_context(1'b0, 6'(peer), cfg_word(1'b1, 4'd0, 12'd0, 2'(peer), 12'(100 + peer), 8'(peer), 1'b0), response);
      check(response == OKAY, "configuration write");
      if (track_error) write_ok(ECC_INJECT_LO, 32'h0000_0003);
      write_context(1'b1, 6'(peer), track_word(6'(peer)), response);
      check(response == OKAY, "tracking write");
      if (cfg_error || track_error) begin
        early_peers.push_back(6'(peer));
        early_status.push_back(STATUS_CONTEXT_ERROR);
      end else if (loaded_peers.size() < LANES) begin
        loaded_peers.push_back(6'(peer));
      end else begin
        early_peers.push_back(6'(peer));
        early_status.push_back(STATUS_DROPPED);
        drops++;
      end
    end
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd77);
    wait_loaded(8'hFF);
    send_occasion(12'd77);
    wait_reports(early_peers.size() + LANES, 20000);
    for (int index = 0; index < early_peers.size(); index++) begin
      check((index < reports.size()) && (reports[index] == {early_status[index], 44'd0, 12'd77, early_peers[index]}),
            $sformatf("early report %0d: %h, expected peer %0d status %0d", index,
                      (index < reports.size()) ? reports[index] : 64'd0, early_peers[index], early_status[index]));
    end
    foreach (loaded_peers[index]) begin
      expect_processed(loaded_peers[index], 12'd77, 8'(loaded_peers[index]));
    end
    read_expect(DROP_COUNT, 32'(drops), "DROP_COUNT");
    read_expect(REPORT_COUNT, 32'(early_peers.size() + LANES), "REPORT_COUNT");
  endtask

  // Watch a symbol 0 that starts lanes against a re-arm near it: the cycle
  // of each, where the re-arm found the scan, and the stream's stalls.
  bit finish_watch = 1'b0;
  int watch_cycle = 0;
  int start_seen = -1;
  int trigger_seen = -1;
  int trigger_phase = 0;
  bit trigger_reporting = 1'b0;
  int stall_cycles = 0;

  // Sampled at the rising edge, since the configuration domain's enable
  // changes at a falling edge of clk in this bench.
  always @(posedge clk) begin
    if (finish_watch) begin
      watch_cycle++;
      if (dut.u_assigner.start_now && (start_seen < 0)) begin
        start_seen = watch_cycle;
      end
      if (dut.u_assigner.trigger_now && (trigger_seen < 0)) begin
        trigger_seen = watch_cycle;
        trigger_phase = int'(dut.u_assigner.phase);
        trigger_reporting = dut.u_assigner.scan_reporting;
      end
    end
  end

  always @(posedge clk) begin
    if (finish_watch && s_re_tvalid && !s_re_tready) begin
      stall_cycles++;
    end
  end

  // One occasion of forty due peers, eight of them in lanes, whose symbol 0
  // comes while the scan is at peer 16. A re-arm follows (or, at a lag of
  // -1, comes in the cycle in which the symbol's first beat is accepted, so
  // that the lanes start while the stream drains). Every due peer must be
  // reported once for the occasion, and the re-arm must then take effect.
  task automatic finish_case(input int cause, input int offset, inout logic [11:0] number, inout int drops,
                             inout int total, output int lag);
    logic [31:0] data;
    logic [11:0] rewrite;
    int waited;
    string what;
    what = $sformatf("%s launched %0d cycles after symbol 0", (cause == 0) ? "NEXT_OCCASION write"
                     : (cause == 1) ? "enable falling" : "configuration reset", offset);
    rewrite = number + 12'd7;
    waited = 0;
    while (!((dut.u_assigner.phase == 3'd1) && (dut.u_assigner.scan_peer == 6'd16) && !dut.u_assigner.scan_reporting
             && (dut.lanes_loaded == 8'hFF)) && (waited < 100000)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 100000, {what, ": the scan never passed peer 16 with every lane loaded"});
    @(negedge cfg_clk);
    reports.delete();
    start_seen = -1;
    trigger_seen = -1;
    stall_cycles = 0;
    watch_cycle = 0;
    finish_watch = 1'b1;
    fork
      begin
        repeat ((offset < 0) ? -offset : 0) @(negedge clk);
        for (int index = 0; index < 8; index++) begin
          int waits [3];
          stream_symbol(number, 3'(index), BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1, waits);
        end
      end
      begin
        repeat ((offset > 0) ? offset : 0) @(negedge clk);
        case (cause)
          0: write_ok(NEXT_OCCASION, 32'(rewrite));
          1: write_ok(CTRL, 32'd0);
          default: begin
            @(negedge cfg_clk);
            cfg_rst_n = 1'b0;
            repeat (3) @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
          end
        endcase
      end
    join
    wait_reports(40, 20000);
    wait_cycles(300);
    finish_watch = 1'b0;
    lag = trigger_seen - start_seen;
    if (verbose) $display("  %s: re-arm %0d cycles after the start, in phase %0d, reporting %b (%0d %0d)", what, lag,
                          trigger_phase, trigger_reporting, start_seen, trigger_seen);
    check((start_seen > 0) && (trigger_seen > 0) && (lag >= -1),
          $sformatf("%s: start at %0d, re-arm at %0d, the re-arm must not come before the start", what, start_seen,
                    trigger_seen));

    // dropped peers first and in order, then the lanes' reports
    check(reports.size() == 40, $sformatf("%s: %0d reports, expected 40", what, reports.size()));
    for (int peer = 8; peer < 40; peer++) begin
      check((peer - 8 < reports.size()) && (reports[peer - 8] == {STATUS_DROPPED, 44'd0, number, 6'(peer)}),
            $sformatf("%s: report %0d is %h, expected peer %0d dropped", what, peer - 8,
                      (peer - 8 < reports.size()) ? reports[peer - 8] : 64'd0, peer));
    end
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), number, 8'(16 + peer));
    end
    check(stall_cycles == 3, $sformatf("%s: the stream stalled %0d cycles, expected the re-arm's 3", what,
                                       stall_cycles));
    drops += 32;
    total += 40;
    read_expect(DROP_COUNT, 32'(drops), {what, ": DROP_COUNT"});
    read_expect(REPORT_COUNT, 32'(total), {what, ": REPORT_COUNT"});

    // the re-arm has taken effect
    if (cause == 0) begin
      read_expect(NEXT_OCCASION, {15'd0, 1'b1, 4'd0, rewrite}, {what, ": armed for the written number"});
      number = rewrite;
    end else begin
      read_expect(NEXT_OCCASION, {15'd0, 1'b1, 4'd0, number + 12'd1}, {what, ": armed for the next occasion"});
      read_expect(CTRL, 32'd0, {what, ": enable cleared"});
      read_reg(STATUS, data);
      check(data[15:8] == 8'h00, $sformatf("%s: lanes loaded 0x%02h while disabled", what, data[15:8]));
      write_ok(CTRL, 32'd1);
      number = number + 12'd1;
    end
  endtask

  task automatic test_finish();
    logic [11:0] number;
    int drops;
    int total;
    int lag;
    bit drain_start [3];
    bit same_cycle [3];
    int paused [3];
    int first_cause, low, high;
    $display("finish: re-arms right after a symbol 0 that the scan has not caught up with");
    configure_peers(40, -1);
    write_ok(CTRL, 32'd1);
    number = 12'd1200;
    write_ok(NEXT_OCCASION, 32'(number));
    drops = 0;
    total = 0;
    // The re-arm reaches the assigner a fixed number of cycles after its
    // launch, which depends on the cause. A first case launched with the
    // stream measures that lag; the sweep then launches the re-arm so that
    // it comes from one cycle before the start (a NEXT_OCCASION write, which
    // leaves the block active while the stream drains) or in the start's
    // cycle (enable falling and a configuration reset, which make it
    // inactive at once, so that an earlier one prevents the start) to ten
    // cycles after it.
    first_cause = 0;
    void'($value$plusargs("cause=%d", first_cause));
    for (int cause = first_cause; cause < 3; cause++) begin
      drain_start[cause] = 1'b0;
      same_cycle[cause] = 1'b0;
      paused[cause] = 0;
      finish_case(cause, 0, number, drops, total, lag);
      low = ((cause == 0) ? -1 : 0) - lag;
      high = low + 11;
      for (int offset = low; offset <= high; offset++) begin
        finish_case(cause, offset, number, drops, total, lag);
        drain_start[cause] |= (lag == -1);
        same_cycle[cause] |= (lag == 0);
        paused[cause] += ((trigger_phase == 1) && (trigger_reporting || (lag <= 0)));
      end
      $display("finish: cause %0d, re-arm in the start's cycle %0d, while the stream drained %0d, %0d scans paused",
               cause, same_cycle[cause], drain_start[cause], paused[cause]);
      check((drain_start[cause] || (cause != 0)) && same_cycle[cause] && (paused[cause] >= 10),
            $sformatf("cause %0d: the sweep missed a lag of -1 or 0, or paused only %0d scans", cause, paused[cause]));
    end
  endtask

  // A ctx_cfg write must take effect for every occasion that starts after
  // its response, and never for one that has started.
  task automatic test_cfgwrite();
    logic [1:0] response;
    logic [31:0] data;
    int outcome [3];
    logic [1:0] first_response;
    $display("cfgwrite: a loaded peer given a new configuration");
    configure_peers(8, -1);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd100);
    wait_loaded(8'hFF);
    write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd555, 8'd99, 1'b0), response);
    check(response == OKAY, "write to a loaded peer's ctx_cfg accepted");
    write_context(1'b0, 6'd6, cfg_word(1'b0, 4'd0, 12'd0, 2'd2, 12'd106, 8'd22, 1'b0), response);
    check(response == OKAY, "disabling a loaded peer accepted");
    wait_loaded(8'h7F);
    send_occasion(12'd100);
    wait_reports(7, 20000);
    expect_processed(6'd5, 12'd100, 8'd99);
    check(find_report(6'd6, 12'd100) < 0, "disabled peer not reported");
    for (int peer = 0; peer < 8; peer++) begin
      if ((peer != 5) && (peer != 6)) begin
        expect_processed(6'(peer), 12'd100, 8'(16 + peer));
      end
    end

    $display("cfgwrite: a running peer refuses a new configuration");
    return_delay = 3000;
    wait_loaded(8'h7F);
    reports.delete();
    fork
      send_occasion(12'd101);
      begin
        wait_cycles(400);
        write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, 8'd77, 1'b0), response);
        check(response == SLVERR, "write to a running peer's ctx_cfg refused");
      end
    join
    context_expect(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd555, 8'd99, 1'b0), "refused write left ctx_cfg");
    wait_reports(7, 20000);
    expect_processed(6'd5, 12'd101, 8'd99);
    do begin
      read_reg(STATUS, data);
    end while (data[23:16] != 8'h00);
    write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, 8'd77, 1'b0), response);
    check(response == OKAY, "write after the write-back accepted");
    wait_loaded(8'h7F);
    reports.delete();
    send_occasion(12'd102);
    wait_reports(7, 20000);
    expect_processed(6'd5, 12'd102, 8'd77);
    return_delay = 200;

    $display("cfgwrite: writes that meet the start of an occasion");
    outcome = '{0, 0, 0};
    for (int delay = -20; delay < 120; delay += 4) begin
      logic [7:0] threshold_old;
      logic [7:0] threshold_new;
      logic [11:0] occasion;
      int index;
      threshold_old = 8'(100 + delay - 4);
      threshold_new = 8'(100 + delay);
      occasion = 12'(150 + delay);
      if (delay == -20) begin
        write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, threshold_old, 1'b0), response);
      end
      wait_cycles(600);
      read_reg(NEXT_OCCASION, data);
      write_ok(NEXT_OCCASION, 32'(occasion));
      wait_loaded(8'h7F);
      reports.delete();
      fork
        begin
          wait_cycles(delay);
          send_occasion(occasion);
        end
        begin
          wait_cycles(-delay);
          write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, threshold_new, 1'b0), response);
        end
      join
      wait_reports(7, 20000);
      index = find_report(6'd5, occasion);
      check(index >= 0, $sformatf("peer 5 reported once at delay %0d", delay));
      first_response = response;
      if (response == OKAY) begin
        check((index >= 0) && ((reports[index] == report_of(6'd5, occasion, threshold_new))
                               || (reports[index] == {STATUS_DROPPED, 44'd0, occasion, 6'd5})),
              $sformatf("accepted write at delay %0d: report of the new word or a drop", delay));
      end else begin
        check((index >= 0) && (reports[index] == report_of(6'd5, occasion, threshold_old)),
              $sformatf("refused write at delay %0d: report of the old word", delay));
        write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, threshold_new, 1'b0), response);
        while (response != OKAY) begin
          wait_cycles(100);
          write_context(1'b0, 6'd5, cfg_word(1'b1, 4'd0, 12'd0, 2'd1, 12'd556, threshold_new, 1'b0), response);
        end
      end
      if (verbose) $display("  delay %0d: response %0d report %h", delay, first_response, reports[index]);
      if (first_response != OKAY) outcome[2]++;
      else if ((index >= 0) && (reports[index][63:62] == STATUS_DROPPED)) outcome[1]++;
      else outcome[0]++;
    end
    $display("cfgwrite: %0d writes applied, %0d applied with the peer dropped, %0d refused", outcome[0], outcome[1],
             outcome[2]);
    check((outcome[0] > 0) && (outcome[1] > 0) && (outcome[2] > 0), "the sweep met every outcome");
  endtask

  // Writes during the clear after a core reset get SLVERR and leave no trace;
  // every write that gets OKAY, however early, survives the clear.
  task automatic test_clear();
    logic [1:0] response;
    logic [1:0] high_response;
    logic [31:0] data;
    logic [56:0] word [64];
    bit stored [64];
    int refused;
    int accepted;
    $display("clear: context writes from the first cycle after a core reset");
    for (int round = 0; round < 4; round++) begin
      rst_n = 1'b0;
      wait_cycles(6 + round);
      rst_n = 1'b1;
      refused = 0;
      accepted = 0;
      for (int peer = 63; peer >= 0; peer--) begin
        word[peer] = cfg_word(1'b0, 4'(peer), 12'(peer * 37 + round), 2'(peer), 12'(peer + 64 * round), 8'(peer), 1'b1);
        stored[peer] = 1'b0;
        axi_write(CFG_WINDOW + 16'(8 * peer), word[peer][31:0], 4'hF, response);
        if (response == OKAY) begin
          axi_write(CFG_WINDOW + 16'(8 * peer + 4), {7'd0, word[peer][56:32]}, 4'hF, high_response);
          stored[peer] = (high_response == OKAY);
        end
        if (stored[peer]) accepted++;
        else refused++;
        if (dut.ready !== 1'b1) begin
          check(!stored[peer], $sformatf("write to peer %0d accepted before the clear ended", peer));
        end
      end
      $display("clear: round %0d, %0d writes refused during the clear, %0d accepted", round, refused, accepted);
      check((refused > 0) && (accepted > 0), "writes met both the clear and its end");
      wait_cycles(300);
      for (int peer = 0; peer < 64; peer++) begin
        context_expect(1'b0, 6'(peer), stored[peer] ? word[peer] : 57'd0, $sformatf("round %0d", round));
      end
      read_reg(STATUS, data);
      check(data[0] == 1'b1, "STATUS.ready after the clear");
    end
    send_symbol(12'd5, 3'd0, BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1);
  endtask

  // A 64-bit word read as two halves must come from one version of it.
  task automatic test_halves();
    logic [1:0] response;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] old_report;
    logic [56:0] old_track;
    $display("halves: report table and ctx_track read across a new occasion");
    return_delay = 600;
    configure_peers(8, -1);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd100);
    wait_loaded(8'hFF);
    send_occasion(12'd100);
    wait_reports(8, 20000);
    old_report = reports[find_report(6'd0, 12'd100)];
    wait_loaded(8'hFF);
    wait_cycles(400);
    old_track = writeback_of(track_word(6'd1), 12'd100);
    send_occasion(12'd101);
    axi_read(TABLE_WINDOW, low, response);
    check((response == OKAY) && (low == old_report[31:0]), "report low half before the new report");
    axi_read(TRACK_WINDOW + 16'd8, low, response);
    check((response == OKAY) && (low == old_track[31:0]), "ctx_track low half before the write-back");
    while (find_report(6'd1, 12'd101) < 0) @(negedge clk);
    wait_cycles(100);
    axi_read(TRACK_WINDOW + 16'd12, high, response);
    check((response == OKAY) && (high == {7'd0, old_track[56:32]}),
          $sformatf("ctx_track high half %h after a write-back, expected the old %h", high, old_track[56:32]));
    axi_read(TABLE_WINDOW, low, response);
    axi_read(TABLE_WINDOW + 16'd4, high, response);
    check((response == OKAY) && ({high, low} == reports[find_report(6'd0, 12'd101)]), "new report read whole");

    $display("halves: a high half read alone, or after another word's low half, is fresh");
    axi_read(TRACK_WINDOW + 16'd12, high, response);
    check(high == {7'd0, writeback_of(old_track, 12'd101)[56:32]}, "lone high half read afresh");
    axi_read(TABLE_WINDOW + 16'd16, low, response);
    axi_read(TABLE_WINDOW + 16'd4, high, response);
    check(high == reports[find_report(6'd0, 12'd101)][63:32], "high half of another word read afresh");

    $display("halves: report table low half read before a new report, high half after it");
    wait_loaded(8'hFF);
    old_report = reports[find_report(6'd0, 12'd101)];
    send_occasion(12'd102);
    axi_read(TABLE_WINDOW, low, response);
    while (find_report(6'd0, 12'd102) < 0) @(negedge clk);
    wait_cycles(20);
    axi_read(TABLE_WINDOW + 16'd4, high, response);
    check({high, low} == old_report,
          $sformatf("report table read %h across a new report, expected the old %h", {high, low}, old_report));
    return_delay = 200;
  endtask

  // The demodulator restarts after symbol 3 of occasion 10 with symbol 0 of
  // occasion 11, the armed number. The running lanes must give up occasion 10
  // and keep their tracking words, and occasion 12 must run as usual.
  task automatic test_abort();
    int count;
    $display("abort: stream restarts after symbol 3 with the next occasion");
    configure_peers(8, -1);
    write_ok(CTRL, 32'd1);
    write_ok(NEXT_OCCASION, 32'd10);
    wait_loaded(8'hFF);
    for (int index = 0; index < 4; index++) begin
      send_symbol(12'd10, 3'(index), BEATS_PER_SYMBOL, BEATS_PER_SYMBOL - 1);
    end
    send_occasion(12'd11);
    wait_reports(8, 20000);
    wait_cycles(2000);
    count = 0;
    for (int peer = 0; peer < 8; peer++) begin
      expect_early(6'(peer), 12'd11, STATUS_DROPPED);
      count += (find_report(6'(peer), 12'd10) >= 0);
      context_expect(1'b1, 6'(peer), track_word(6'(peer)), "tracking word kept over the cut occasion");
    end
    check(count == 0, $sformatf("%0d reports of the cut occasion", count));
    check(reports.size() == 8, $sformatf("%0d reports, expected the 8 drops of occasion 11", reports.size()));
    read_expect(FORMAT_COUNT, 32'd1, "one format error");
    read_expect(REPORT_COUNT, 32'd8, "REPORT_COUNT");

    $display("abort: the next occasion runs on the kept words");
    wait_loaded(8'hFF);
    for (int peer = 0; peer < 8; peer++) begin
      check(loaded_track[peer] == track_word(6'(peer)), $sformatf("peer %0d loaded its own word", peer));
    end
    reports.delete();
    send_occasion(12'd12);
    wait_reports(8, 20000);
    for (int peer = 0; peer < 8; peer++) begin
      expect_processed(6'(peer), 12'd12, 8'(16 + peer));
    end
    wait_cycles(600);
    for (int peer = 0; peer < 8; peer++) begin
      context_expect(1'b1, 6'(peer), writeback_of(track_word(6'(peer)), 12'd12), "write-back of occasion 12");
    end
  endtask

  // Peers 0 to 7 are loaded for occasion 10, then NEXT_OCCASION is rewritten
  // to 20, for which only peer 0 is due. The other seven lanes must drop
  // their loads, so occasion 20 starts one lane and reports one peer.
  task automatic test_rewrite();
    logic [1:0] response;
    logic [31:0] data;
    $display("rewrite: NEXT_OCCASION moved to an occasion with one due peer");
    configure_peers(8, -1);
    for (int peer = 1; peer < 8; peer++) begin
      write_context(1'b0, 6'(peer), cfg_word(1'b1, 4'd4, 12'd10, 2'(peer), 12'(100 + peer), 8'(16 + peer), 1'b0),
                    response);
    end
    write_ok(CTRL, 32'd1);
    for (int round = 0; round < 6; round++) begin
      int starts;
      write_ok(NEXT_OCCASION, 32'(10 + 16 * round));
      wait_loaded(8'hFF);
      write_ok(NEXT_OCCASION, 32'(20 + 16 * round));
      wait_loaded(8'h01);
      starts = start_count;
      reports.delete();
      wait_cycles(2 * round);
      send_occasion(12'(20 + 16 * round));
      wait_reports(1, 20000);
      wait_cycles(2000);
      check(start_count == starts + 1, $sformatf("round %0d: %0d lanes started, expected 1", round, start_count - starts));
      check(reports.size() == 1, $sformatf("round %0d: %0d reports, expected 1", round, reports.size()));
      expect_processed(6'd0, 12'(20 + 16 * round), 8'd16);
      read_reg(STATUS, data);
      check(data[23:16] == 8'h00, "no lane left busy");
    end
  endtask

  task automatic test_format();
    $display("format: wrong lengths and indices");
    write_ok(IRQ_ENABLE, 32'h04);
    send_symbol(12'd5, 3'd0, 153, 152);
    send_symbol(12'd5, 3'd1, 100, 99);
    send_symbol(12'd5, 3'd3, 153, 152);
    send_symbol(12'd5, 3'd4, 160, 159);
    send_symbol(12'd5, 3'd5, 153, 152);
    read_expect(FORMAT_COUNT, 32'd3, "three format errors");
    check(irq == 1'b1, "FORMAT raises irq");
  endtask

  initial begin
    string name;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", name)) begin
      name = "arming";
    end
    $display("top unit test %s", name);
    reset_both();
    case (name)
      "arming": test_arming();
      "rearm": test_rearm();
      "ecc": test_ecc();
      "race": test_race();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "period1": test_period1();
      "format": test_format();
      "lead": test_lead();
      "order": test_order();
      "finish": test_finish();
      "cfgwrite": test_cfgwrite();
      "clear": test_clear();
      "halves": test_halves();
      "abort": test_abort();
      "rewrite": test_rewrite();
      default: check(1'b0, {"unknown test ", name});
    endcase
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (writeback_latency[engine] != 0) begin
        $display("write-back latency, engine %0d: %0d to %0d cycles from its port to ctx_track", engine,
                 writeback_latency[engine], writeback_latency_most[engine]);
      end
    end
    if (start_count != 0) begin
      $display("lanes started %0d times, the least lead %0d cycles at the engine ports", start_count, lead_least);
    end
    if (context_meetings != 0) begin
      $display("context beats beside the first beat of a symbol 0: %0d", context_meetings);
    end
    check((decode_errors == 0) && (decode_beats > 0),
          $sformatf("registered decode of %0d beats, %0d wrong", decode_beats, decode_errors));
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("TEST PASS %s", name);
    end else begin
      $display("TEST FAIL %s", name);
    end
    $finish;
  end

  // stop a hung test
  longint timeout_ns = 20_000_000;
  initial begin
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    #(timeout_ns * 1ns);
    $display("  state at timeout: phase %0d step %0d armed %0d enabled %0d tready %0d ready %0d lanes %b/%b",
             dut.u_assigner.phase, dut.u_assigner.step, dut.u_assigner.armed, dut.u_assigner.enabled,
             s_re_tready, dut.ready, dut.lanes_loaded, dut.lanes_busy);
    $display("  csr: state %0d aw %0d w %0d ar %0d awready %0d wready %0d bvalid %0d request %0d ack %0d core state %0d",
             dut.u_csr.state, dut.u_csr.aw_held, dut.u_csr.w_held, dut.u_csr.ar_held, awready, wready, bvalid,
             dut.u_csr.request, dut.u_csr.core_ack, dut.u_csr_core.state);
    $display("TEST FAIL timeout");
    $finish;
  end

endmodule
