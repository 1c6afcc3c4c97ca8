// Engine partition testbench
`timescale 1ns/1ps

module engine_tb
  import prs_pkg::*;
;

  localparam int MAX_COMMANDS = 65536;
  localparam int WATCHDOG = 400000;

  localparam logic [3:0] COMMAND_DRIVE = 4'd0;
  localparam logic [3:0] COMMAND_IDLE = 4'd1;
  localparam logic [3:0] COMMAND_WAIT_FREE = 4'd2;
  localparam logic [3:0] COMMAND_READY_MODE = 4'd3;
  localparam logic [3:0] COMMAND_MARK = 4'd4;
  localparam logic [3:0] COMMAND_END = 4'd5;
  localparam logic [3:0] COMMAND_RESET = 4'd6;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         shift_clk;
  logic         test_mode;
  logic         test_scan_en;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic         re_valid;
  logic [127:0] re_data;
  logic         re_last;
  logic [23:0]  re_user;
  logic         ctx_valid;
  logic [1:0]   ctx_lane;
  logic [63:0]  ctx_data;
  logic [LANES_PER_ENGINE-1:0] lane_free;
  logic         ret_valid;
  logic         ret_ready;
  logic [1:0]   ret_kind;
  logic [63:0]  ret_data;

  logic [243:0] commands [MAX_COMMANDS];
  logic [243:0] command;
  string        file_name;
  int           cycle;
  int           last_drive;
  int           ready_mode;
  int           stall;
  int           errors;
  int           monitor_errors;
  int           beats;
  logic         reset_done;
  logic         ready_1;
  logic         ready_2;
  logic [LANES_PER_ENGINE-1:0] free_seen;

  always #0.4444 clk = ~clk;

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

  // take every return beat; a beat may only follow a ready two cycles earlier
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    ready_1 <= ret_ready;
    ready_2 <= ready_1;
    if (ret_valid && reset_done) begin
      $display("RET %0d %0d %016h", cycle, ret_kind, ret_data);
      beats <= beats + 1;
      if (!ready_2) begin
        $display("BENCH FAIL beat at cycle %0d without ready two cycles before", cycle);
        monitor_errors <= monitor_errors + 1;
      end
    end
    if (reset_done && lane_free != free_seen) begin
      $display("FREE %0d %b", cycle, lane_free);
      free_seen <= lane_free;
    end
    if (reset_done && scan_out != '0) begin
      $display("BENCH FAIL scan_out not low");
      monitor_errors <= monitor_errors + 1;
    end
  end

  // drive ret_ready in the chosen pattern
  always @(negedge clk) begin
    case (ready_mode)
      0: ret_ready <= 1'b1;
      1: ret_ready <= ($urandom_range(1) == 1);
      2: begin
        if (stall > 0) begin
          stall <= stall - 1;
          ret_ready <= 1'b0;
        end else begin
          ret_ready <= 1'b1;
          if ($urandom_range(31) == 0) begin
            stall <= $urandom_range(300);
          end
        end
      end
      default: ret_ready <= 1'b0;
    endcase
  end

  task automatic idle_inputs();
    re_valid = 1'b0;
    re_last = 1'b0;
    re_user = '0;
    re_data = '0;
    ctx_valid = 1'b0;
    ctx_lane = '0;
    ctx_data = '0;
  endtask

  initial begin
    errors = 0;
    monitor_errors = 0;
    beats = 0;
    cycle = 0;
    stall = 0;
    ready_mode = 0;
    free_seen = '0;
    reset_done = 1'b0;
    shift_clk = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
    if (!$value$plusargs("commands=%s", file_name)) begin
      $display("BENCH FAIL no +commands");
      $finish;
    end
    $readmemh(file_name, commands);

    // reset; nothing may leave once the synchronizer has acted
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_done = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (ret_valid || lane_free != '0) begin
        $display("BENCH FAIL outputs active in reset");
        errors++;
      end
    end
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // play the commands
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      command = commands[index];
      case (command[243:240])
        COMMAND_DRIVE: begin
          re_valid = command[239];
          re_last = command[238];
          re_user = command[237:214];
          re_data = command[213:86];
          ctx_valid = command[85];
          ctx_lane = command[84:83];
          ctx_data = command[82:19];
          last_drive = cycle;
          @(negedge clk);
          idle_inputs();
        end
        COMMAND_IDLE: begin
          repeat (int'(command[18:0])) @(negedge clk);
        end
        COMMAND_WAIT_FREE: begin
          while ((lane_free & command[LANES_PER_ENGINE-1:0]) != command[LANES_PER_ENGINE-1:0]) begin
            @(negedge clk);
            if (cycle > WATCHDOG) begin
              $display("BENCH FAIL watchdog waiting for free lanes %b", command[LANES_PER_ENGINE-1:0]);
              $finish;
            end
          end
        end
        COMMAND_READY_MODE: begin
          ready_mode = int'(command[18:0]);
        end
        COMMAND_MARK: begin
          $display("MARK %0d %0d", command[18:0], last_drive);
        end
        COMMAND_RESET: begin
          $display("RESET %0d", cycle);
          rst_n = 1'b0;
          repeat (int'(command[18:0])) @(negedge clk);
          rst_n = 1'b1;
        end
        default: begin
          break;
        end
      endcase
    end

    // let every lane finish and go quiet
    while (lane_free != '1) begin
      @(negedge clk);
      if (cycle > WATCHDOG) begin
        $display("BENCH FAIL watchdog, lanes free %b", lane_free);
        $finish;
      end
    end
    repeat (50) @(negedge clk);
    $display("BEATS %0d", beats);
    errors += monitor_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
