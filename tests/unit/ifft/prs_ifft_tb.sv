// IFFT unit testbench
`timescale 1ns / 1ps

module prs_ifft_tb;

  localparam int WORDS = 256;
  localparam int STAGES = 10;
  localparam int ACCESSES = 2 * STAGES * WORDS;
  localparam int WATCHDOG_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_en = 1'b0;
  logic         start = 1'b0;
  logic         done;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata = '0;

  logic [127:0] memory [WORDS];
  logic [127:0] expected [WORDS];
  logic [127:0] macro_out = '0;
  logic [127:0] beside = '0;

  int unsigned cycle = 0;
  int unsigned failures = 0;
  int unsigned junk_state = 32'h2545f491;
  logic [63:0] trace = 64'hcbf29ce484222325;
  bit tracing = 1'b0;
  bit running = 1'b0;

  // count the accesses of a run
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned word_writes [WORDS];
  int unsigned done_pulses = 0;

  prs_ifft dut (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .start    (start),
    .done     (done),
    .ram_ce   (ram_ce),
    .ram_we   (ram_we),
    .ram_addr (ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  always #0.4444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // draw filler words
  // The testbench's own generator makes them, so that the simulator's random
  // start state is the only difference between two seeds.
  function automatic logic [31:0] next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  function automatic logic [127:0] junk_word();
    return {next_junk(), next_junk(), next_junk(), next_junk()};
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // model the buffer with its read latency
  // The model works on the falling edge, where the DUT's outputs are stable.
  // The word read in cycle n reaches ram_rdata for cycle n + 2, and cycles
  // without a read return filler words.
  always @(negedge clk) begin
    ram_rdata <= beside;
    beside <= macro_out;
    if (ram_ce === 1'b1 && ram_we === 1'b1) begin
      memory[ram_addr] <= ram_wdata;
      macro_out <= junk_word();
    end else if (ram_ce === 1'b1) begin
      macro_out <= memory[ram_addr];
    end else begin
      macro_out <= junk_word();
    end
  end

  // check the port in every cycle
  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({done, ram_ce})) begin
        fail("done or ram_ce unknown");
      end
      if (ram_ce === 1'b1 && $isunknown({ram_we, ram_addr})) begin
        fail("ram_we or ram_addr unknown during an access");
      end
      if (ram_ce === 1'b1 && ram_we === 1'b1 && $isunknown(ram_wdata)) begin
        fail($sformatf("unknown write data to word %0d", ram_addr));
      end
      if (ram_ce === 1'b1 && !running) begin
        fail("buffer access outside a transform");
      end
      if (done === 1'b1) begin
        done_pulses++;
      end
    end
    if (ram_ce === 1'b1 && running) begin
      if (ram_we === 1'b1) begin
        // check that every earlier stage wrote the word
        if (word_writes[ram_addr] != writes / WORDS) begin
          fail($sformatf("write %0d of stage %0d to word %0d, which has %0d writes", writes, writes / WORDS, ram_addr, word_writes[ram_addr]));
        end
        word_writes[ram_addr]++;
        writes++;
      end else begin
        // check that the previous stage wrote the word already
        if (word_writes[ram_addr] != reads / WORDS) begin
          fail($sformatf("read %0d of stage %0d from word %0d, which has %0d writes", reads, reads / WORDS, ram_addr, word_writes[ram_addr]));
        end
        reads++;
      end
    end
  end

  // fold every output into a checksum once reset has acted
  always @(negedge clk) begin
    if (tracing) begin
      trace = (trace ^ {55'd0, done, ram_ce, ram_we, ram_addr[5:0]}) * 64'h100000001b3;
      trace = (trace ^ {56'd0, ram_addr[7:6], 6'd0}) * 64'h100000001b3;
      trace = (trace ^ ram_wdata[63:0]) * 64'h100000001b3;
      trace = (trace ^ ram_wdata[127:64]) * 64'h100000001b3;
    end
  end

  task automatic load_case(input string directory, input int index);
    $readmemh($sformatf("%s/input_%0d.hex", directory, index), memory);
    $readmemh($sformatf("%s/expected_%0d.hex", directory, index), expected);
  endtask

  task automatic clear_counts();
    reads = 0;
    writes = 0;
    done_pulses = 0;
    for (int w = 0; w < WORDS; w++) begin
      word_writes[w] = 0;
    end
  endtask

  task automatic pulse_start();
    clear_counts();
    running = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // run one transform and return the cycles from start to done
  task automatic run_transform(output int unsigned cycles);
    int unsigned started;
    started = cycle;
    pulse_start();
    while (done !== 1'b1) begin
      if (cycle - started > WATCHDOG_CYCLES) begin
        fail("no done within the watchdog");
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge clk);
    end
    cycles = cycle - started;
    @(negedge clk);
    if (done !== 1'b0) begin
      fail("done is longer than one cycle");
    end
    running = 1'b0;
  endtask

  task automatic compare(input int index);
    int unsigned bad = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (memory[w] !== expected[w]) begin
        bad++;
        if (bad <= 4) begin
          $display("  case %0d word %0d: got %032h, expected %032h", index, w, memory[w], expected[w]);
        end
      end
    end
    if (bad != 0) begin
      fail($sformatf("case %0d: %0d of %0d words differ from the model", index, bad, WORDS));
    end
    if (reads != ACCESSES / 2 || writes != ACCESSES / 2) begin
      fail($sformatf("case %0d: %0d reads and %0d writes", index, reads, writes));
    end
    if (done_pulses != 1) begin
      fail($sformatf("case %0d: %0d done pulses", index, done_pulses));
    end
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  initial begin
    string directory;
    string note;
    int cases;
    int unsigned expect_cycles;
    int unsigned cycles;
    int unsigned seed;

    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir=");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "missing +cases=");
    end
    if (!$value$plusargs("cycles=%d", expect_cycles)) begin
      $fatal(1, "missing +cycles=");
    end
    if ($value$plusargs("junk=%d", seed)) begin
      junk_state = seed | 1;
    end

    // reset from the random start state
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    tracing = 1'b1;
    idle(3);

    // abort a transform with a reset, then check that the port stays quiet
    load_case(directory, 0);
    clear_counts();
    running = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    idle(1000 + (next_junk() % 3000));
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    running = 1'b0;
    idle(20);
    $display("reset during a transform: port quiet afterwards");

    for (int index = 0; index < cases; index++) begin
      load_case(directory, index);

      // run the last case with the clock gate's test enable high
      test_en = index == cases - 1;
      idle(next_junk() % 16);
      run_transform(cycles);
      compare(index);
      if (cycles != expect_cycles) begin
        fail($sformatf("case %0d took %0d cycles, expected %0d", index, cycles, expect_cycles));
      end
      note = test_en ? ", test_en high" : "";
      $display("case %0d: %0d cycles, %0d reads, %0d writes, %0d failures so far%s", index, cycles, reads, writes, failures, note);
    end

    // leave the port idle for a while
    test_en = 1'b0;
    idle(50);
    $display("TRACE %016h", trace);
    $display("FIGURE cycles %0d", cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
