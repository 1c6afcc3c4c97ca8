// Probe harness shared by the probe benches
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
localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;
localparam int BEATS = 153;
localparam int SYMBOLS = 8;
localparam int STIMULI = 5;
localparam int PEERS = 64;
localparam int AXI_TIMEOUT = 3000;

// ports
logic clk = 1'b0;
logic cfg_clk = 1'b0;
logic rst_n = 1'b0;
logic cfg_rst_n = 1'b0;
logic [TOP_SCAN_CHAINS-1:0] scan_out_top;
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
logic m_rpt_tready = 1'b1;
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

// Clocks: cfg_clk toggles on every rising edge of clk. The sample events
// fire 10 ps before each rising edge, where the bench reads the ports as
// the flops will see them.
localparam real PERIOD = 0.8888;
localparam real EARLY = 0.01;
event clk_sample;
event cfg_sample;
longint cycle = 0;

initial begin
  forever begin
    #(PERIOD / 2.0 - EARLY);
    -> clk_sample;
    if (!cfg_clk) -> cfg_sample;
    #(EARLY);
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    cycle++;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end
end

// results
int error_count = 0;
string test_name = "probe";

function automatic void fail(input string message);
  error_count++;
  $display("[%0d] FAIL %s: %s", cycle, test_name, message);
endfunction

function automatic void note(input string message);
  $display("[%0d] %s: %s", cycle, test_name, message);
endfunction

task automatic finish_bench();
  if (error_count == 0) $display("PROBE PASS %s", test_name);
  else $display("PROBE FAIL %s (%0d errors)", test_name, error_count);
  $finish;
endtask

// AXI4-Lite master. Phase 0 changes the inputs at the falling edge of clk in
// the first half of a cfg_clk cycle, phase 1 just after a rising edge of
// cfg_clk and phase 2 just after its falling edge, which is a rising edge of
// clk in the middle of the cfg_clk cycle.
int axi_phase = 0;

// one access at a time on each channel pair, for benches that fork accesses
semaphore read_lock = new(1);
semaphore write_lock = new(1);

task automatic axi_slot();
  case (axi_phase)
    0: begin @(posedge cfg_clk); @(negedge clk); end
    1: begin @(posedge cfg_clk); #0.001; end
    default: begin @(negedge cfg_clk); #0.001; end
  endcase
endtask

task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] resp);
  bit address_done;
  bit data_done;
  int waited;
  write_lock.get(1);
  axi_slot();
  s_axil_awvalid = 1'b1;
  s_axil_awaddr = address;
  s_axil_wvalid = 1'b1;
  s_axil_wdata = data;
  s_axil_wstrb = strobe;
  s_axil_bready = 1'b1;
  address_done = 1'b0;
  data_done = 1'b0;
  resp = 2'bxx;
  waited = 0;
  while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
    @(cfg_sample);
    if (s_axil_awready === 1'b1) address_done = 1'b1;
    if (s_axil_wready === 1'b1) data_done = 1'b1;
    axi_slot();
    if (address_done) s_axil_awvalid = 1'b0;
    if (data_done) s_axil_wvalid = 1'b0;
    waited++;
  end
  while (waited < AXI_TIMEOUT) begin
    @(cfg_sample);
    if (s_axil_bvalid === 1'b1) begin
      resp = s_axil_bresp;
      break;
    end
    waited++;
  end
  axi_slot();
  s_axil_bready = 1'b0;
  s_axil_awvalid = 1'b0;
  s_axil_wvalid = 1'b0;
  write_lock.put(1);
  if (waited >= AXI_TIMEOUT) fail($sformatf("write to 0x%04h never completed", address));
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
  int waited;
  read_lock.get(1);
  axi_slot();
  s_axil_arvalid = 1'b1;
  s_axil_araddr = address;
  s_axil_rready = 1'b1;
  data = 'x;
  resp = 2'bxx;
  waited = 0;
  while (waited < AXI_TIMEOUT) begin
    @(cfg_sample);
    waited++;
    if (s_axil_arready === 1'b1) break;
  end
  axi_slot();
  s_axil_arvalid = 1'b0;
  while (waited < AXI_TIMEOUT) begin
    @(cfg_sample);
    if (s_axil_rvalid === 1'b1) begin
      data = s_axil_rdata;
      resp = s_axil_rresp;
      break;
    end
    waited++;
  end
  axi_slot();
  s_axil_rready = 1'b0;
  read_lock.put(1);
  if (waited >= AXI_TIMEOUT) fail($sformatf("read of 0x%04h never completed", address));
endtask

task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
  logic [1:0] resp;
  axi_write(address, data, 4'hF, resp);
  if (resp !== OKAY) fail($sformatf("write 0x%08h to 0x%04h: response %0d", data, address, resp));
endtask

task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] resp;
  axi_read(address, data, resp);
  if (resp !== OKAY) fail($sformatf("read of 0x%04h: response %0d", address, resp));
endtask

task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input string name);
  logic [31:0] data;
  read_reg(address, data);
  if ((data & mask) !== (expected & mask)) begin
    fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  end
endtask

task automatic write_context(input logic [15:0] base, input int peer, input logic [56:0] data,
                             output logic [1:0] high_resp);
  logic [1:0] low_resp;
  axi_write(base + 16'(8 * peer), data[31:0], 4'hF, low_resp);
  axi_write(base + 16'(8 * peer + 4), {7'b0, data[56:32]}, 4'hF, high_resp);
  if (low_resp !== OKAY) fail($sformatf("staging write for 0x%04h peer %0d: response %0d", base, peer, low_resp));
endtask

task automatic write_context_ok(input logic [15:0] base, input int peer, input logic [56:0] data);
  logic [1:0] resp;
  write_context(base, peer, data, resp);
  if (resp !== OKAY) fail($sformatf("context write 0x%04h peer %0d: response %0d", base, peer, resp));
endtask

task automatic read_context(input logic [15:0] base, input int peer, output logic [56:0] data,
                            output logic [1:0] resp);
  logic [31:0] low;
  logic [31:0] high;
  logic [1:0] low_resp;
  logic [1:0] high_resp;
  axi_read(base + 16'(8 * peer), low, low_resp);
  axi_read(base + 16'(8 * peer + 4), high, high_resp);
  data = {high[24:0], low};
  resp = low_resp | high_resp;
endtask

// resets, released just after a rising edge of their own clock
task automatic core_reset(input int cycles);
  @(negedge clk);
  rst_n = 1'b0;
  repeat (cycles) @(negedge clk);
  rst_n = 1'b1;
endtask

task automatic wait_ready();
  int waited;
  waited = 0;
  while (s_re_tready !== 1'b1 && waited < 5000) begin
    @(clk_sample);
    waited++;
  end
  if (s_re_tready !== 1'b1) fail("s_re_tready never rose after reset");
endtask

task automatic power_up();
  rst_n = 1'b0;
  cfg_rst_n = 1'b0;
  repeat (24) @(negedge clk);
  @(posedge cfg_clk);
  @(negedge clk);
  cfg_rst_n = 1'b1;
  @(negedge clk);
  rst_n = 1'b1;
  wait_ready();
  note("out of reset");
endtask

// test data from the committed cases: peer words, stimulus beats and symbol fields
logic [127:0] stim_beats [0:STIMULI*SYMBOLS*BEATS-1];
logic [23:0]  stim_user [0:STIMULI*SYMBOLS-1];
logic [63:0]  peer_words [0:2*PEERS-1];

task automatic load_data();
  $readmemh("tests/cases/stimulus_beats.hex", stim_beats);
  $readmemh("tests/cases/stimulus_user.hex", stim_user);
  $readmemh("tests/cases/workload_peers.hex", peer_words);
endtask

// Peers 0 to 11 of the workload case, all due in every occasion, so eight are
// loaded and four are dropped. Profile select as given by the mask.
function automatic logic [56:0] probe_cfg(input int peer, input logic [11:0] profiles);
  logic [56:0] word;
  word = peer_words[peer][56:0];
  word[4:1] = 4'd0;
  word[16:5] = 12'd0;
  word[39] = profiles[peer];
  return word;
endfunction

task automatic program_probe_peers(input logic [11:0] profiles);
  for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_TRACK_BASE, peer, peer_words[PEERS + peer][56:0]);
  for (int peer = 0; peer < 12; peer++) write_context_ok(CTX_CFG_BASE, peer, probe_cfg(peer, profiles));
endtask

// RE stream driver: inputs change at the falling edge of clk
int stream_gap = 40;
longint last_beat_cycle = -1000;

task automatic send_beat(input logic [127:0] data, input logic last, input logic [23:0] user);
  @(negedge clk);
  s_re_tvalid = 1'b1;
  s_re_tdata = data;
  s_re_tlast = last;
  s_re_tuser = user;
  forever begin
    @(clk_sample);
    if (s_re_tready === 1'b1) break;
  end
  last_beat_cycle = cycle + 1;
  @(negedge clk);
  s_re_tvalid = 1'b0;
  s_re_tlast = 1'b0;
endtask

// One symbol of a stimulus with tlast after length beats (or never when
// length is negative, then after count beats without tlast).
task automatic send_symbol(input int stimulus, input int symbol, input logic [11:0] occasion, input int index,
                           input int length);
  int base;
  int count;
  logic [23:0] user;
  base = (stimulus * SYMBOLS + symbol) * BEATS;
  user = {stim_user[stimulus * SYMBOLS + symbol][23:12], occasion};
  user[23:21] = 3'(index);
  count = length < 0 ? -length : length;
  while (cycle <= last_beat_cycle + stream_gap) @(negedge clk);
  for (int beat = 0; beat < count; beat++) begin
    send_beat(stim_beats[base + (beat % BEATS)], length > 0 && beat == count - 1, user);
  end
endtask

task automatic send_occasion(input int stimulus, input logic [11:0] occasion);
  for (int symbol = 0; symbol < SYMBOLS; symbol++) send_symbol(stimulus, symbol, occasion, symbol, BEATS);
endtask

// report capture
logic [63:0] reports [$];
longint report_cycles [$];

always @(clk_sample) begin
  if (m_rpt_tvalid === 1'b1 && m_rpt_tready === 1'b1 && rst_n === 1'b1) begin
    reports.push_back(m_rpt_tdata);
    report_cycles.push_back(cycle + 1);
  end
end

function automatic string report_text(input logic [63:0] word);
  return $sformatf("%016h (peer %0d occasion %0d status %0d delay %0d peak %0d noise %0d)",
                   word, word[5:0], word[17:6], word[63:62], word[35:18], word[51:36], word[61:52]);
endfunction

// Wait until count reports of an occasion have left, or the limit passes.
function automatic int count_reports(input logic [11:0] occasion);
  int found;
  found = 0;
  foreach (reports[i]) if (reports[i][17:6] == occasion) found++;
  return found;
endfunction

task automatic wait_reports(input logic [11:0] occasion, input int count, input int limit);
  longint start;
  start = cycle;
  while (count_reports(occasion) < count && cycle - start < limit) @(negedge clk);
endtask

// Reports of one occasion keyed by peer, with the occasion field cleared.
typedef logic [63:0] report_set_t [int];

function automatic report_set_t reports_of(input logic [11:0] occasion);
  report_set_t set;
  logic [63:0] word;
  foreach (reports[i]) begin
    if (reports[i][17:6] == occasion) begin
      word = reports[i];
      word[17:6] = 12'd0;
      if (set.exists(int'(word[5:0]))) set[int'(word[5:0]) + 64] = word;
      else set[int'(word[5:0])] = word;
    end
  end
  return set;
endfunction

function automatic int compare_sets(input report_set_t got, input report_set_t expected, input string what);
  int wrong;
  wrong = 0;
  foreach (expected[key]) begin
    if (!got.exists(key)) begin
      wrong++;
      if (wrong <= 4) fail($sformatf("%s: no report for peer %0d, expected %s", what, key, report_text(expected[key])));
    end else if (got[key] !== expected[key]) begin
      wrong++;
      if (wrong <= 4) fail($sformatf("%s: peer %0d reported %s, expected %s", what, key, report_text(got[key]),
                                     report_text(expected[key])));
    end
  end
  foreach (got[key]) begin
    if (!expected.exists(key)) begin
      wrong++;
      if (wrong <= 4) fail($sformatf("%s: unexpected report %s", what, report_text(got[key])));
    end
  end
  return wrong;
endfunction

// watchdog
longint watchdog_limit = 3000000;

always @(posedge clk) begin
  if (cycle > watchdog_limit) begin
    fail($sformatf("watchdog after %0d cycles", cycle));
    finish_bench();
  end
end
