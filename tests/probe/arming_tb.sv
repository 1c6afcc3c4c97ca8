// Probe: re-arm races against symbol 0, the scan and the lead hold
`timescale 1ns/100fs
module arming_tb;
  `include "probe_harness.svh"

  localparam logic [11:0] PROFILES = 12'h005;
  localparam int REPORT_LIMIT = 16000;
  report_set_t reference;
  logic [11:0] occasion = 12'd500;

  // release what is loaded, wait for the lanes, and restore the tracking words
  task automatic prepare();
    logic [31:0] status;
    int polls;
    write_reg(CTRL_ADDR, 0);
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while (status[23:8] != 0 && polls < 4000);
    if (status[23:8] != 0) fail($sformatf("lanes never became free: STATUS 0x%08h", status));
    for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_TRACK_BASE, peer, peer_words[PEERS + peer][56:0]);
    write_reg(CTRL_ADDR, 1);
  endtask

  task automatic wait_loaded(input logic [7:0] lanes, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while (status[15:8] != lanes && polls < 2000);
    if (status[15:8] != lanes) fail($sformatf("%s: STATUS 0x%08h never showed lanes 0x%02h loaded", what, status, lanes));
  endtask

  // Every due peer gets one report: the reference's, or dropped.
  task automatic check_occasion(input logic [11:0] number, input string what, input bit exact);
    report_set_t got;
    int wrong;
    wait_reports(number, 12, REPORT_LIMIT);
    repeat (200) @(negedge clk);
    got = reports_of(number);
    if (exact) begin
      wrong = compare_sets(got, reference, what);
    end else begin
      wrong = 0;
      foreach (reference[peer]) begin
        if (!got.exists(peer)) begin
          wrong++;
          fail($sformatf("%s: no report for peer %0d", what, peer));
        end else if (got[peer] !== reference[peer] && got[peer] !== {2'd2, 56'd0, 6'(peer)}) begin
          wrong++;
          fail($sformatf("%s: peer %0d reported %s, expected %s or dropped", what, peer, report_text(got[peer]),
                         report_text(reference[peer])));
        end
      end
      foreach (got[key]) if (!reference.exists(key)) begin
        wrong++;
        fail($sformatf("%s: unexpected report %s", what, report_text(got[key])));
      end
    end
  endtask

  // a clean occasion after a disturbance must match the reference
  task automatic clean_occasion(input string what);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded(8'hFF, what);
    send_occasion(0, occasion);
    check_occasion(occasion, {what, ", clean occasion after it"}, 1'b1);
    occasion++;
  endtask

  // symbol 0 at every point of the scan that loads the lanes
  task automatic symbol_during_scan(input int delay);
    string what;
    what = $sformatf("symbol 0 %0d cycles after arming", delay);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    repeat (delay) @(negedge clk);
    send_occasion(0, occasion);
    check_occasion(occasion, what, 1'b0);
    clean_occasion(what);
  endtask

  // rewrite of the armed number racing the symbol 0 it was armed for
  task automatic rewrite_race(input int delay, input int phase);
    logic [1:0] resp;
    logic [31:0] value;
    string what;
    what = $sformatf("NEXT_OCCASION rewrite, symbol 0 %0d cycles later, AXI phase %0d", delay, phase);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded(8'hFF, what);
    axi_phase = phase;
    fork
      axi_write(NEXT_OCCASION_ADDR, 32'(occasion), 4'hF, resp);
      begin
        repeat (delay) @(negedge clk);
        send_occasion(0, occasion);
      end
    join
    axi_phase = 0;
    check_occasion(occasion, what, 1'b0);
    read_reg(NEXT_OCCASION_ADDR, value);
    if (!value[16] || (value[11:0] != occasion && value[11:0] != occasion + 12'd1)) begin
      fail($sformatf("%s: NEXT_OCCASION 0x%08h afterwards", what, value));
    end
    clean_occasion(what);
  endtask

  // the enable falls, or the configuration domain is reset, while lanes load
  task automatic interrupt_scan(input int delay, input bit by_reset);
    string what;
    what = $sformatf("%s %0d cycles after arming", by_reset ? "cfg reset" : "enable falling", delay);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    repeat (delay) @(negedge clk);
    if (by_reset) begin
      cfg_rst_n = 1'b0;
      repeat (8) @(negedge clk);
      @(posedge cfg_clk);
      @(negedge clk);
      cfg_rst_n = 1'b1;
      repeat (4) @(posedge cfg_clk);
    end else begin
      write_reg(CTRL_ADDR, 0);
    end
    write_reg(CTRL_ADDR, 1);
    wait_loaded(8'hFF, what);
    send_occasion(0, occasion);
    check_occasion(occasion, what, 1'b1);
    occasion++;
  endtask

  // Symbol 0 arrives once every lane is loaded but before the scan has
  // reached the last peers, and the enable falls or the configuration domain
  // is reset right after it. The occasion runs, so each due peer must still
  // be reported.
  task automatic stop_after_start(input bit by_reset, input int delay);
    string what;
    what = $sformatf("%s %0d cycles after symbol 0 of a scan still running", by_reset ? "cfg reset" : "enable falling",
                     delay);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded(8'hFF, what);
    fork
      send_occasion(0, occasion);
      begin
        repeat (delay) @(negedge clk);
        if (by_reset) begin
          cfg_rst_n = 1'b0;
          repeat (8) @(negedge clk);
          cfg_rst_n = 1'b1;
          repeat (4) @(posedge cfg_clk);
        end else begin
          write_reg(CTRL_ADDR, 0);
        end
      end
    join
    check_occasion(occasion, what, 1'b1);
    occasion++;
  endtask

  // symbol 0 of another number while lanes load
  task automatic mismatch_during_scan(input int delay);
    logic [31:0] value;
    string what;
    what = $sformatf("mismatching symbol 0 %0d cycles after arming", delay);
    prepare();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    repeat (delay) @(negedge clk);
    send_symbol(0, 0, occasion + 12'd40, 0, BEATS);
    read_reg(NEXT_OCCASION_ADDR, value);
    if (value[16:0] != {1'b1, 4'd0, occasion + 12'd41}) fail($sformatf("%s: NEXT_OCCASION 0x%08h", what, value));
    clean_occasion(what);
  endtask

  initial begin
    test_name = "arming";
    watchdog_limit = 12000000;
    load_data();
    power_up();
    program_probe_peers(PROFILES);
    write_reg(CTRL_ADDR, 1);
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded(8'hFF, "reference");
    send_occasion(0, occasion);
    wait_reports(occasion, 12, REPORT_LIMIT);
    repeat (200) @(negedge clk);
    reference = reports_of(occasion);
    note($sformatf("reference occasion: %0d reports", reference.size()));
    if (reference.size() != 12) fail("reference occasion does not report twelve peers");
    occasion++;

    for (int delay = 8; delay <= 40; delay += 8) begin
      stop_after_start(1'b0, delay);
      stop_after_start(1'b1, delay);
    end
    note("stops right after a start done");
    for (int delay = 0; delay <= 90; delay++) symbol_during_scan(delay);
    note("symbol 0 during the scan done");
    for (int phase = 0; phase < 3; phase += 2) begin
      for (int delay = 0; delay <= 16; delay++) rewrite_race(delay, phase);
    end
    note("rewrite races done");
    for (int delay = 0; delay <= 80; delay += 4) interrupt_scan(delay, 1'b0);
    for (int delay = 0; delay <= 80; delay += 4) interrupt_scan(delay, 1'b1);
    note("enable and reset during the scan done");
    for (int delay = 0; delay <= 80; delay += 5) mismatch_during_scan(delay);
    finish_bench();
  end
endmodule
