// Lane tracking loop
module prs_track (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // tracking state from the context beat
  input  logic        load,
  input  logic [23:0] load_integ,
  input  logic [15:0] load_phase,

  // end of a symbol: residual complete in the next cycle
  input  logic        symbol_end,
  input  logic        second_visit,
  input  logic        final_symbol,
  input  logic [31:0] residual_real,
  input  logic [31:0] residual_imag,

  // the last RE of a symbol has been derotated
  input  logic        phase_used,

  // phase of the next symbol
  output logic        phase_ready,
  output logic [15:0] cosine,
  output logic [15:0] sine,
  output logic        update_done,
  output logic [23:0] integ,
  output logic [15:0] phase
);

  logic               gated_clk;
  logic               angle_done;
  logic [15:0]        angle;
  logic               hold_pending;
  logic               filter_first;
  logic [15:0]        error;
  logic signed [24:0] integ_sum;
  logic [15:0]        phase_step;
  logic               filter_second;
  logic [15:0]        next_phase;
  logic               rotate_start;
  logic [15:0]        rotate_phase;
  logic               rotate_done;
  logic               ready_held;

  // run the filter with a zero error after a first-visit symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
      filter_second <= 1'b0;
    end else begin
      hold_pending <= symbol_end & ~second_visit;
      filter_second <= filter_first;
    end
  end

  assign filter_first = angle_done | hold_pending;
  assign error = angle_done ? angle : 16'd0;
  assign update_done = filter_second;

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (rst | load | filter_first | filter_second),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // integrate the error, then add the new frequency and the error / 8 to the phase
  assign integ_sum = 25'(signed'(integ)) + 25'(signed'({error, 4'd0}));

  always_ff @(posedge gated_clk) begin
    if (filter_first) begin
      phase_step <= phase + 16'(signed'(error) >>> 3);
    end
  end

  assign next_phase = phase_step + integ[23:8];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      integ <= 24'd0;
      phase <= 16'd0;
    end else if (load) begin
      integ <= load_integ;
      phase <= load_phase;
    end else if (filter_first) begin
      integ <= clamp(integ_sum);
    end else if (filter_second) begin
      phase <= next_phase;
    end
  end

  // compute cos and sin for the loaded phase and for every symbol but the last
  assign rotate_start = load | (filter_second & ~final_symbol);
  assign rotate_phase = load ? load_phase : next_phase;

  // residual angle and phase cos and sin
  prs_cordic u_cordic (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .vector_start (symbol_end & second_visit),
    .residual_real(residual_real),
    .residual_imag(residual_imag),
    .vector_done  (angle_done),
    .angle        (angle),
    .rotate_start (rotate_start),
    .phase        (rotate_phase),
    .rotate_done  (rotate_done),
    .cosine       (cosine),
    .sine         (sine)
  );

  // hold the new phase ready until its symbol's last RE has used it
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_held <= 1'b0;
    end else if (rotate_done) begin
      ready_held <= 1'b1;
    end else if (load | phase_used) begin
      ready_held <= 1'b0;
    end
  end

  assign phase_ready = ready_held | rotate_done;

  function automatic logic [23:0] clamp(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -25'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule
