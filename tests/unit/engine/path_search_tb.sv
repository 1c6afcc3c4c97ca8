// Path search unit testbench
`timescale 1ns/1ps

module path_search_tb;

  localparam int MAX_CASES = 64;

  logic         clk = 1'b0;
  logic         rst;
  logic         start;
  logic [7:0]   threshold;
  logic         busy;
  logic         done;
  logic         found;
  logic [17:0]  delay;
  logic [15:0]  peak;
  logic [9:0]   noise_floor;
  logic         profile_start;
  logic         profile_valid;
  logic         profile_ready;
  logic [63:0]  profile_data;
  logic         profile_last;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;

  logic [127:0] buffer [256];
  logic [127:0] macro_data;
  logic [11:0]  parameters [MAX_CASES];

  string        directory;
  int           cases;
  int           cycle;
  int           reads;
  int           idle_reads;
  int           errors;

  always #0.4444 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  prs_path_search dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .start        (start),
    .threshold    (threshold),
    .busy         (busy),
    .done         (done),
    .found        (found),
    .delay        (delay),
    .peak         (peak),
    .noise_floor  (noise_floor),
    .profile_start(profile_start),
    .profile_valid(profile_valid),
    .profile_ready(profile_ready),
    .profile_data (profile_data),
    .profile_last (profile_last),
    .ram_ce       (ram_ce),
    .ram_addr     (ram_addr),
    .ram_rdata    (ram_rdata)
  );

  // buffer with the macro's output register and the register beside it
  always_ff @(posedge clk) begin
    if (ram_ce) begin
      macro_data <= buffer[ram_addr];
    end
    ram_rdata <= macro_data;
  end

  // count reads and catch reads outside a job
  always_ff @(posedge clk) begin
    if (rst) begin
      reads <= 0;
      idle_reads <= 0;
    end else if (ram_ce) begin
      reads <= reads + 1;
      if (!busy) begin
        $display("BENCH FAIL read while idle at cycle %0d", cycle);
        idle_reads <= idle_reads + 1;
      end
    end
  end

  // run one search and its profile readout
  task automatic run_case(input int index);
    int start_cycle;
    int start_reads;
    int done_cycle;
    int beats;
    int mode;
    int stall;
    string name;

    name = $sformatf("%s/buffer_%0d.hex", directory, index);
    $readmemh(name, buffer);
    threshold = parameters[index][7:0];
    mode = int'(parameters[index][11:8]);

    @(negedge clk);
    start_reads = reads;
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
      if (cycle - start_cycle > 5000) begin
        $display("BENCH FAIL case %0d: no done", index);
        $finish;
      end
    end
    done_cycle = cycle;
    @(negedge clk);
    if (done) begin
      $display("BENCH FAIL case %0d: done longer than a cycle", index);
      errors++;
    end
    $display("RESULT %0d %0d %0d %0d %0d %0d %0d", index, found, delay, peak, noise_floor,
             done_cycle - start_cycle, reads - start_reads);

    // read the profile out against a stalling return port
    repeat (3) @(negedge clk);
    profile_start = 1'b1;
    @(negedge clk);
    profile_start = 1'b0;
    beats = 0;
    stall = 0;
    while (beats < 256) begin
      case (mode)
        0: profile_ready = 1'b1;
        1: profile_ready = ($urandom_range(1) == 1);
        default: begin
          if (stall > 0) begin
            stall--;
            profile_ready = 1'b0;
          end else begin
            profile_ready = 1'b1;
            if ($urandom_range(15) == 0) begin
              stall = $urandom_range(20);
            end
          end
        end
      endcase
      #0.1;
      if (profile_valid && profile_ready) begin
        $display("BEAT %0d %0d %0d %016h", index, beats, profile_last, profile_data);
        beats++;
      end
      @(negedge clk);
      if (cycle - start_cycle > 20000) begin
        $display("BENCH FAIL case %0d: profile stuck after %0d beats", index, beats);
        $finish;
      end
    end
    profile_ready = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
    $display("PROFILE %0d %0d", index, cycle - done_cycle);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    start = 1'b0;
    profile_start = 1'b0;
    profile_ready = 1'b0;
    threshold = '0;
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("BENCH FAIL no +dir");
      $finish;
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 1;
    end
    $readmemh({directory, "/parameters.hex"}, parameters);

    // reset, then check that nothing moves
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (busy || done || profile_valid || ram_ce) begin
      $display("BENCH FAIL outputs active after reset");
      errors++;
    end

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    errors += idle_reads;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
