// Engine port testbench
`timescale 1ns/100fs

module prs_engine_tb
  import prs_pkg::*;
;

  localparam int MAX_COMMANDS = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RETURNS = 2048;
  localparam int WATCHDOG_CYCLES = 120000;

  // The interface lets lane_free stay high for up to 4 cycles after a
  // tracking beat and has it rise about 3 cycles after the last return beat,
  // which is checked as at most 6.
  localparam int LOAD_FREE_CYCLES = 4;
  localparam int RETURN_FREE_CYCLES = 6;

  // While ret_ready stays high the first profile beat leaves at most this
  // many cycles after the write-back.
  localparam int PROFILE_LEAD_CYCLES = 8;

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_CONTEXT = 4'd1;
  localparam logic [3:0] OP_SYMBOL = 4'd2;
  localparam logic [3:0] OP_WAIT_FREE = 4'd3;
  localparam logic [3:0] OP_READY = 4'd4;
  localparam logic [3:0] OP_RESET = 4'd5;
  localparam logic [3:0] OP_END = 4'd6;
  localparam logic [3:0] OP_TEST_MODE = 4'd7;
  localparam logic [3:0] OP_WAIT_RETURNS = 4'd8;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          shift_clk = 1'b0;
  logic                          test_mode = 1'b0;
  logic                          test_scan_en = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic                          re_valid = 1'b0;
  logic [127:0]                  re_data = '0;
  logic                          re_last = 1'b0;
  logic [23:0]                   re_user = '0;
  logic                          ctx_valid = 1'b0;
  logic [1:0]                    ctx_lane = '0;
  logic [63:0]                   ctx_data = '0;
  logic [LANES_PER_ENGINE-1:0]   lane_free;
  logic                          ret_valid;
  logic                          ret_ready = 1'b0;
  logic [1:0]                    ret_kind;
  logic [63:0]                   ret_data;

  prs_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_clk   (shift_clk),
    .test_mode   (test_mode),
    .test_scan_en(test_scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .re_valid    (re_valid),
    .re_data     (re_data),
    .re_last     (re_last),
    .re_user     (re_user),
    .ctx_valid   (ctx_valid),
    .ctx_lane    (ctx_lane),
    .ctx_data    (ctx_data),
    .lane_free   (lane_free),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_kind    (ret_kind),
    .ret_data    (ret_data)
  );

  // clocks
  // The engine runs on clk, or on shift_clk in test mode with clk held low,
  // as its clock multiplexer selects. engine_clk is the bench's copy of that
  // choice, and every check and input step follows it.
  real     period_ns = 0.8888;
  real     shift_period_ns = 5.0;
  real     engine_period_ns;
  realtime last_rise = 0.0;
  logic    clocks_set = 1'b0;
  logic    engine_clk;

  assign engine_clk = test_mode ? shift_clk : clk;

  initial begin
    wait (clocks_set);
    if (test_mode) begin
      forever begin
        #(shift_period_ns / 2.0);
        shift_clk = 1'b1;
        #(shift_period_ns / 2.0);
        shift_clk = 1'b0;
      end
    end else begin
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    end
  end

  // count cycles; at a rising edge, cycle numbers the cycle that ends there
  int cycle = 0;

  always @(posedge engine_clk) begin
    last_rise = $realtime;
    cycle <= cycle + 1;
  end

  // errors
  string test_name = "pair";
  int    error_count = 0;
  logic  checking = 1'b0;

  function automatic void fail(input string message);
    if (error_count < 20) begin
      $display("[%0d] %s: %s", cycle, test_name, message);
    end
    error_count++;
  endfunction

  // watchdog
  always @(posedge engine_clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("[%0d] %s: watchdog, %0d of %0d return beats, %0d errors before it", cycle, test_name, received,
               expected_count, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // case data
  logic [99:0]  commands [MAX_COMMANDS];
  logic [131:0] beats [MAX_BEATS];
  logic [71:0]  returns [MAX_RETURNS];
  int           expected_count = -1;
  int           received = 0;

  // every output is registered on the engine's clock, so it changes only just after a rising edge
  always @(lane_free or ret_valid or ret_kind or ret_data) begin
    if (checking && ($realtime - last_rise) > engine_period_ns / 4.0) begin
      fail($sformatf("outputs changed %0.3f ns after the rising edge", $realtime - last_rise));
    end
  end

  // return port and lane monitor
  logic                        ready_1 = 1'b0;
  logic                        ready_2 = 1'b0;
  logic                        release_load = 1'b0;
  logic [LANES_PER_ENGINE-1:0] owed = '0;
  int                          loaded_at [LANES_PER_ENGINE];
  int                          free_deadline [LANES_PER_ENGINE];
  int                          lane_beats [LANES_PER_ENGINE];
  int                          lane_first_beat [LANES_PER_ENGINE];
  logic [71:0]                 expected;
  int                          lane;
  logic                        beat_seen;
  int                          beat_lane;
  logic [1:0]                  beat_kind;
  logic                        beat_last;

  // return pace of one burst
  int                          pace_lane = -1;
  int                          pace_stage = 0;
  int                          pace_writeback = 0;
  logic                        paced_beat;
  int                          paced_profiles = 0;
  int                          least_paced_profiles = 0;

  initial begin
    for (int k = 0; k < LANES_PER_ENGINE; k++) begin
      loaded_at[k] = 0;
      free_deadline[k] = -1;
      lane_beats[k] = 0;
      lane_first_beat[k] = 0;
    end
  end

  always @(posedge engine_clk) begin
    ready_1 <= ret_ready;
    ready_2 <= ready_1;
    beat_seen = 1'b0;
    if (checking) begin

      // check each beat against the handshake and the model
      if (ret_valid) begin
        if (!ready_2) begin
          fail("ret_valid without ret_ready two cycles before");
        end
        if (received >= expected_count) begin
          fail($sformatf("unexpected beat kind %0d data %016h", ret_kind, ret_data));
        end else begin
          expected = returns[received];
          lane = int'(expected[68]);
          if (ret_kind != expected[65:64] || ret_data != expected[63:0]) begin
            fail($sformatf("beat %0d of lane %0d: kind %0d data %016h, model kind %0d data %016h",
                           lane_beats[lane], lane, ret_kind, ret_data, expected[65:64], expected[63:0]));
          end
          if (lane_free[lane]) begin
            fail($sformatf("lane %0d free while it returns beat %0d", lane, lane_beats[lane]));
          end
          beat_seen = 1'b1;
          beat_lane = lane;
          beat_kind = ret_kind;
          beat_last = expected[69];
          if (lane_beats[lane] == 0) begin
            lane_first_beat[lane] = cycle;
          end
          lane_beats[lane]++;
          if (expected[69]) begin
            $display("[%0d] %s: lane %0d returned %0d beats in %0d cycles", cycle, test_name, lane,
                     lane_beats[lane], cycle - lane_first_beat[lane] + 1);
            lane_beats[lane] = 0;
            owed[lane] = 1'b0;
            free_deadline[lane] = cycle + RETURN_FREE_CYCLES;
          end
        end
        received++;
      end

      // While ret_ready stays high, the write-back follows the report at
      // once and the profile beats follow it within 8 cycles, one a cycle.
      // A cycle whose beat ret_ready did not allow ends the pacing of that burst.
      if (pace_lane >= 0) begin
        if (!ready_2) begin
          pace_lane = -1;
        end else begin
          paced_beat = beat_seen && beat_lane == pace_lane && (pace_stage == 0 ? beat_kind == 2'd1 : beat_kind[1]);
          if (paced_beat && beat_last) begin
            if (pace_stage > 0) begin
              paced_profiles++;
            end
            pace_lane = -1;
          end else if (paced_beat) begin
            if (pace_stage == 0) begin
              pace_writeback = cycle;
            end
            pace_stage = (pace_stage == 0) ? 1 : 2;
          end else if (pace_stage == 0) begin
            fail($sformatf("lane %0d: no write-back in the cycle after its report", pace_lane));
            pace_lane = -1;
          end else if (pace_stage == 2) begin
            fail($sformatf("lane %0d: a gap after profile beat %0d with ret_ready high", pace_lane,
                           lane_beats[pace_lane] - 3));
            pace_lane = -1;
          end else if (cycle - pace_writeback >= PROFILE_LEAD_CYCLES) begin
            fail($sformatf("lane %0d: no profile beat within %0d cycles of its write-back", pace_lane,
                           PROFILE_LEAD_CYCLES));
            pace_lane = -1;
          end
        end
      end
      if (beat_seen && beat_kind == 2'd0) begin
        pace_lane = beat_lane;
        pace_stage = 0;
      end
      if (!rst_n) begin
        pace_lane = -1;
      end

      // follow loads and releases at the context port
      if (rst_n && ctx_valid && int'(ctx_lane) < LANES_PER_ENGINE) begin
        if (ctx_data[63:62] == 2'd1) begin
          owed[ctx_lane] = 1'b1;
          loaded_at[ctx_lane] = cycle;
          free_deadline[ctx_lane] = -1;
        end else if (ctx_data[63:62] == 2'd2 && release_load) begin
          owed[ctx_lane] = 1'b0;
        end
      end

      // a lane is free only when it has nothing loaded, running or left to return
      for (int k = 0; k < LANES_PER_ENGINE; k++) begin
        if (owed[k] && cycle > loaded_at[k] + LOAD_FREE_CYCLES && lane_free[k]) begin
          fail($sformatf("lane %0d free %0d cycles after its tracking beat", k, cycle - loaded_at[k]));
        end
        if (free_deadline[k] >= 0 && cycle > free_deadline[k]) begin
          if (!lane_free[k]) begin
            fail($sformatf("lane %0d not free %0d cycles after its last beat", k, RETURN_FREE_CYCLES));
          end
          free_deadline[k] = -1;
        end
      end
    end
  end

  // drive ret_ready in the chosen pattern, from just after the rising edge
  int ready_mode = 0;
  int stall = 0;

  always @(posedge engine_clk) begin
    case (ready_mode)
      0: ret_ready <= 1'b1;
      1: ret_ready <= ($urandom_range(1) == 1);
      default: begin
        if (stall > 0) begin
          stall <= stall - 1;
          ret_ready <= 1'b0;
        end else begin
          ret_ready <= 1'b1;
          if ($urandom_range(15) == 0) begin
            stall <= $urandom_range(200);
          end
        end
      end
    endcase
  end

  // Drive inputs an eighth of a period after the rising edge, as a
  // registered source would, so no input changes at an edge of the clock.
  task automatic step();
    @(posedge engine_clk);
    #(engine_period_ns / 8.0);
  endtask

  task automatic idle_inputs();
    re_valid = 1'b0;
    re_last = 1'b0;
    re_user = '0;
    re_data = '0;
    ctx_valid = 1'b0;
    ctx_lane = '0;
    ctx_data = '0;
    release_load = 1'b0;
  endtask

  task automatic wait_free(input logic [LANES_PER_ENGINE-1:0] mask);
    while ((lane_free & mask) != mask) begin
      step();
    end
  endtask

  // In test mode the reset passes its synchronizer, so the outputs must be
  // at their reset values after every edge from the first. A tracking beat
  // offered in the last reset cycle must also be lost, since that edge still resets.
  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    for (int edges = 1; edges <= cycles; edges++) begin
      if (test_mode && edges == cycles) begin
        ctx_valid = 1'b1;
        ctx_lane = '0;
        ctx_data = {2'd1, 62'd0};
      end
      step();
      idle_inputs();
      if (test_mode && (ret_valid !== 1'b0 || lane_free !== '0)) begin
        fail($sformatf("ret_valid %b and lane_free %b after %0d edges with rst_n low", ret_valid, lane_free,
                       edges));
      end
    end
    rst_n = 1'b1;
  endtask

  // drop the rest of a burst that a reset cut
  task automatic drop_cut_burst();
    int cut_lane;
    int dropped;
    pace_lane = -1;
    if (received < expected_count) begin
      cut_lane = int'(returns[received][68]);
      if (lane_beats[cut_lane] > 0) begin
        dropped = 0;
        while (!returns[received][69]) begin
          received++;
          dropped++;
        end
        received++;
        dropped++;
        $display("[%0d] %s: lane %0d cut after %0d beats, %0d dropped", cycle, test_name, cut_lane,
                 lane_beats[cut_lane], dropped);
        lane_beats[cut_lane] = 0;
      end
    end
  endtask

  // play the case
  logic [99:0] command;
  logic [31:0] argument;
  int          first_beat;
  int          pause;
  int          paused_beats = 0;
  int          pause_cycles = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
    $readmemh({"tests/cases/engine/", test_name, "_commands.hex"}, commands);
    $readmemh({"tests/cases/engine/", test_name, "_beats.hex"}, beats);
    $readmemh({"tests/cases/engine/", test_name, "_returns.hex"}, returns);

    // take the mode, the return beats and the paced profiles from the case
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      if (commands[index][99:96] == OP_TEST_MODE) begin
        test_mode = commands[index][64];
      end
      if (commands[index][99:96] == OP_END) begin
        expected_count = int'(commands[index][95:64]);
        least_paced_profiles = int'(commands[index][31:0]);
        break;
      end
    end
    if (expected_count < 0) begin
      $display("%s: no end command in tests/cases/engine/%s_commands.hex", test_name, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // start the engine's clock
    engine_period_ns = test_mode ? shift_period_ns : period_ns;
    clocks_set = 1'b1;
    if (test_mode) begin
      $display("prs_engine_tb: test %s in test mode, shift_clk period %0.4f ns, clk held low", test_name,
               shift_period_ns);
    end else begin
      $display("prs_engine_tb: test %s, clk period %0.4f ns", test_name, period_ns);
    end

    // hold the reset; check only once it has acted
    if (test_mode) begin
      apply_reset(10);
      checking = 1'b1;
    end else begin
      repeat (6) step();
      checking = 1'b1;
      repeat (4) step();
      rst_n = 1'b1;
    end

    for (int index = 0; index < MAX_COMMANDS; index++) begin
      command = commands[index];
      argument = command[95:64];
      if (command[99:96] == OP_END) begin
        break;
      end
      case (command[99:96])
        OP_IDLE: begin
          repeat (int'(argument)) step();
        end
        OP_CONTEXT: begin
          ctx_valid = 1'b1;
          ctx_lane = argument[1:0];
          ctx_data = command[63:0];
          release_load = argument[8];
          step();
          idle_inputs();
        end
        OP_SYMBOL: begin
          first_beat = int'(command[31:0]);
          for (int b = 0; b < 153; b++) begin
            re_valid = 1'b1;
            re_last = (b == 152);
            re_user = argument[23:0];
            re_data = beats[first_beat + b][127:0];
            step();

            // pause re_valid after the beat, with other data on the bus
            pause = int'(beats[first_beat + b][131:128]);
            if (pause > 0) begin
              re_valid = 1'b0;
              re_last = 1'b0;
              re_data = ~re_data;
              repeat (pause) step();
              paused_beats++;
              pause_cycles += pause;
            end
          end
          idle_inputs();
        end
        OP_WAIT_FREE: begin
          wait_free(argument[LANES_PER_ENGINE-1:0]);
          $display("[%0d] %s: lanes %b free", cycle, test_name, lane_free);
        end
        OP_READY: begin
          ready_mode = int'(argument);
        end
        OP_RESET: begin
          $display("[%0d] %s: reset for %0d cycles", cycle, test_name, argument);
          owed = '0;
          for (int k = 0; k < LANES_PER_ENGINE; k++) begin
            free_deadline[k] = -1;
          end
          apply_reset(int'(argument));
          drop_cut_burst();
        end
        OP_WAIT_RETURNS: begin
          while (received < int'(argument)) begin
            step();
          end
        end
        OP_TEST_MODE: begin
        end
        default: begin
          fail($sformatf("unknown command %h", command));
        end
      endcase
    end

    // wait for every beat, then let the lanes go quiet
    while (received < expected_count) begin
      step();
    end
    wait_free('1);
    repeat (100) step();
    if (paced_profiles < least_paced_profiles) begin
      fail($sformatf("%0d bursts with a profile paced with ret_ready high, the case needs %0d", paced_profiles,
                     least_paced_profiles));
    end
    $display("[%0d] %s: %0d pauses of %0d cycles in all within symbols", cycle, test_name, paused_beats,
             pause_cycles);
    $display("[%0d] %s: %0d of %0d return beats, %0d bursts with a profile paced, %0d errors", cycle,
             test_name, received, expected_count, paced_profiles, error_count);
    if (error_count == 0 && received == expected_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
