diff --git a/tb/pilica_prs_tb.sv b/tb/pilica_prs_tb.sv
index d5e9440..79d86ef 100644
--- a/tb/pilica_prs_tb.sv
+++ b/tb/pilica_prs_tb.sv
@@ -21,6 +21,7 @@ module pilica_prs_tb;
   localparam logic [15:0] DROP_COUNT_ADDR = 16'h034;
   localparam logic [15:0] PROFILE_STATUS_ADDR = 16'h038;
   localparam logic [15:0] REPORT_COUNT_ADDR = 16'h03C;
+  localparam logic [15:0] COMPLETE_OCCASION_ADDR = 16'h040;
   localparam logic [15:0] CTX_CFG_BASE = 16'h0800;
   localparam logic [15:0] CTX_TRACK_BASE = 16'h0A00;
   localparam logic [15:0] REPORT_BASE = 16'h0C00;
@@ -35,7 +36,12 @@ module pilica_prs_tb;
   localparam int CAUSE_DROPPED = 4;
   localparam int CAUSE_ECC_SINGLE = 5;
   localparam int CAUSE_PROFILE = 6;
+  localparam int CAUSE_COMPLETE = 7;
   localparam logic [31:0] ALL_CAUSES = 32'h7F;
+  localparam logic [31:0] COMPLETE_ONLY = 32'h80;
+  localparam logic [31:0] PROFILE_ONLY = 32'h40;
+  localparam int REPLAY_LEAD = 600;
+  localparam logic [31:0] COMPLETE_VALID = 32'h0001_0000;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -49,6 +55,7 @@ module pilica_prs_tb;
   localparam int RECORDS = 8;
   localparam int PROFILES = 3;
   localparam int PROFILE_WORDS = 512;
+  localparam int COMPLETES = 8;
   localparam logic [63:0] NO_REPORT = {64{1'b1}};
 
   // timing rules
@@ -258,6 +265,11 @@ module pilica_prs_tb;
   logic [63:0]  exp_reports [0:RECORDS*PEERS-1];
   logic [63:0]  exp_track [0:RECORDS*PEERS-1];
   logic [31:0]  exp_profile [0:PROFILES*PROFILE_WORDS-1];
+  logic [31:0]  exp_complete [0:COMPLETES-1];
+
+  function automatic bit is_complete_test(input string name);
+    return name.len() > 9 && name.substr(0, 8) == "complete_";
+  endfunction
 
   task automatic load_cases();
     string prefix;
@@ -278,6 +290,8 @@ module pilica_prs_tb;
     $readmemh({prefix, "_reports.hex"}, exp_reports);
     $readmemh({prefix, "_track.hex"}, exp_track);
     $readmemh({prefix, "_profile.hex"}, exp_profile);
+    for (int i = 0; i < COMPLETES; i++) exp_complete[i] = '0;
+    if (is_complete_test(test_name)) $readmemh({prefix, "_complete.hex"}, exp_complete);
     if (records[0] == '0) begin
       fail($sformatf("no occasion records read from %s_occasions.hex", prefix));
     end
@@ -336,6 +350,7 @@ module pilica_prs_tb;
   int          sb_pending = 0;
   int          reports_seen = 0;
   int          reports_matched = 0;
+  longint      rpt_last_cycle = 0;
   logic [63:0] table_expect [0:PEERS-1];
   int          max_report_cycles = 0;
 
@@ -410,6 +425,7 @@ module pilica_prs_tb;
     peer = int'(word[5:0]);
     key = occasion * PEERS + peer;
     reports_seen++;
+    rpt_last_cycle = cycle;
     table_expect[peer] = word;
     if (!sb_expect.exists(key)) begin
       fail($sformatf("unexpected report %s", report_text(word)));
@@ -478,14 +494,18 @@ module pilica_prs_tb;
     end
   end
 
-  // report stream ready: 0 always high, 1 held low, 2 long random stretches
+  // report stream ready: 0 always high, 1 held low, 2 long random stretches, 3 high until
+  // rpt_release_count reports have been taken and in cycle rpt_pulse_cycle
   int rpt_ready_mode = 0;
   int rpt_stretch = 0;
+  int rpt_release_count = 0;
+  longint rpt_pulse_cycle = -1;
 
   always @(negedge bench_clk) begin
     case (rpt_ready_mode)
       0: m_rpt_tready = 1'b1;
       1: m_rpt_tready = 1'b0;
+      3: m_rpt_tready = reports_seen < rpt_release_count || cycle == rpt_pulse_cycle;
       default: begin
         if (rpt_stretch > 0) begin
           rpt_stretch--;
@@ -832,6 +852,7 @@ module pilica_prs_tb;
   int          stream_completed = 0;
   longint      stream_last_beat = -1000;
   bit          stream_bubbles = 1'b0;
+  longint      stream_start_cycle = 0;
 
   // Symbol s of a stimulus carries index s; a short symbol ends with tlast early, a long one late.
   // With bubbles on, tvalid drops for one to three cycles before about one beat in six.
@@ -848,6 +869,7 @@ module pilica_prs_tb;
         for (int beat = 0; beat < length; beat++) begin
           @(negedge bench_clk);
           while (beat == 0 && cycle <= stream_last_beat + stream_gap) @(negedge bench_clk);
+          while (beat == 0 && symbol == stream_first_symbol && cycle < stream_start_cycle) @(negedge bench_clk);
           if (stream_bubbles && beat > 0 && $urandom_range(5) == 0) begin
             s_re_tvalid = 1'b0;
             s_re_tlast = 1'b0;
@@ -1536,7 +1558,7 @@ module pilica_prs_tb;
     int singles_after;
     int doubles;
 
-    unmapped = '{16'h0040, 16'h0E00, 16'h2000};
+    unmapped = '{16'h0044, 16'h0E00, 16'h2000};
 
     // unmapped addresses, byte strobes, and a window write with a partial strobe
     foreach (unmapped[i]) begin
@@ -2175,6 +2197,715 @@ module pilica_prs_tb;
     expect_counts(4, 0, 0, 0);
   endtask
 
+  // COMPLETE: irq rises and the cycle of each, counted while COMPLETE is the only enabled cause
+  int     irq_rises = 0;
+  longint irq_rise_cycle = 0;
+  bit     irq_before = 1'b0;
+  int     cfg_edge_parity = 0;
+
+  always @(posedge bench_clk) begin
+    if (bench_cfg_clk) cfg_edge_parity <= int'(cycle % 2);
+    if (checks_on && irq === 1'b1 && !irq_before) begin
+      irq_rises++;
+      irq_rise_cycle = cycle;
+    end
+    irq_before <= irq === 1'b1;
+  end
+
+  // COMPLETE events taken so far in the test, against the model's list
+  int complete_index = 0;
+  int complete_rises_base = 0;
+  int complete_reports_base = 0;
+
+  function automatic int complete_expected_count(input bit raised_only);
+    int count;
+    count = 0;
+    for (int i = 0; i < COMPLETES; i++) begin
+      if (exp_complete[i][16] && (!raised_only || exp_complete[i][31])) count++;
+    end
+    return count;
+  endfunction
+
+  // The model's next COMPLETE_OCCASION word; raised tells whether its COMPLETE reaches IRQ_STATUS.
+  function automatic logic [31:0] next_complete(input bit raised, input string what);
+    logic [31:0] word;
+    if (complete_index >= COMPLETES || !exp_complete[complete_index][16]) begin
+      fail($sformatf("%s: a COMPLETE that the model does not predict", what));
+      return '0;
+    end
+    word = exp_complete[complete_index];
+    complete_index++;
+    if (word[31] != raised) begin
+      fail($sformatf("%s: the model has the COMPLETE of %0d %s IRQ_STATUS", what, word[11:0],
+                     word[31] ? "reaching" : "lost to a reset of"));
+    end
+    return {15'b0, word[16:0]};
+  endfunction
+
+  // From a last report handshake in cycle T the drain is cycle T + 1, the cause is held in the two
+  // cycles after it, and irq rises at the configuration edge in that window, so the first sample that
+  // shows it high is one cycle later.
+  function automatic longint complete_rise_after(input longint last_report);
+    longint drain;
+    drain = last_report + 1;
+    if (int'((drain + 1) % 2) == cfg_edge_parity) return drain + 2;
+    return drain + 3;
+  endfunction
+
+  task automatic complete_setup();
+    write_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY);
+    expect_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY, '1, "IRQ_ENABLE with COMPLETE alone");
+    complete_index = 0;
+    complete_rises_base = irq_rises;
+    complete_reports_base = reports_seen;
+  endtask
+
+  task automatic await_complete(input int seen, input int limit, input string what);
+    longint start;
+    start = cycle;
+    while (irq_rises == seen && cycle - start < limit) @(posedge bench_clk);
+    if (irq_rises == seen) fail($sformatf("%s: no COMPLETE within %0d cycles", what, limit));
+    @(negedge bench_clk);
+  endtask
+
+  task automatic expect_no_complete(input int cycles, input string what);
+    int seen;
+    seen = irq_rises;
+    repeat (cycles) @(negedge bench_clk);
+    if (irq_rises != seen) fail($sformatf("%s: COMPLETE at cycle %0d", what, irq_rise_cycle));
+    if (irq !== 1'b0) fail($sformatf("%s: irq is %b with COMPLETE alone enabled", what, irq));
+  endtask
+
+  // Take a COMPLETE as software must: see IRQ_STATUS[7], clear it, then read COMPLETE_OCCASION.
+  task automatic take_complete(input string what);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] expected;
+    read_reg(IRQ_STATUS_ADDR, status);
+    if (!status[CAUSE_COMPLETE] || status[31:8] != '0) begin
+      fail($sformatf("%s: IRQ_STATUS 0x%08h at irq, expected bit 7 and bits 31:8 clear", what, status));
+    end
+    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
+    read_reg(COMPLETE_OCCASION_ADDR, data);
+    expected = next_complete(1'b1, what);
+    if (data !== expected) fail($sformatf("%s: COMPLETE_OCCASION 0x%08h, model 0x%08h", what, data, expected));
+    note($sformatf("%s: COMPLETE at cycle %0d, last report at %0d, COMPLETE_OCCASION 0x%08h", what,
+                   irq_rise_cycle, rpt_last_cycle, data));
+    expect_irq(1'b0);
+  endtask
+
+  // A COMPLETE that follows the last report of a free-running stream
+  task automatic complete_after_reports(input int seen, input string what);
+    await_complete(seen, 4000, what);
+    if (irq_rise_cycle <= rpt_last_cycle) begin
+      fail($sformatf("%s: COMPLETE at cycle %0d, not after the last report at %0d", what, irq_rise_cycle, rpt_last_cycle));
+    end
+    take_complete(what);
+  endtask
+
+  task automatic complete_finish();
+    int raised;
+    raised = complete_expected_count(1'b1);
+    if (complete_index != complete_expected_count(1'b0)) begin
+      fail($sformatf("%0d COMPLETE events checked, the model predicts %0d", complete_index, complete_expected_count(1'b0)));
+    end
+    if (irq_rises - complete_rises_base != raised) begin
+      fail($sformatf("irq rose %0d times, the model predicts %0d COMPLETE interrupts", irq_rises - complete_rises_base, raised));
+    end else begin
+      note($sformatf("%0d COMPLETE interrupts, as the model predicts", raised));
+    end
+  endtask
+
+  // Wait until no lane is busy, the given lanes are loaded and a report waits at m_rpt. The wait
+  // goes on for 40 cycles after the load, so that a symbol 0 meets no lead hold.
+  task automatic wait_held_idle(input logic [7:0] loaded, input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    forever begin
+      read_reg(STATUS_ADDR, status);
+      if (status[23:16] == 8'h00 && status[15:8] == loaded && m_rpt_tvalid === 1'b1) break;
+      polls++;
+      if (polls > POLL_LIMIT) begin
+        fail($sformatf("%s: STATUS 0x%08h, m_rpt_tvalid %b; never idle with a report waiting", what, status, m_rpt_tvalid));
+        return;
+      end
+    end
+    repeat (GAP) @(negedge bench_clk);
+    read_reg(STATUS_ADDR, status);
+    if (status[23:16] != 8'h00 || status[15:8] != loaded || m_rpt_tvalid !== 1'b1) begin
+      fail($sformatf("%s: STATUS 0x%08h, m_rpt_tvalid %b; idle state not kept", what, status, m_rpt_tvalid));
+    end
+  endtask
+
+  // Let exactly one held report go, with its handshake in cycle at; reports stay held afterwards.
+  task automatic release_one_report(input longint at);
+    rpt_release_count = reports_seen;
+    rpt_pulse_cycle = at;
+    rpt_ready_mode = 3;
+    while (cycle <= at + 1) @(negedge bench_clk);
+    if (rpt_last_cycle != at) fail($sformatf("held report not taken in cycle %0d (last report at %0d)", at, rpt_last_cycle));
+  endtask
+
+  task automatic complete_program();
+    program_peers();
+    complete_setup();
+    write_reg(CTRL_ADDR, 32'h1);
+  endtask
+
+  // test: a normal occasion, the new register and bit 7 of IRQ_STATUS and IRQ_ENABLE
+  task automatic test_complete_drain();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int seen;
+
+    // after reset: zero, a write changes nothing, bits 31:8 of the interrupt registers stay zero
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after reset");
+    axi_write(COMPLETE_OCCASION_ADDR, 32'hFFFF_FFFF, 4'hF, 1'b0, resp);
+    if (resp !== OKAY) fail($sformatf("write to COMPLETE_OCCASION: response %0d, expected OKAY", resp));
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after a write");
+    write_reg(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
+    expect_reg(IRQ_ENABLE_ADDR, 32'hFF, '1, "IRQ_ENABLE after writing all ones");
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after reset");
+    write_reg(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after writing all ones");
+    expect_irq(1'b0);
+
+    complete_program();
+    arm(rec_occasion(0));
+    seen = irq_rises;
+    run_record(0, 1'b1);
+
+    // no drain while the occasion runs
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while the first occasion runs");
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE while the occasion runs");
+    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
+    await_complete(seen, 4000, "occasion 900");
+    if (irq_rise_cycle <= rpt_last_cycle) begin
+      fail($sformatf("COMPLETE at cycle %0d, not after the last report at %0d", irq_rise_cycle, rpt_last_cycle));
+    end
+    note($sformatf("COMPLETE %0d cycles after the last report", irq_rise_cycle - rpt_last_cycle));
+
+    // the register read with the report buffer empty
+    if (m_rpt_tvalid !== 1'b0) fail("a report waits after the drain");
+    read_reg(COMPLETE_OCCASION_ADDR, data);
+    if (data !== next_complete(1'b1, "occasion 900")) begin
+      fail($sformatf("COMPLETE_OCCASION 0x%08h after the drain, expected valid and %0d", data, rec_occasion(0)));
+    end
+    expect_reg(IRQ_STATUS_ADDR, 32'h81, 32'hFFFF_FF81, "IRQ_STATUS after the drain (REPORT and COMPLETE)");
+
+    // W1C of the other causes leaves COMPLETE set
+    write_reg(IRQ_STATUS_ADDR, ALL_CAUSES);
+    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after clearing bits 6:0");
+    if (irq !== 1'b1) fail("irq low with COMPLETE set and enabled");
+
+    // irq follows IRQ_ENABLE[7]; the rises that the enable makes are not COMPLETE interrupts
+    seen = irq_rises;
+    write_reg(IRQ_ENABLE_ADDR, ALL_CAUSES);
+    expect_irq(1'b0);
+    write_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY);
+    expect_irq(1'b1);
+    write_reg(IRQ_ENABLE_ADDR, 32'h0);
+    expect_irq(1'b0);
+    axi_write(IRQ_ENABLE_ADDR, 32'h0000_0080, 4'b0001, 1'b0, resp);
+    expect_irq(1'b1);
+    if (irq_rises != seen + 2) fail($sformatf("irq rose %0d times for two enables of COMPLETE", irq_rises - seen));
+    complete_rises_base += irq_rises - seen;
+
+    // writing zero keeps the bit, writing one clears it
+    write_reg(IRQ_STATUS_ADDR, 32'h0);
+    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after writing zero");
+    axi_write(IRQ_STATUS_ADDR, 32'h0000_0080, 4'b1110, 1'b0, resp);
+    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, '1, "IRQ_STATUS after a write that leaves byte 0 out");
+    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, '1, "IRQ_STATUS after clearing COMPLETE");
+    expect_irq(1'b0);
+
+    // no second COMPLETE without a new start, and the register holds
+    expect_no_complete(3000, "after the drain of 900");
+    expect_reg(COMPLETE_OCCASION_ADDR, COMPLETE_VALID | 32'(rec_occasion(0)), '1, "COMPLETE_OCCASION later");
+    check_report_table();
+    expect_counts(reports_seen - complete_reports_base, 0, 0, 0);
+    complete_finish();
+  endtask
+
+  // test: a symbol 0 accepted one cycle before the drain cycle, in it, and one after it
+  task automatic test_complete_start_edge();
+    longint release_at;
+    int delta;
+    int seen;
+    complete_program();
+    arm(rec_occasion(0));
+    rpt_ready_mode = 1;
+    wait_loaded(rec_lanes(0), "occasion 910");
+    expect_occasion(0, rec_lanes(0), 1'b0);
+    send_occasion(rec_stimulus(0), rec_occasion(0), GAP);
+
+    // Each occasion's report waits while the lanes free and the next occasion is loaded. The report
+    // goes in cycle T, so the drain is T + 1, and the next symbol 0 is taken in T + delta: it starts
+    // in T + delta + 1.
+    for (int rec = 1; rec <= 3; rec++) begin
+      delta = rec - 2;
+      wait_held_idle(rec_lanes(rec), $sformatf("occasion %0d", rec_occasion(rec - 1)));
+      if (irq_rises != complete_rises_base + (rec > 1 ? rec - 2 : 0)) fail("COMPLETE while the report was held");
+      expect_occasion(rec, rec_lanes(rec), 1'b0);
+      seen = irq_rises;
+      @(negedge bench_clk);
+      release_at = cycle + 8;
+      stream_start_cycle = release_at + delta;
+      fork
+        send_occasion(rec_stimulus(rec), rec_occasion(rec), GAP);
+      join_none
+      release_one_report(release_at);
+      repeat (2) @(negedge bench_clk);
+      if (stream_first_cycle != release_at + delta) begin
+        fail($sformatf("symbol 0 of %0d taken in cycle %0d, wanted %0d", rec_occasion(rec), stream_first_cycle,
+                       release_at + delta));
+      end
+      note($sformatf("last report of %0d in cycle %0d, symbol 0 of %0d in cycle %0d (start %0d cycles after the drain cycle)",
+                     rec_occasion(rec - 1), rpt_last_cycle, rec_occasion(rec), stream_first_cycle, delta));
+      repeat (12) @(negedge bench_clk);
+      if (delta < 0) begin
+        if (irq_rises != seen) fail($sformatf("start before the drain cycle: COMPLETE at %0d", irq_rise_cycle));
+      end else begin
+        if (irq_rises != seen + 1) begin
+          fail($sformatf("start %0d cycles after the drain cycle: %0d COMPLETE, expected one", delta, irq_rises - seen));
+        end else if (irq_rise_cycle != complete_rise_after(release_at)) begin
+          fail($sformatf("COMPLETE seen at cycle %0d, expected %0d for the last report at %0d", irq_rise_cycle,
+                         complete_rise_after(release_at), release_at));
+        end
+        take_complete($sformatf("drain of %0d with a start %0d cycles after it", rec_occasion(rec - 1), delta));
+      end
+      wait (stream_completed == stream_requested);
+    end
+
+    // the last occasion drains alone
+    wait_held_idle(8'h01, $sformatf("occasion %0d", rec_occasion(3)));
+    seen = irq_rises;
+    @(negedge bench_clk);
+    release_at = cycle + 8;
+    release_one_report(release_at);
+    repeat (12) @(negedge bench_clk);
+    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
+      fail($sformatf("last drain: %0d COMPLETE, seen at cycle %0d, expected one at %0d", irq_rises - seen,
+                     irq_rise_cycle, complete_rise_after(release_at)));
+    end
+    take_complete($sformatf("drain of %0d", rec_occasion(3)));
+    rpt_ready_mode = 0;
+    check_tracks(3, 1'b1);
+    complete_finish();
+  endtask
+
+  // test: m_rpt_tready held low delays the drain until the last report is accepted
+  task automatic test_complete_backpressure();
+    int seen;
+    longint release_at;
+    complete_program();
+    arm(rec_occasion(0));
+    rpt_ready_mode = 1;
+    run_record(0, 1'b0);
+    wait_held_idle(rec_lanes(0), "occasion 920");
+    seen = irq_rises;
+
+    // both reports wait, then one of them
+    expect_no_complete(2000, "two reports held");
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while two reports are held");
+    @(negedge bench_clk);
+    release_one_report(cycle + 4);
+    if (m_rpt_tvalid !== 1'b1) fail("the second report is not offered");
+    expect_no_complete(1500, "one report held");
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE while one report is held");
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while one report is held");
+
+    // the last one goes
+    @(negedge bench_clk);
+    release_at = cycle + 6;
+    release_one_report(release_at);
+    repeat (12) @(negedge bench_clk);
+    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
+      fail($sformatf("%0d COMPLETE after the held reports, seen at cycle %0d, expected one at %0d",
+                     irq_rises - seen, irq_rise_cycle, complete_rise_after(release_at)));
+    end
+    take_complete("drain after the held reports");
+    rpt_ready_mode = 0;
+    check_tracks(0, 1'b1);
+    complete_finish();
+  endtask
+
+  // test: a drain between software's clear of COMPLETE and its read of COMPLETE_OCCASION
+  task automatic test_complete_clear_read();
+    logic [31:0] data;
+    logic [31:0] expected;
+    longint release_at;
+    int seen;
+    complete_program();
+    arm(rec_occasion(0));
+    seen = irq_rises;
+    run_record(0, 1'b1);
+    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
+    await_complete(seen, 4000, "occasion 930");
+    expected = next_complete(1'b1, "occasion 930");
+    expect_reg(COMPLETE_OCCASION_ADDR, expected, '1, "COMPLETE_OCCASION after 930");
+
+    // 931 runs with its report held while COMPLETE of 930 is still set
+    rpt_ready_mode = 1;
+    run_record(1, 1'b0);
+    wait_held_idle(rec_lanes(1), "occasion 931");
+    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE of 930 before the clear");
+
+    // clear, let 931 drain, then read
+    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
+    seen = irq_rises;
+    @(negedge bench_clk);
+    release_at = cycle + 2;
+    release_one_report(release_at);
+    repeat (8) @(negedge bench_clk);
+    read_reg(COMPLETE_OCCASION_ADDR, data);
+    expected = next_complete(1'b1, "occasion 931");
+    if (data !== expected) fail($sformatf("COMPLETE_OCCASION 0x%08h read after the clear, model 0x%08h", data, expected));
+    expect_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE set again by 931");
+    if (irq_rises != seen + 1 || irq_rise_cycle != complete_rise_after(release_at)) begin
+      fail($sformatf("%0d COMPLETE after the clear, seen at cycle %0d, expected one at %0d", irq_rises - seen,
+                     irq_rise_cycle, complete_rise_after(release_at)));
+    end
+    note($sformatf("cleared, 931 drained at cycle %0d, read 0x%08h", release_at + 1, data));
+    write_reg(IRQ_STATUS_ADDR, COMPLETE_ONLY);
+    expect_irq(1'b0);
+    rpt_ready_mode = 0;
+    check_tracks(1, 1'b1);
+    complete_finish();
+  endtask
+
+  // test: engine 3's second lane reports last and carries the selected profile
+  task automatic test_complete_profile();
+    logic [31:0] first_profile_status;
+    longint profile_rise;
+    longint complete_rise;
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] resp;
+    int polls;
+    int seen;
+    complete_program();
+    read_reg(PROFILE_STATUS_ADDR, first_profile_status);
+    arm(rec_occasion(0));
+    seen = irq_rises;
+    run_record(0, 1'b1);
+
+    // IRQ_STATUS never shows COMPLETE without PROFILE
+    polls = 0;
+    forever begin
+      axi_read(IRQ_STATUS_ADDR, 1'b1, status, resp);
+      if (resp !== OKAY) fail($sformatf("IRQ_STATUS read: response %0d", resp));
+      if (status[CAUSE_COMPLETE] && !status[CAUSE_PROFILE]) begin
+        fail($sformatf("IRQ_STATUS 0x%08h: COMPLETE before PROFILE", status));
+      end
+      if (status[CAUSE_COMPLETE] || polls > 3 * POLL_LIMIT) break;
+      polls++;
+    end
+    if (!status[CAUSE_COMPLETE]) fail("no COMPLETE after the occasion with a profile");
+
+    // the profile is in the buffer when COMPLETE is seen
+    axi_read(PROFILE_STATUS_ADDR, 1'b1, data, resp);
+    if (resp !== OKAY || !data[24] || data[25] || data[5:0] != records[0][21:16] || data[17:6] != rec_occasion(0)) begin
+      fail($sformatf("PROFILE_STATUS 0x%08h at COMPLETE, expected peer %0d occasion %0d valid and not busy",
+                     data, records[0][21:16], rec_occasion(0)));
+    end
+    if (sb_pending != 0) fail($sformatf("COMPLETE with %0d reports still to come", sb_pending));
+    if (irq_rises != seen + 1 || irq_rise_cycle <= rpt_last_cycle) begin
+      fail($sformatf("%0d COMPLETE, seen at cycle %0d, last report at %0d", irq_rises - seen, irq_rise_cycle, rpt_last_cycle));
+    end
+    note($sformatf("PROFILE and COMPLETE after %0d reads of IRQ_STATUS, COMPLETE %0d cycles after the last report",
+                   polls, irq_rise_cycle - rpt_last_cycle));
+    take_complete("occasion 940");
+    check_profile(0, first_profile_status[31:28] + 4'd1);
+    check_tracks(0, 1'b1);
+    complete_finish();
+
+    // The register reads above are too slow to see the order of PROFILE and COMPLETE, so 940 is
+    // played again with one cause enabled at a time and the rises of irq are compared. Both phases
+    // of symbol 0 against cfg_clk are played, because a cause one core cycle early can reach
+    // IRQ_STATUS at the same cfg_clk edge.
+    for (int phase = 0; phase < 2; phase++) begin
+      replay_profile_occasion(PROFILE_ONLY, phase, profile_rise);
+      replay_profile_occasion(COMPLETE_ONLY, phase, complete_rise);
+      note($sformatf("phase %0d: irq rose %0d cycles after symbol 0 for PROFILE, %0d for COMPLETE",
+                     phase, profile_rise, complete_rise));
+      if (profile_rise < 0 || complete_rise < 0) begin
+        fail($sformatf("phase %0d: no rise of irq to compare", phase));
+      end else if (complete_rise < profile_rise) begin
+        fail($sformatf("phase %0d: COMPLETE %0d cycles before PROFILE", phase, profile_rise - complete_rise));
+      end
+    end
+    check_profile(0, 4'd1);
+  endtask
+
+  // Play 940 again after a core reset with only the given cause enabled, take its symbol 0
+  // in a core cycle of the given phase against cfg_clk, and return the cycles from that beat to the
+  // rise of irq, or -1.
+  task automatic replay_profile_occasion(input logic [31:0] enable, input int phase, output longint rise);
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint start;
+    int seen;
+    string what;
+    what = $sformatf("replay of %0d with IRQ_ENABLE 0x%02h, phase %0d", rec_occasion(0), enable, phase);
+    rise = -1;
+
+    // Start from a core reset, released on a cfg_clk edge. The return taps keep their arbitration
+    // state from one occasion to the next, which moves the profile beats by a few cycles.
+    write_reg(CTRL_ADDR, 32'h0);
+    core_reset_assert();
+    @(posedge bench_cfg_clk);
+    @(negedge bench_clk);
+    core_reset_release();
+    wait_clear();
+    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
+    program_peers();
+    write_reg(IRQ_STATUS_ADDR, 32'hFF);
+    write_reg(IRQ_ENABLE_ADDR, enable);
+    write_reg(CTRL_ADDR, 32'h1);
+    arm(rec_occasion(0));
+    wait_loaded(rec_lanes(0), what);
+    expect_occasion(0, rec_lanes(0), 1'b1);
+    expect_irq(1'b0);
+
+    // place symbol 0 at a fixed distance from the arming write, one cycle later for phase 1
+    start = arm_accept_cycle + REPLAY_LEAD;
+    if (int'((start - cfg_edge_parity) % 2) != phase) start++;
+    if (cycle + GAP > start) fail($sformatf("%s: lanes loaded at cycle %0d, too late for symbol 0 at %0d", what, cycle, start));
+    stream_start_cycle = start;
+    seen = irq_rises;
+    fork
+      send_occasion(rec_stimulus(0), rec_occasion(0), GAP);
+    join_none
+    while (irq_rises == seen && cycle - start < REPORT_BOUND + 2000) @(posedge bench_clk);
+    if (stream_first_cycle != start) fail($sformatf("%s: symbol 0 taken in cycle %0d, wanted %0d", what, stream_first_cycle, start));
+    if (irq_rises == seen) begin
+      fail($sformatf("%s: irq never rose", what));
+    end else begin
+      rise = irq_rise_cycle - stream_first_cycle;
+    end
+
+    // the selected profile is in the buffer when COMPLETE is seen
+    if (enable == COMPLETE_ONLY && rise >= 0) begin
+      axi_read(PROFILE_STATUS_ADDR, 1'b1, data, resp);
+      if (resp !== OKAY || !data[24] || data[25] || data[5:0] != records[0][21:16] || data[17:6] != rec_occasion(0)) begin
+        fail($sformatf("%s: PROFILE_STATUS 0x%08h at COMPLETE, expected peer %0d occasion %0d valid and not busy",
+                       what, data, records[0][21:16], rec_occasion(0)));
+      end
+      expect_reg(IRQ_STATUS_ADDR, 32'hC0, 32'hC0, $sformatf("%s: IRQ_STATUS at COMPLETE", what));
+    end
+
+    // one rise of irq, and the occasion ends as before
+    wait (stream_completed == stream_requested);
+    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
+    repeat (200) @(negedge bench_clk);
+    if (irq_rises != seen + 1) fail($sformatf("%s: irq rose %0d times", what, irq_rises - seen));
+    note($sformatf("%s: symbol 0 at cycle %0d, last beat %0d and last report %0d cycles after it, irq at cycle %0d", what,
+                   stream_first_cycle, occ_last_beat[int'(rec_occasion(0))] - stream_first_cycle,
+                   rpt_last_cycle - stream_first_cycle, irq_rise_cycle));
+    if (enable == COMPLETE_ONLY) begin
+      expect_reg(COMPLETE_OCCASION_ADDR, COMPLETE_VALID | 32'(rec_occasion(0)), '1, $sformatf("%s: COMPLETE_OCCASION", what));
+    end
+    check_tracks(0, 1'b1);
+  endtask
+
+  // test: a second occasion starts before the first drained, and one COMPLETE covers both
+  task automatic test_complete_overlap();
+    logic [31:0] status;
+    int seen;
+    complete_program();
+    arm(rec_occasion(0));
+    seen = irq_rises;
+    run_record(0, 1'b1);
+    run_record(1, 1'b1);
+    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
+    note($sformatf("last report of %0d at cycle %0d while %0d runs", rec_occasion(0), rpt_last_cycle, rec_occasion(1)));
+    read_reg(STATUS_ADDR, status);
+    if (status[23:16] != rec_lanes(1)) fail($sformatf("STATUS 0x%08h, expected lanes 0x%02h busy", status, rec_lanes(1)));
+    expect_no_complete(400, "first occasion's reports out while the second runs");
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION while the second occasion runs");
+    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
+    complete_after_reports(seen, "overlapping occasions 950 and 951");
+    expect_no_complete(2000, "after the drain of both");
+    check_tracks(1, 1'b0);
+    complete_finish();
+  endtask
+
+  // test: a re-arm after a start, an occasion with only a dropped peer, and one with no due peer
+  task automatic test_complete_rearm();
+    logic [1:0] resp;
+    logic [11:0] number;
+    int seen;
+    complete_program();
+    arm(rec_occasion(0));
+    seen = irq_rises;
+    run_record(0, 1'b1);
+
+    // re-arm by NEXT_OCCASION and by the enable while 960 runs
+    note("re-arming while 960 runs");
+    arm(rec_occasion(0) + 12'd4);
+    write_reg(CTRL_ADDR, 32'h0);
+    write_reg(CTRL_ADDR, 32'h1);
+    wait_reports(int'(rec_occasion(0)), REPORT_BOUND + 2000);
+    complete_after_reports(seen, "occasion 960 after re-arms");
+
+    // The symbol 0 of 961 comes early in the scan, so peer 63 is reported dropped after the start.
+    number = rec_occasion(1);
+    expect_occasion(1, 8'h00, 1'b0);
+    seen = irq_rises;
+    @(posedge bench_cfg_clk);
+    @(negedge bench_clk);
+    fork
+      begin
+        repeat (40) @(negedge bench_clk);
+        send_occasion(rec_stimulus(1), number, GAP);
+      end
+    join_none
+    axi_write(NEXT_OCCASION_ADDR, {20'b0, number}, 4'hF, 1'b1, resp);
+    if (resp !== OKAY) fail($sformatf("NEXT_OCCASION write for %0d: response %0d", number, resp));
+    wait (stream_symbol == 1);
+    wait_reports(int'(number), 4000);
+    note($sformatf("symbol 0 of %0d at cycle %0d, dropped report at %0d", number, stream_first_cycle, rpt_last_cycle));
+    if (irq_rises != seen && irq_rise_cycle <= rpt_last_cycle) begin
+      fail($sformatf("COMPLETE at cycle %0d, before the dropped report at %0d", irq_rise_cycle, rpt_last_cycle));
+    end
+    complete_after_reports(seen, "occasion 961 with its peer dropped");
+    wait (stream_completed == stream_requested);
+
+    // no peer is due at 962
+    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(2)}, 32'h0001_0FFF, "NEXT_OCCASION after 961");
+    repeat (600) @(negedge bench_clk);
+    expect_occasion(2, 8'h00, 1'b0);
+    seen = irq_rises;
+    send_occasion(rec_stimulus(2), rec_occasion(2), GAP);
+    await_complete(seen, 100, "occasion 962 with no due peer");
+    if (irq_rise_cycle <= stream_first_cycle) fail("COMPLETE of 962 before its symbol 0");
+    note($sformatf("occasion 962: COMPLETE %0d cycles after symbol 0", irq_rise_cycle - stream_first_cycle));
+    take_complete("occasion 962 with no due peer");
+    expect_counts(reports_seen - complete_reports_base, 1, 0, 0);
+    complete_finish();
+  endtask
+
+  // test: a configuration reset over a drain, then a core reset in mid-occasion
+  task automatic test_complete_resets();
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] resp;
+    logic [1:0] write_resp;
+    longint target;
+    int seen;
+    complete_program();
+    arm(rec_occasion(0));
+    rpt_ready_mode = 1;
+    run_record(0, 1'b0);
+    wait_held_idle(8'h01, "occasion 970");
+    seen = irq_rises;
+
+    // the report goes while IRQ_STATUS is in reset
+    note("configuration reset over the drain of 970");
+    cfg_reset_assert();
+    @(negedge bench_clk);
+    release_one_report(cycle + 4);
+    rpt_ready_mode = 0;
+    fork
+      axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
+      axi_write(IRQ_ENABLE_ADDR, COMPLETE_ONLY, 4'hF, 1'b1, write_resp);
+      begin
+        repeat (12) @(posedge bench_cfg_clk);
+        cfg_reset_release();
+      end
+    join
+    expected = next_complete(1'b0, "occasion 970 in a configuration reset");
+    if (resp !== OKAY || data !== expected) begin
+      fail($sformatf("COMPLETE_OCCASION read in the first cycle after the configuration reset: 0x%08h response %0d, model 0x%08h",
+                     data, resp, expected));
+    end
+    if (write_resp !== OKAY) fail($sformatf("IRQ_ENABLE write in the first cycle after the configuration reset: response %0d", write_resp));
+    expect_reg(IRQ_ENABLE_ADDR, COMPLETE_ONLY, '1, "IRQ_ENABLE written in the first cycle after the configuration reset");
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE lost to the configuration reset");
+    expect_irq(1'b0);
+    if (irq_rises != seen) fail("irq rose for a COMPLETE lost to the configuration reset");
+    check_tracks(0, 1'b1);
+
+    // core reset while 971 streams; the cut occasion never drains
+    write_reg(CTRL_ADDR, 32'h1);
+    expect_reg(NEXT_OCCASION_ADDR, {15'b0, 1'b1, 4'b0, rec_occasion(0) + 12'd1}, 32'h0001_0FFF,
+               "NEXT_OCCASION after the configuration reset");
+    wait_loaded(8'h01, "occasion 971");
+    fork
+      send_occasion(0, rec_occasion(0) + 12'd1, GAP);
+      begin
+        wait (stream_symbol == 2 && stream_beat == 60);
+        note("core reset while 971 streams");
+        stream_abort = 1'b1;
+        core_reset_assert();
+        axi_read(COMPLETE_OCCASION_ADDR, 1'b0, data, resp);
+        if (resp !== SLVERR || data !== '0) fail($sformatf("COMPLETE_OCCASION read in a core reset: 0x%08h response %0d", data, resp));
+        core_reset_release();
+        target = cycle + clear_latency;
+        axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
+        if (resp !== SLVERR || data !== '0) fail($sformatf("COMPLETE_OCCASION read in the clear: 0x%08h response %0d", data, resp));
+
+        // a read of 0x040 and an IRQ_ENABLE write for the first configuration edge after the clear
+        forever begin
+          @(negedge bench_clk);
+          if (bench_cfg_clk && cycle + 1 >= target) break;
+        end
+        if (core_active) fail($sformatf("clear ended before cycle %0d", target));
+        fork
+          axi_read(COMPLETE_OCCASION_ADDR, 1'b1, data, resp);
+          axi_write(IRQ_ENABLE_ADDR, COMPLETE_ONLY, 4'hF, 1'b1, write_resp);
+        join
+        if (clear_end_cycle != target) fail($sformatf("clear ended at cycle %0d, expected %0d", clear_end_cycle, target));
+        if (resp !== OKAY || data !== '0) begin
+          fail($sformatf("COMPLETE_OCCASION read in the first cycle after the clear: 0x%08h response %0d", data, resp));
+        end
+        if (write_resp !== OKAY) fail($sformatf("IRQ_ENABLE write in the first cycle after the clear: response %0d", write_resp));
+      end
+    join
+    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
+    expect_no_complete(2000, "after the core reset");
+    expect_reg(COMPLETE_OCCASION_ADDR, 32'h0, '1, "COMPLETE_OCCASION after the core reset");
+    expect_reg(IRQ_STATUS_ADDR, 32'h0, COMPLETE_ONLY, "IRQ_STATUS.COMPLETE after the core reset");
+
+    // a new occasion drains again
+    program_peers();
+    arm(rec_occasion(1));
+    seen = irq_rises;
+    run_record(1, 1'b1);
+    wait_reports(int'(rec_occasion(1)), REPORT_BOUND + 2000);
+    complete_after_reports(seen, "occasion 972 after the core reset");
+    check_tracks(1, 1'b1);
+    complete_finish();
+  endtask
+
+  // Reset both domains between the tests of one run, and load the next test's cases.
+  task automatic restart_block();
+    rpt_ready_mode = 0;
+    stream_bubbles = 1'b0;
+    core_reset_assert();
+    cfg_reset_assert();
+    if (sb_pending != 0) fail($sformatf("%0d expected reports never arrived", sb_pending));
+    sb_expect.delete();
+    sb_lane.delete();
+    lane_used.delete();
+    lane_done.delete();
+    occ_pending.delete();
+    occ_early_pending.delete();
+    occ_last_beat.delete();
+    occ_timed.delete();
+    sb_pending = 0;
+    for (int peer = 0; peer < PEERS; peer++) table_expect[peer] = '0;
+    load_cases();
+    cfg_reset_release();
+    @(negedge bench_clk);
+    core_reset_release();
+    wait_clear();
+    note("both domains reset for the next test");
+  endtask
+
   // Each test runs in a process of its own, which keeps the simulator's code small.
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -2259,18 +2990,67 @@ module pilica_prs_tb;
     end
   end
 
+  string run_tests [$];
+
+  function automatic void split_tests(input string list);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        run_tests.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
+  // The COMPLETE tests may run several to a run, named in a comma-separated list.
+  initial begin : run_complete
+    wait (test_started);
+    if (is_complete_test(test_name)) begin
+      foreach (run_tests[i]) begin
+        if (i > 0) begin
+          test_name = run_tests[i];
+          restart_block();
+        end
+        note("test starts");
+        case (test_name)
+          "complete_drain": test_complete_drain();
+          "complete_start_edge": test_complete_start_edge();
+          "complete_backpressure": test_complete_backpressure();
+          "complete_clear_read": test_complete_clear_read();
+          "complete_profile": test_complete_profile();
+          "complete_overlap": test_complete_overlap();
+          "complete_rearm": test_complete_rearm();
+          "complete_resets": test_complete_resets();
+          default: fail($sformatf("unknown test %s", test_name));
+        endcase
+      end
+      test_finished = 1'b1;
+    end
+  end
+
   // main sequence
   initial begin
+    bit known;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    split_tests(test_name);
+    test_name = run_tests[0];
     if (test_name == "rearm") watchdog_limit = 3 * WATCHDOG_CYCLES;
     if (test_name == "arming") watchdog_limit = 2 * WATCHDOG_CYCLES;
     if (capture_mode) $display("pilica_prs_tb: test %s, test mode, shift phases of %0.2f ns", test_name, 4 * SHIFT_STEP_NS);
     else $display("pilica_prs_tb: test %s, clk period %0.4f ns", test_name, period_ns);
     load_cases();
     initial_reset();
-    if (!(test_name inside {"workload", "gap40", "period1", "slots", "backpressure", "arming", "ecc", "resets",
-                           "rearm", "capture"})) begin
-      fail($sformatf("unknown test %s", test_name));
+    known = 1'b1;
+    foreach (run_tests[i]) begin
+      if (is_complete_test(run_tests[i])) continue;
+      if (run_tests.size() > 1 || !(run_tests[i] inside {"workload", "gap40", "period1", "slots", "backpressure",
+                                                         "arming", "ecc", "resets", "rearm", "capture"})) begin
+        known = 1'b0;
+      end
+    end
+    if (!known) begin
+      fail($sformatf("unknown test %s, or a list that holds more than COMPLETE tests", test_name));
       test_finished = 1'b1;
     end
     test_started = 1'b1;
diff --git a/tb/run_bench.py b/tb/run_bench.py
index 158b502..9d13847 100644
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -14,6 +14,11 @@ BUILD = os.path.join(ROOT, "build", "bench")
 TOP = "pilica_prs_tb"
 BENCH = "tb/pilica_prs_tb.sv"
 TESTS = ["workload", "gap40", "resets", "ecc", "arming", "period1", "slots", "backpressure", "rearm", "capture"]
+COMPLETE_TESTS = ["complete_drain", "complete_start_edge", "complete_backpressure", "complete_clear_read",
+                  "complete_profile", "complete_overlap", "complete_rearm", "complete_resets"]
+
+# The COMPLETE tests share two runs, which keeps the bench at twelve runs.
+RUNS = TESTS + [",".join(COMPLETE_TESTS[:4]), ",".join(COMPLETE_TESTS[4:])]
 PERIOD_NS = 0.8888
 THREADS = 4
 
@@ -91,15 +96,16 @@ def run_test(binary, test, error_limit, quiet):
 
 def main():
     parser = argparse.ArgumentParser(description="Build the top-level testbench and run its tests.")
-    parser.add_argument("tests", nargs="*", help=f"tests to run (default: all of {', '.join(TESTS)})")
+    parser.add_argument("tests", nargs="*", help="tests to run, each a name or a comma-separated list of "
+                        f"COMPLETE tests (default: {' '.join(RUNS)})")
     parser.add_argument("--no-build", action="store_true", help="reuse the last build")
     parser.add_argument("--error-limit", type=int, default=20, help="errors a run may print before it stops")
     parser.add_argument("--quiet", action="store_true", help="print only each run's result")
     parser.add_argument("--all-rtl", action="store_true", help="build from rtl/*.sv even where design.json exists")
     args = parser.parse_args()
 
-    tests = args.tests or TESTS
-    unknown = [t for t in tests if t not in TESTS]
+    tests = args.tests or RUNS
+    unknown = [t for t in tests if t not in TESTS and any(name not in COMPLETE_TESTS for name in t.split(","))]
     if unknown:
         parser.error(f"unknown test {', '.join(unknown)}")
 
