// Lane unit testbench
`timescale 1ns / 1ps

module tb_prs_lane;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_OCCASIONS = 16;

  // inputs change on the falling edge

  // stimulus word: command, context beat, broadcast beat
  localparam int COMMAND_DRIVE = 0;
  localparam int COMMAND_FINISH_OCCASION = 1;
  localparam int COMMAND_END = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_last = 1'b0;
  logic [23:0]  beat_user = '0;
  logic         ctx_valid = 1'b0;
  logic [63:0]  ctx_data = '0;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         loaded;
  logic         running;
  logic         ingest_done;
  logic [5:0]   peer;
  logic [11:0]  occasion;
  logic [7:0]   threshold;
  logic         profile_select;
  logic [56:0]  track_word;
  logic         lane_clear = 1'b0;

  logic [255:0] stimulus [0:MAX_CYCLES - 1];
  logic [127:0] buffer [0:255];
  logic [127:0] expected_buffer [0:MAX_OCCASIONS * 256 - 1];
  logic [63:0]  expected_track [0:MAX_OCCASIONS - 1];
  logic [31:0]  expected_config [0:MAX_OCCASIONS - 1];
  logic [47:0]  expected_phase [0:MAX_OCCASIONS * 8 - 1];

  logic [127:0] macro_rdata;
  int           errors = 0;
  int           occasion_index = 0;
  int           symbol_index = 0;
  int           wait_start = -1;
  int           loop_cycles = 0;
  int           worst_loop = 0;
  int           cycle = 0;
  int           done_pulses = 0;
  int           deferred_writes = 0;
  logic         done_seen = 1'b0;
  string        case_dir;

  always #0.4444 clk = ~clk;

  prs_lane dut (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .ctx_valid     (ctx_valid),
    .ctx_data      (ctx_data),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .loaded        (loaded),
    .running       (running),
    .ingest_done   (ingest_done),
    .peer          (peer),
    .occasion      (occasion),
    .threshold     (threshold),
    .profile_select(profile_select),
    .track_word    (track_word),
    .lane_clear    (lane_clear)
  );

  // buffer with the macro's output register and the one beside it; the lane's
  // port is unknown until the first edge of the synchronous reset
  always @(posedge clk) begin
    if (!rst && ram_ce && ram_we) begin
      buffer[ram_addr] <= ram_wdata;
    end
    if (ram_ce & ~ram_we) begin
      macro_rdata <= buffer[ram_addr];
    end else begin
      macro_rdata <= {4{32'hdead_beef}};
    end
    ram_rdata <= macro_rdata;
  end

  // check the port: only a running lane uses it; count writes that waited for a read
  always @(posedge clk) begin
    if (!rst && dut.u_combine.write_pending) begin
      deferred_writes++;
    end
    if (!rst && ram_ce && !running) begin
      $display("ERROR cycle %0d: buffer access while not running", cycle);
      errors++;
    end
    cycle++;
  end

  // count ingest_done pulses; a later check needs exactly one per occasion
  always @(posedge clk) begin
    if (!rst && ingest_done) begin
      done_pulses++;
      done_seen <= 1'b1;
    end
  end

  // check each symbol's phase, cos and sin as its first RE enters the derotator
  always @(posedge clk) begin
    if (!rst && dut.valid_stage[5] && dut.first_stage[5]) begin
      if ({dut.phase, dut.cosine, dut.sine} !== expected_phase[occasion_index * 8 + symbol_index]) begin
        $display("ERROR occasion %0d symbol %0d: phase %h cos %h sin %h, expected %h", occasion_index, symbol_index,
                 dut.phase, dut.cosine, dut.sine, expected_phase[occasion_index * 8 + symbol_index]);
        errors++;
      end
      symbol_index++;
    end
  end

  // measure the loop from a symbol's last RE at the derotator to the next phase
  always @(posedge clk) begin
    if (!rst && dut.valid_stage[5] && dut.last_stage[5] && symbol_index < 8) begin
      wait_start <= cycle;
    end else if (wait_start >= 0 && dut.phase_ready) begin
      loop_cycles = cycle - wait_start;
      if (loop_cycles > worst_loop) begin
        worst_loop = loop_cycles;
      end
      wait_start <= -1;
    end
  end

  task automatic check_occasion();
    int word_errors = 0;
    if (track_word !== expected_track[occasion_index][56:0]) begin
      $display("ERROR occasion %0d: track word %h, expected %h", occasion_index, track_word, expected_track[occasion_index][56:0]);
      errors++;
    end
    if ({peer, occasion, threshold, profile_select} !== expected_config[occasion_index][26:0]) begin
      $display("ERROR occasion %0d: peer %0d occasion %0d threshold %0d profile %0d, expected %h", occasion_index,
               peer, occasion, threshold, profile_select, expected_config[occasion_index][26:0]);
      errors++;
    end
    for (int w = 0; w < 256; w++) begin
      if (buffer[w] !== expected_buffer[occasion_index * 256 + w]) begin
        if (word_errors < 8) begin
          $display("ERROR occasion %0d word %0d: %h, expected %h", occasion_index, w, buffer[w], expected_buffer[occasion_index * 256 + w]);
        end
        word_errors++;
      end
    end
    errors += word_errors;
    $display("occasion %0d: %0d symbols checked, %0d buffer words differ, loop %0d cycles", occasion_index, symbol_index, word_errors, worst_loop);
  endtask

  initial begin
    int index;
    int command;
    int timeout;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/buffer_start.hex"}, buffer);
    $readmemh({case_dir, "/buffer_expected.hex"}, expected_buffer);
    $readmemh({case_dir, "/track_expected.hex"}, expected_track);
    $readmemh({case_dir, "/config_expected.hex"}, expected_config);
    $readmemh({case_dir, "/phase_expected.hex"}, expected_phase);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    index = 0;
    forever begin
      command = int'(stimulus[index][223:220]);
      if (command == COMMAND_END) begin
        break;
      end
      if (command == COMMAND_FINISH_OCCASION) begin
        beat_valid = 1'b0;
        ctx_valid = 1'b0;
        timeout = 0;
        while (!done_seen && timeout < 2000) begin
          @(negedge clk);
          timeout++;
        end
        @(negedge clk);
        if (done_pulses != occasion_index + 1 || running || ingest_done) begin
          $display("ERROR occasion %0d: %0d ingest_done pulses in all, running %0d", occasion_index, done_pulses, running);
          errors++;
        end
        done_seen = 1'b0;
        check_occasion();
        repeat (5) @(negedge clk);
        lane_clear = 1'b1;
        @(negedge clk);
        lane_clear = 1'b0;
        occasion_index++;
        symbol_index = 0;
        worst_loop = 0;
      end else begin
        ctx_valid = stimulus[index][218];
        ctx_data = stimulus[index][217:154];
        beat_valid = stimulus[index][153];
        beat_last = stimulus[index][152];
        beat_user = stimulus[index][151:128];
        beat_data = stimulus[index][127:0];
        @(negedge clk);
      end
      index++;
    end
    ctx_valid = 1'b0;
    beat_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (loaded || running) begin
      $display("ERROR lane still loaded or running at the end");
      errors++;
    end
    $display("%0d buffer writes waited one cycle for a read", deferred_writes);
    if (errors == 0) begin
      $display("LANE PASS %0d occasions", occasion_index);
    end else begin
      $display("LANE FAIL %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(1ms);
    $display("LANE FAIL watchdog");
    $finish;
  end

endmodule
