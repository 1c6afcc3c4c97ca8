// Probe: report stream back-pressure and profile window contention
`timescale 1ns/100fs
module return_tb;
  `include "probe_harness.svh"

  localparam int REPORT_LIMIT = 16000;
  localparam int PROFILE_WORDS = 512;
  localparam int SELECTED [4] = '{0, 2, 5, 7};
  report_set_t reference;
  logic [31:0] profile_reference [int][PROFILE_WORDS];
  logic [11:0] occasion = 12'd700;

  // wait for no lane busy, and with loaded set for no lane loaded either
  task automatic wait_free(input bit loaded = 1'b1);
    logic [31:0] status;
    logic [31:0] mask;
    int polls;
    mask = loaded ? 32'h00FF_FF00 : 32'h00FF_0000;
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while ((status & mask) != 0 && polls < 8000);
    if ((status & mask) != 0) fail($sformatf("lanes never became free: STATUS 0x%08h", status));
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      polls++;
    end while (status[15:8] != 8'hFF && polls < 2000);
    if (status[15:8] != 8'hFF) fail($sformatf("STATUS 0x%08h never showed every lane loaded", status));
  endtask

  // one occasion with the given peers selecting the profile
  task automatic run(input logic [11:0] profiles);
    write_reg(CTRL_ADDR, 0);
    wait_free();
    for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_TRACK_BASE, peer, peer_words[PEERS + peer][56:0]);
    for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_CFG_BASE, peer, probe_cfg(peer, profiles));
    write_reg(CTRL_ADDR, 1);
    occasion++;
    write_reg(NEXT_OCCASION_ADDR, 32'(occasion));
    wait_loaded();
    send_occasion(0, occasion);
  endtask

  task automatic wait_profile(input logic [3:0] sequence_number);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(PROFILE_STATUS_ADDR, status);
      polls++;
    end while (!(status[24] && !status[25] && status[31:28] == sequence_number) && polls < 20000);
    if (status[31:28] != sequence_number) fail($sformatf("PROFILE_STATUS 0x%08h, sequence %0d expected", status,
                                                          sequence_number));
  endtask

  // software reads racing the profile writes, checked by the status protocol
  bit racing = 1'b0;
  int checked_reads = 0;

  task automatic race_reads();
    logic [31:0] first_status;
    logic [31:0] second_status;
    logic [31:0] data;
    logic [1:0] resp;
    int word;
    while (racing) begin
      // leave the read channel to the other thread now and then
      repeat (24) @(negedge clk);
      word = $urandom_range(PROFILE_WORDS - 1);
      read_reg(PROFILE_STATUS_ADDR, first_status);
      axi_read(PROFILE_BASE + 16'(4 * word), data, resp);
      read_reg(PROFILE_STATUS_ADDR, second_status);
      if (resp !== OKAY) fail($sformatf("profile word %0d read: response %0d", word, resp));
      if (first_status == second_status && first_status[24] && !first_status[25] && profile_reference.exists(int'(first_status[5:0]))) begin
        checked_reads++;
        if (data !== profile_reference[int'(first_status[5:0])][word]) begin
          fail($sformatf("profile word %0d reads 0x%08h under a steady PROFILE_STATUS 0x%08h, peer %0d has 0x%08h",
                         word, data, first_status, first_status[5:0], profile_reference[int'(first_status[5:0])][word]));
        end
      end
    end
  endtask

  // report ready: long stretches low, then random
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: m_rpt_tready = 1'b1;
      1: m_rpt_tready = 1'b0;
      default: m_rpt_tready = ($urandom_range(3) == 0);
    endcase
  end

  initial begin
    logic [31:0] status;
    logic [31:0] start_status;
    logic [31:0] data;
    report_set_t got;
    int wrong;
    test_name = "return";
    load_data();
    power_up();

    // one reference occasion for each selected peer alone
    foreach (SELECTED[i]) begin
      read_reg(PROFILE_STATUS_ADDR, start_status);
      run(12'(1) << SELECTED[i]);
      wait_reports(occasion, 12, REPORT_LIMIT);
      wait_profile(start_status[31:28] + 4'd1);
      read_reg(PROFILE_STATUS_ADDR, status);
      if (status[5:0] != SELECTED[i] || status[17:6] != occasion) begin
        fail($sformatf("PROFILE_STATUS 0x%08h second_status peer %0d's profile in occasion %0d", status, SELECTED[i], occasion));
      end
      for (int n = 0; n < PROFILE_WORDS; n++) read_reg(PROFILE_BASE + 16'(4 * n), profile_reference[SELECTED[i]][n]);
      if (i == 0) reference = reports_of(occasion);
      else void'(compare_sets(reports_of(occasion), reference, $sformatf("reference with peer %0d", SELECTED[i])));
    end
    note($sformatf("references: %0d reports, %0d profiles", reference.size(), profile_reference.size()));

    // four profiles from four engines behind a stopped report stream
    for (int round = 0; round < 3; round++) begin
      read_reg(PROFILE_STATUS_ADDR, start_status);
      ready_mode = 1;
      racing = 1'b1;
      fork
        race_reads();
        begin
          run(12'h0A5);
          repeat (14000) @(negedge clk);
          ready_mode = 2;
          note($sformatf("round %0d: report stream opened, %0d reports so far", round, count_reports(occasion)));
          wait_reports(occasion, 12, 4 * REPORT_LIMIT);
          note($sformatf("round %0d: %0d reports", round, count_reports(occasion)));
          ready_mode = round == 2 ? 2 : 0;
          wait_free(1'b0);
          racing = 1'b0;
          note($sformatf("round %0d: lanes free", round));
        end
      join
      ready_mode = 0;
      got = reports_of(occasion);
      wrong = compare_sets(got, reference, $sformatf("round %0d", round));
      wait_profile(start_status[31:28] + 4'd4);
      read_reg(PROFILE_STATUS_ADDR, status);
      if (!profile_reference.exists(int'(status[5:0])) || status[17:6] != occasion) begin
        fail($sformatf("round %0d: PROFILE_STATUS 0x%08h names no selected peer of occasion %0d", round, status, occasion));
      end else begin
        wrong = 0;
        for (int n = 0; n < PROFILE_WORDS; n++) begin
          read_reg(PROFILE_BASE + 16'(4 * n), data);
          if (data !== profile_reference[int'(status[5:0])][n]) wrong++;
        end
        if (wrong != 0) fail($sformatf("round %0d: %0d profile words differ from peer %0d's", round, wrong, status[5:0]));
      end
      note($sformatf("round %0d: PROFILE_STATUS 0x%08h, %0d racing reads checked", round, status, checked_reads));
    end
    expect_reg(REPORT_COUNT_ADDR, reports.size(), '1, "REPORT_COUNT");
    finish_bench();
  end
endmodule
