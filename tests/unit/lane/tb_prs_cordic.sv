// Lane CORDIC sweep testbench
`timescale 1ns / 1ps

module tb_prs_cordic;

  localparam int PHASES = 65536;
  localparam int RESIDUALS = 4096;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        vector_start = 1'b0;
  logic [31:0] residual_real = '0;
  logic [31:0] residual_imag = '0;
  logic        vector_done;
  logic [15:0] angle;
  logic        rotate_start = 1'b0;
  logic [15:0] phase = '0;
  logic        rotate_done;
  logic [15:0] cosine;
  logic [15:0] sine;

  logic [31:0] expected_sincos [0:PHASES - 1];
  logic [79:0] residual_case [0:RESIDUALS - 1];
  int          errors = 0;
  int          wait_cycles;
  string       case_dir;

  always #0.4444 clk = ~clk;

  prs_cordic dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .vector_start (vector_start),
    .residual_real(residual_real),
    .residual_imag(residual_imag),
    .vector_done  (vector_done),
    .angle        (angle),
    .rotate_start (rotate_start),
    .phase        (phase),
    .rotate_done  (rotate_done),
    .cosine       (cosine),
    .sine         (sine)
  );

  // inputs change on the falling edge
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({case_dir, "/sincos_expected.hex"}, expected_sincos);
    $readmemh({case_dir, "/residual_cases.hex"}, residual_case);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every phase through the rotation
    for (int p = 0; p < PHASES; p++) begin
      phase = 16'(p);
      rotate_start = 1'b1;
      @(negedge clk);
      rotate_start = 1'b0;
      phase = 16'hxxxx;
      wait_cycles = 1;
      while (!rotate_done) begin
        @(negedge clk);
        wait_cycles++;
      end
      if ({cosine, sine} !== expected_sincos[p] || wait_cycles != 16) begin
        if (errors < 10) begin
          $display("ERROR phase %0d: cos %h sin %h after %0d cycles, expected %h after 16", p, cosine, sine, wait_cycles, expected_sincos[p]);
        end
        errors++;
      end
      if (p % 16384 == 16383) begin
        $display("phases up to %0d checked, %0d errors", p, errors);
      end
    end

    // residuals through the vectoring
    for (int r = 0; r < RESIDUALS; r++) begin
      residual_real = residual_case[r][79:48];
      residual_imag = residual_case[r][47:16];
      vector_start = 1'b1;
      @(negedge clk);
      vector_start = 1'b0;
      wait_cycles = 1;
      while (!vector_done) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (angle !== residual_case[r][15:0] || wait_cycles != 17) begin
        if (errors < 20) begin
          $display("ERROR residual %h %h: angle %h after %0d cycles, expected %h after 17", residual_real, residual_imag, angle,
                   wait_cycles, residual_case[r][15:0]);
        end
        errors++;
      end
    end
    $display("%0d residuals checked", RESIDUALS);

    if (errors == 0) begin
      $display("CORDIC PASS");
    end else begin
      $display("CORDIC FAIL %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(5ms);
    $display("CORDIC FAIL watchdog");
    $finish;
  end

endmodule
