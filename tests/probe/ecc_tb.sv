// Probe: SEC-DED correction against a software write of the same word
`timescale 1ns/100fs
module ecc_tb;
  `include "probe_harness.svh"

  // The scan reads peer p about 3p cycles after the arming write, and the
  // committing write lands a fixed time after it, so the peer sweeps the
  // assigner's read and its correction across the software write.
  task automatic race(input int peer, input int phase);
    logic [56:0] old_word;
    logic [56:0] new_word;
    logic [56:0] got;
    logic [1:0] resp;
    string what;
    what = $sformatf("peer %0d, AXI phase %0d", peer, phase);
    axi_phase = phase;
    old_word = {25'h0AA_AAAA + 25'(peer), 32'h5555_5554};
    new_word = {25'h133_3333 + 25'(peer), 32'h0F0F_0F0E};
    write_reg(ECC_INJECT_LO_ADDR, 32'h0000_0100);
    write_context_ok(CTX_CFG_BASE, peer, old_word);
    write_reg(CTRL_ADDR, 1);
    write_reg(CTX_CFG_BASE + 16'(8 * peer), new_word[31:0]);
    write_reg(NEXT_OCCASION_ADDR, 32'(peer));
    write_reg(CTX_CFG_BASE + 16'(8 * peer + 4), {7'd0, new_word[56:32]});
    repeat (400) @(negedge clk);
    read_context(CTX_CFG_BASE, peer, got, resp);
    if (got !== new_word || resp !== OKAY) begin
      fail($sformatf("%s: ctx_cfg reads %015h response %0d, the write gave %015h (old word %015h)", what, got, resp,
                     new_word, old_word));
    end
    write_reg(CTRL_ADDR, 0);
  endtask

  initial begin
    logic [31:0] singles;
    test_name = "ecc";
    load_data();
    power_up();
    for (int phase = 0; phase < 3; phase += 2) begin
      for (int peer = 0; peer < 24; peer++) race(peer, phase);
    end
    read_reg(ECC_SINGLE_COUNT_ADDR, singles);
    note($sformatf("ECC_SINGLE_COUNT %0d", singles));
    if (singles == 0) fail("no single error was ever found, so the races did not happen");
    expect_reg(ECC_DOUBLE_COUNT_ADDR, 0, 32'hFFFF, "ECC_DOUBLE_COUNT");
    finish_bench();
  end
endmodule
