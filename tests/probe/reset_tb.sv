// Probe: reset of one domain alone at every point of an AXI4-Lite access
`timescale 1ns/100fs
module reset_tb;
  `include "probe_harness.svh"

  // no handshake may complete while the configuration domain is held in reset
  bit cfg_held = 1'b0;

  always @(cfg_sample) begin
    if (cfg_held) begin
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)
          || (s_axil_arvalid && s_axil_arready === 1'b1) || (s_axil_bready && s_axil_bvalid === 1'b1)
          || (s_axil_rready && s_axil_rvalid === 1'b1)) begin
        fail("AXI4-Lite handshake during a configuration reset");
      end
      if (irq !== 1'b0) fail("irq high during a configuration reset");
    end
  end

  task automatic clear_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_presented();
    do @(clk_sample); while (!(s_axil_awvalid || s_axil_arvalid));
  endtask

  // one access of the given kind: 0 read STATUS, 1 write NEXT_OCCASION,
  // 2 commit a ctx_track word, 3 read ctx_cfg offset 4
  task automatic access(input int kind, input int step, output logic [31:0] data, output logic [1:0] resp);
    data = '0;
    case (kind)
      0: axi_read(STATUS_ADDR, data, resp);
      1: axi_write(NEXT_OCCASION_ADDR, 32'(12'h200 + step), 4'hF, resp);
      2: axi_write(CTX_TRACK_BASE + 16'(8 * 40 + 4), 32'(25'h100 + step), 4'hF, resp);
      default: axi_read(CTX_CFG_BASE + 16'(8 * 41 + 4), data, resp);
    endcase
  endtask

  // Registers read in turn must give their own values, which a response left
  // over from an access cut by the reset would shift.
  task automatic check_alignment(input string what);
    logic [31:0] data;
    logic [1:0] resp;
    logic [56:0] word;
    expect_reg(ID_ADDR, ID_VALUE, '1, {what, ": ID"});
    expect_reg(STATUS_ADDR, 32'h1, 32'hFF_0001, {what, ": STATUS"});
    write_reg(NEXT_OCCASION_ADDR, 32'h0000_0777);
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0777, 32'h0001_0FFF, {what, ": NEXT_OCCASION"});
    write_context_ok(CTX_CFG_BASE, 42, 57'h0AB_CDEF_0123_4567);
    read_context(CTX_CFG_BASE, 42, word, resp);
    if (word !== 57'h0AB_CDEF_0123_4567 || resp !== OKAY) begin
      fail($sformatf("%s: ctx_cfg peer 42 reads %015h response %0d", what, word, resp));
    end
    expect_reg(ECC_DOUBLE_COUNT_ADDR, 0, 32'hFFFF, {what, ": ECC_DOUBLE_COUNT"});
  endtask

  task automatic cfg_reset_during(input int kind, input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    logic [56:0] word;
    logic [1:0] word_resp;
    string what;
    what = $sformatf("cfg reset %0d cycles into access %0d", offset, kind);
    write_context_ok(CTX_TRACK_BASE, 40, 57'h0);
    write_context_ok(CTX_CFG_BASE, 41, 57'h1_0000_0000_0001);
    write_reg(NEXT_OCCASION_ADDR, 32'h0000_0100);
    fork
      access(kind, offset, data, resp);
      begin
        wait_presented();
        repeat (offset) @(negedge clk);
        @(negedge clk);
        cfg_rst_n = 1'b0;
      end
    join_any
    wait (cfg_rst_n === 1'b0);
    disable fork;

    // the cut access may have held a channel
    read_lock = new(1);
    write_lock = new(1);
    repeat (6) @(posedge cfg_clk);
    cfg_held = 1'b1;
    clear_master();
    repeat (6) @(posedge cfg_clk);
    cfg_held = 1'b0;
    @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;

    // The cut access landed or not, whole. Its low half is the staging
    // register, last written for peer 41.
    read_context(CTX_TRACK_BASE, 40, word, word_resp);
    if (word !== 57'h0 && word !== {25'h100 + 25'(offset), 32'h0000_0001}) begin
      fail($sformatf("%s: ctx_track peer 40 reads %015h", what, word));
    end
    expect_reg(NEXT_OCCASION_ADDR, 32'h0001_0000, 32'h0001_0000, {what, ": NEXT_OCCASION armed"});
    check_alignment(what);
  endtask

  task automatic core_reset_during(input int kind, input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    string what;
    what = $sformatf("core reset %0d cycles into access %0d", offset, kind);
    write_context_ok(CTX_TRACK_BASE, 40, 57'h0);
    write_context_ok(CTX_CFG_BASE, 41, 57'h1_0000_0000_0001);
    done = 1'b0;
    fork
      begin
        access(kind, offset, data, resp);
        done = 1'b1;
      end
      begin
        wait_presented();
        repeat (offset) @(negedge clk);
        core_reset(10);
      end
    join
    if (!done) fail($sformatf("%s: the access never completed", what));
    if (resp !== OKAY && resp !== SLVERR) fail($sformatf("%s: response %0d", what, resp));
    if (resp === SLVERR && data !== 0) fail($sformatf("%s: SLVERR with data 0x%08h", what, data));
    wait_ready();
    expect_reg(NEXT_OCCASION_ADDR, 32'h0, 32'h0001_0FFF, {what, ": NEXT_OCCASION after reset"});
    check_alignment(what);
  endtask

  // an access presented in the first cycle after the clear completes normally
  task automatic first_cycle_access(input int phase);
    logic [31:0] data;
    logic [1:0] resp;
    axi_phase = phase;
    core_reset(10);
    do @(clk_sample); while (s_re_tready !== 1'b1);
    if (phase == 2) begin
      // present at the next cfg_clk falling edge, a rising edge of clk
      axi_read(STATUS_ADDR, data, resp);
    end else begin
      axi_read(STATUS_ADDR, data, resp);
    end
    if (resp !== OKAY || data[0] !== 1'b1) begin
      fail($sformatf("STATUS read right after the clear (phase %0d): 0x%08h response %0d", phase, data, resp));
    end
    axi_phase = 0;
  endtask

  initial begin
    test_name = "reset";
    load_data();
    power_up();
    for (int phase = 0; phase < 3; phase++) begin
      axi_phase = phase;
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 14; offset++) cfg_reset_during(kind, offset);
      end
    end
    note("configuration resets done");
    for (int phase = 0; phase < 3; phase++) begin
      axi_phase = phase;
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 14; offset++) core_reset_during(kind, offset);
      end
    end
    note("core resets done");
    for (int phase = 0; phase < 3; phase++) first_cycle_access(phase);
    finish_bench();
  end
endmodule
