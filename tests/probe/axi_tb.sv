// Probe: AXI4-Lite decode, strobes and both clock phases
`timescale 1ns/100fs
module axi_tb;
  `include "probe_harness.svh"

  task automatic expect_access(input logic [15:0] address, input bit write, input logic [1:0] expected_resp,
                               input string name);
    logic [31:0] data;
    logic [1:0] resp;
    if (write) begin
      axi_write(address, 32'hA5A5_5A5A, 4'hF, resp);
      if (resp !== expected_resp) fail($sformatf("%s: write to 0x%04h response %0d, expected %0d",
                                                 name, address, resp, expected_resp));
    end else begin
      axi_read(address, data, resp);
      if (resp !== expected_resp) fail($sformatf("%s: read of 0x%04h response %0d, expected %0d",
                                                 name, address, resp, expected_resp));
      if (resp === SLVERR && data !== 32'd0) fail($sformatf("%s: SLVERR read of 0x%04h returned 0x%08h",
                                                            name, address, data));
    end
  endtask

  // Present a read and a write in the same cycle; both must complete.
  task automatic read_beside_write(input logic [15:0] read_address, output logic [31:0] read_data,
                                   input logic [15:0] write_address, input logic [31:0] write_data);
    bit read_done;
    bit write_done;
    read_done = 1'b0;
    write_done = 1'b0;
    fork
      begin
        logic [1:0] resp;
        axi_read(read_address, read_data, resp);
        read_done = 1'b1;
      end
      begin
        logic [1:0] resp;
        axi_write(write_address, write_data, 4'hF, resp);
        write_done = 1'b1;
      end
    join
    if (!read_done || !write_done) fail("a read beside a write did not complete");
  endtask

  task automatic run_phase(input int phase);
    logic [31:0] data;
    logic [1:0] resp;
    logic [56:0] word;
    logic [56:0] got;
    logic [15:0] unmapped [8];

    axi_phase = phase;
    note($sformatf("phase %0d", phase));

    // identity and ignored low address bits
    expect_reg(ID_ADDR, ID_VALUE, '1, "ID");
    expect_reg(16'h003, ID_VALUE, '1, "ID at 0x003");

    // unmapped addresses, reads and writes
    unmapped = '{16'h044, 16'h07FC, 16'h0E00, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_access(unmapped[i], 1'b0, SLVERR, "unmapped");
      expect_access(unmapped[i], 1'b1, SLVERR, "unmapped");
    end

    // read-only registers take writes with OKAY and keep their value
    expect_access(ID_ADDR, 1'b1, OKAY, "ID write");
    expect_reg(ID_ADDR, ID_VALUE, '1, "ID after a write");
    expect_access(STATUS_ADDR, 1'b1, OKAY, "STATUS write");
    expect_access(REPORT_COUNT_ADDR, 1'b1, OKAY, "REPORT_COUNT write");
    expect_reg(REPORT_COUNT_ADDR, 0, '1, "REPORT_COUNT after a write");
    expect_access(COMPLETE_OCCASION_ADDR, 1'b1, OKAY, "COMPLETE_OCCASION write");
    expect_reg(COMPLETE_OCCASION_ADDR, 0, '1, "COMPLETE_OCCASION after a write");
    expect_access(REPORT_BASE + 16'h10, 1'b1, SLVERR, "report table write");
    expect_access(PROFILE_BASE + 16'h20, 1'b1, SLVERR, "profile write");

    // byte strobes of the configuration registers
    write_reg(CTRL_ADDR, 0);
    axi_write(CTRL_ADDR, 32'h1, 4'b1110, resp);
    expect_reg(CTRL_ADDR, 0, 1, "CTRL after a write without byte 0");
    axi_write(IRQ_ENABLE_ADDR, 32'h7F, 4'b0000, resp);
    expect_reg(IRQ_ENABLE_ADDR, 0, 32'h7F, "IRQ_ENABLE after a write without strobes");
    write_reg(ECC_INJECT_LO_ADDR, 0);
    axi_write(ECC_INJECT_LO_ADDR, 32'hFFFF_FFFF, 4'b0101, resp);
    expect_reg(ECC_INJECT_LO_ADDR, 32'h00FF_00FF, '1, "ECC_INJECT_LO after strobes 0101");
    axi_write(ECC_INJECT_HI_ADDR, 32'h1234_5678, 4'b1000, resp);
    expect_reg(ECC_INJECT_HI_ADDR, 32'h1200_0000, '1, "ECC_INJECT_HI after strobes 1000");
    write_reg(ECC_INJECT_LO_ADDR, 0);
    write_reg(ECC_INJECT_HI_ADDR, 0);

    // NEXT_OCCASION merges its bytes, and every write arms
    write_reg(NEXT_OCCASION_ADDR, 32'h0000_0123);
    axi_write(NEXT_OCCASION_ADDR, 32'h0000_0ABC, 4'b0001, resp);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_01BC, 32'h0001_0FFF, "NEXT_OCCASION after byte 0");
    axi_write(NEXT_OCCASION_ADDR, 32'h0000_0EFF, 4'b0010, resp);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0EBC, 32'h0001_0FFF, "NEXT_OCCASION after byte 1");
    axi_write(NEXT_OCCASION_ADDR, 32'h0000_0000, 4'b1100, resp);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0EBC, 32'h0001_0FFF, "NEXT_OCCASION after bytes 3 and 2");

    // window writes with partial strobes get SLVERR and write nothing
    word = 57'h1_2345_6789_ABCD + 57'(phase);
    write_context_ok(CTX_CFG_BASE, 20, word);
    axi_write(CTX_CFG_BASE + 16'(8 * 20 + 4), 32'h00FF_FFFF, 4'b0111, resp);
    if (resp !== SLVERR) fail($sformatf("partial ctx_cfg offset-4 write: response %0d", resp));
    axi_write(CTX_CFG_BASE + 16'(8 * 20), 32'hDEAD_BEEF, 4'b1110, resp);
    if (resp !== SLVERR) fail($sformatf("partial ctx_cfg offset-0 write: response %0d", resp));
    read_context(CTX_CFG_BASE, 20, got, resp);
    if (got !== word || resp !== OKAY) fail($sformatf("ctx_cfg peer 20 after refused writes: %015h, expected %015h",
                                                      got, word));

    // the refused staging write keeps the staging register
    axi_write(CTX_CFG_BASE + 16'(8 * 21), 32'h0BAD_F00D, 4'hF, resp);
    axi_write(CTX_CFG_BASE + 16'(8 * 21), 32'hDEAD_BEEF, 4'b0001, resp);
    axi_write(CTX_CFG_BASE + 16'(8 * 21 + 4), 32'h0000_0042, 4'hF, resp);
    read_context(CTX_CFG_BASE, 21, got, resp);
    if (got !== {25'h42, 32'h0BAD_F00D}) fail($sformatf("ctx_cfg peer 21: %015h after a refused staging write", got));

    // a read and a write presented together
    read_beside_write(ID_ADDR, data, IRQ_ENABLE_ADDR, 32'h55);
    if (data !== ID_VALUE) fail($sformatf("ID read beside a write: 0x%08h", data));
    expect_reg(IRQ_ENABLE_ADDR, 32'h55, 32'h7F, "IRQ_ENABLE written beside a read");
    read_beside_write(STATUS_ADDR, data, CTX_TRACK_BASE + 16'(8 * 30), 32'h1357_9BDF);
    if (data[0] !== 1'b1) fail($sformatf("STATUS read beside a write: 0x%08h", data));
    write_reg(IRQ_ENABLE_ADDR, 0);
  endtask

  initial begin
    test_name = "axi";
    load_data();
    power_up();
    for (int phase = 0; phase < 3; phase++) run_phase(phase);
    finish_bench();
  end
endmodule
