// Probe: malformed symbols and saturating counters
`timescale 1ns/100fs
module malformed_tb;
  `include "probe_harness.svh"

  localparam int REPORT_LIMIT = 16000;
  report_set_t reference;
  logic [11:0] occasion = 12'd900;

  task automatic wait_free();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while (status[23:8] != 0 && polls < 8000);
    if (status[23:8] != 0) fail($sformatf("lanes never became free: STATUS 0x%08h", status));
  endtask

  task automatic wait_loaded(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while (status[15:8] != 8'hFF && polls < 2000);
    if (status[15:8] != 8'hFF) fail($sformatf("%s: STATUS 0x%08h never showed every lane loaded", what, status));
  endtask

  task automatic restore_tracks();
    write_reg(CTRL_ADDR, 0);
    wait_free();
    for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_TRACK_BASE, peer, peer_words[PEERS + peer][56:0]);
    write_reg(CTRL_ADDR, 1);
  endtask

  task automatic clean_occasion(input string what, input bit keep);
    report_set_t got;
    restore_tracks();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded(what);
    send_occasion(0, occasion);
    wait_reports(occasion, 12, REPORT_LIMIT);
    repeat (200) @(negedge clk);
    got = reports_of(occasion);
    if (keep) reference = got;
    else void'(compare_sets(got, reference, what));
  endtask

  // each due peer reports once for an occasion, whatever the content
  task automatic expect_all_reported(input logic [11:0] number, input string what);
    report_set_t got;
    wait_reports(number, 12, REPORT_LIMIT);
    repeat (200) @(negedge clk);
    got = reports_of(number);
    for (int peer = 0; peer < 12; peer++) begin
      if (!got.exists(peer)) fail($sformatf("%s: no report for peer %0d", what, peer));
    end
    if (got.size() != 12) fail($sformatf("%s: %0d reports, expected 12", what, got.size()));
  endtask

  initial begin
    logic [31:0] value;
    test_name = "malformed";
    watchdog_limit = 8000000;
    load_data();
    power_up();

    // one-beat symbols 0 of another number: a format error and a mismatch each
    write_reg(CTRL_ADDR, 1);
    write_reg(NEXT_OCCASION_ADDR, 32'd100);
    stream_gap = 0;
    for (int symbol = 0; symbol < 1000; symbol++) send_symbol(0, 0, 12'd7, 0, 1);
    expect_reg(FORMAT_COUNT_ADDR, 1000, '1, "FORMAT_COUNT after 1000 one-beat symbols");
    expect_reg(MISMATCH_COUNT_ADDR, 1000, '1, "MISMATCH_COUNT after 1000 symbols 0 of another number");
    for (int symbol = 1000; symbol < 65540; symbol++) send_symbol(0, 0, 12'd7, 0, 1);
    expect_reg(FORMAT_COUNT_ADDR, 32'hFFFF, '1, "FORMAT_COUNT saturated");
    expect_reg(MISMATCH_COUNT_ADDR, 32'hFFFF, '1, "MISMATCH_COUNT saturated");
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0008, 32'h0001_0FFF, "NEXT_OCCASION after the mismatches");
    expect_reg(REPORT_COUNT_ADDR, 0, '1, "REPORT_COUNT");
    stream_gap = 40;
    note("counters saturated");

    // reference occasion
    program_probe_peers(12'h005);
    clean_occasion("reference", 1'b1);
    note($sformatf("reference: %0d reports", reference.size()));

    // a short and a long symbol inside an occasion
    restore_tracks();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded("short and long symbols");
    send_symbol(0, 0, occasion, 0, BEATS);
    send_symbol(0, 1, occasion, 1, 60);
    send_symbol(0, 2, occasion, 2, 300);
    for (int symbol = 3; symbol < SYMBOLS; symbol++) send_symbol(0, symbol, occasion, symbol, BEATS);
    expect_all_reported(occasion, "short and long symbols");
    clean_occasion("after short and long symbols", 1'b0);

    // Symbols 3 and 4 run together without tlast, so symbol 5 comes where the
    // lanes expect symbol 4. They give up the occasion without a report and
    // keep their tracking words, and the next occasion finds them free.
    restore_tracks();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded("missing tlast");
    for (int symbol = 0; symbol < 3; symbol++) send_symbol(0, symbol, occasion, symbol, BEATS);
    send_symbol(0, 3, occasion, 3, -BEATS);
    send_symbol(0, 4, occasion, 4, BEATS + 0);
    for (int symbol = 5; symbol < SYMBOLS; symbol++) send_symbol(0, symbol, occasion, symbol, BEATS);
    for (int peer = 0; peer < 8; peer++) begin
      logic [56:0] track;
      logic [1:0] resp;
      read_context(CTX_TRACK_BASE, peer, track, resp);
      if (resp !== OKAY || track !== peer_words[PEERS + peer][56:0])
        fail($sformatf("missing tlast: ctx_track of peer %0d changed by the cut occasion", peer));
    end
    send_occasion(0, occasion + 12'd1);
    expect_all_reported(occasion + 12'd1, "occasion after the cut one");
    if (count_reports(occasion) != 4) fail($sformatf("missing tlast: %0d reports, expected the 4 drops", count_reports(occasion)));
    begin
      report_set_t got;
      got = reports_of(occasion);
      for (int peer = 0; peer < 8; peer++) begin
        if (got.exists(peer)) fail($sformatf("missing tlast: peer %0d reported for the cut occasion", peer));
      end
    end
    occasion++;
    clean_occasion("after a missing tlast", 1'b0);

    // Symbol 0 fields that follow a symbol without tlast are no symbol 0, so
    // nothing starts and the occasion gives no report.
    restore_tracks();
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded("symbol 0 fields mid-symbol");
    send_symbol(0, 5, occasion, 5, -70);
    send_occasion(0, occasion);
    repeat (REPORT_LIMIT) @(negedge clk);
    if (count_reports(occasion) != 0) fail($sformatf("symbol 0 fields mid-symbol: %0d reports", count_reports(occasion)));
    read_reg(STATUS_ADDR, value);
    if (value[15:8] != 8'hFF || value[23:16] != 8'h00) fail($sformatf("symbol 0 fields mid-symbol: STATUS 0x%08h", value));
    clean_occasion("after symbol 0 fields mid-symbol", 1'b0);
    finish_bench();
  end
endmodule
