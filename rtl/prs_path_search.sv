// Pilica-PRS first-path search
module prs_path_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // search of one transformed buffer
  input  logic         start,
  input  logic [7:0]   threshold,
  output logic         busy,
  output logic         done,
  output logic         found,
  output logic [17:0]  delay,
  output logic [15:0]  peak,
  output logic [9:0]   noise_floor,

  // profile readout
  input  logic         profile_start,
  output logic         profile_valid,
  input  logic         profile_ready,
  output logic [63:0]  profile_data,
  output logic         profile_last,

  // buffer port, read only
  output logic         ram_ce,
  output logic [7:0]   ram_addr,
  input  logic [127:0] ram_rdata
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] NOISE = 4'd1;
  localparam logic [3:0] SCALE = 4'd2;
  localparam logic [3:0] FIRST = 4'd3;
  localparam logic [3:0] LOCATE = 4'd4;
  localparam logic [3:0] WINDOW = 4'd5;
  localparam logic [3:0] BESIDE = 4'd6;
  localparam logic [3:0] NEIGHBOURS = 4'd7;
  localparam logic [3:0] DIVIDE = 4'd8;
  localparam logic [3:0] PROFILE = 4'd9;

  // gated clocks
  logic        search_clk;
  logic        search_clock_enable;
  logic        power_clk;
  logic        power_clock_enable;
  logic        sum_clk;
  logic        sum_clock_enable;
  logic        first_clk;
  logic        first_clock_enable;
  logic        peak_clk;
  logic        peak_clock_enable;
  logic        below_clk;
  logic        below_clock_enable;
  logic        above_clk;
  logic        above_clock_enable;
  logic        divide_clk;
  logic        divide_clock_enable;
  logic        result_clk;
  logic        result_clock_enable;

  logic [3:0]  phase;
  logic [3:0]  step_count;

  // reads in flight
  logic        issue;
  logic [7:0]  issue_address;
  logic [8:0]  issue_count;
  logic [9:0]  issue_delay;
  logic        read_valid;
  logic [7:0]  read_address;
  logic        fetch_valid;
  logic [7:0]  fetch_address;
  logic        data_valid;
  logic [7:0]  data_address;
  logic        pipeline_empty;

  // power of the four positions of a word
  logic signed [15:0] sample_real [4];
  logic signed [15:0] sample_imag [4];
  logic signed [31:0] square_real [4];
  logic signed [31:0] square_imag [4];
  logic        partial_valid;
  logic [7:0]  partial_address;
  logic        square_valid;
  logic [7:0]  square_address;
  logic        power_valid;
  logic [7:0]  power_address;
  logic [31:0] power [4];
  logic [8:0]  consume_count;
  logic [9:0]  consume_delay;
  logic [31:0] selected_power;
  logic        last_word;

  // noise floor and threshold
  logic [41:0] noise_sum;
  logic [31:0] noise;
  logic [9:0]  noise_field;
  logic [7:0]  factor;
  logic [38:0] threshold_product;
  logic [34:0] threshold_level;

  // first bin above the threshold
  logic [3:0]  hit;
  logic [1:0]  hit_rank;
  logic [9:0]  word_delay;
  logic        first_found;
  logic [9:0]  first_delay;

  // peak and its neighbours
  logic [31:0] best_power;
  logic [9:0]  best_delay;
  logic [31:0] below_power;
  logic [31:0] above_power;

  // interpolation
  logic signed [33:0] denominator;
  logic        denominator_positive;
  logic        fraction_negative;
  logic [32:0] remainder;
  logic [33:0] remainder_term;
  logic [7:0]  quotient;
  logic [6:0]  fraction_magnitude;
  logic [7:0]  fraction;
  logic        publish_found;
  logic        publish_no_path;

  // profile readout
  logic        freeze;
  logic        pop;

  // clock the search only while it has work
  assign search_clock_enable = rst | start | profile_start | (phase != IDLE) | done;

  prs_clock_gate u_search_gate (
    .clk      (clk),
    .enable   (search_clock_enable),
    .test_en  (test_en),
    .gated_clk(search_clk)
  );

  // hold the power stage while the profile waits for the return port
  assign power_clock_enable = search_clock_enable & ~freeze;

  prs_clock_gate u_power_gate (
    .clk      (clk),
    .enable   (power_clock_enable),
    .test_en  (test_en),
    .gated_clk(power_clk)
  );

  assign busy = (phase != IDLE);

  // choose the next read
  always_comb begin
    case (phase)
      NOISE: issue = !issue_count[8];
      FIRST: issue = !issue_count[8];
      WINDOW: issue = (issue_count < 9'd8);
      NEIGHBOURS: issue = (issue_count < 9'd2);
      PROFILE: issue = !issue_count[8] && !consume_count[8] && !freeze;
      default: issue = 1'b0;
    endcase
  end

  // map a delay to its word: c = d[8], d[9] and j = d[0] .. d[5]
  assign issue_address = (phase == WINDOW || phase == NEIGHBOURS)
                       ? {issue_delay[8], issue_delay[9], issue_delay[0], issue_delay[1],
                          issue_delay[2], issue_delay[3], issue_delay[4], issue_delay[5]}
                       : issue_count[7:0];

  // present reads from registers and follow them to the power stage
  always_ff @(posedge search_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      fetch_valid <= read_valid;
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge search_clk) begin
    read_address <= issue_address;
    fetch_address <= read_address;
    data_address <= fetch_address;
  end

  assign ram_ce = read_valid;
  assign ram_addr = read_address;
  assign pipeline_empty = !read_valid && !fetch_valid && !data_valid
                        && !partial_valid && !square_valid && !power_valid;

  // take the power of the four positions
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample_real[i] = ram_rdata[32*i +: 16];
      sample_imag[i] = ram_rdata[32*i+16 +: 16];
    end
  end

  // square I and Q in two stages
  // The multipliers run on the power stage's gated clock, so a stall holds
  // the words inside them in step with their addresses.
  for (genvar i = 0; i < 4; i++) begin : g_square
    prs_mult16 u_square_real (
      .clk    (power_clk),
      .a      (sample_real[i]),
      .b      (sample_real[i]),
      .product(square_real[i])
    );

    prs_mult16 u_square_imag (
      .clk    (power_clk),
      .a      (sample_imag[i]),
      .b      (sample_imag[i]),
      .product(square_imag[i])
    );
  end

  always_ff @(posedge power_clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      partial_valid <= data_valid;
      square_valid <= partial_valid;
      power_valid <= square_valid;
    end
  end

  // add the squares, at most 2^31
  always_ff @(posedge power_clk) begin
    partial_address <= data_address;
    square_address <= partial_address;
    power_address <= square_address;
    for (int i = 0; i < 4; i++) begin
      power[i] <= unsigned'(square_real[i]) + unsigned'(square_imag[i]);
    end
  end

  assign last_word = power_valid && (power_address == 8'd255);

  // pick the entry of one delay at position {d[6], d[7]}
  assign selected_power = power[{consume_delay[6], consume_delay[7]}];

  // sequence the passes
  always_ff @(posedge search_clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= NOISE;
          end else if (profile_start) begin
            phase <= PROFILE;
          end
        end
        NOISE: begin
          if (last_word) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          if (step_count == 4'd7) begin
            phase <= FIRST;
          end
        end
        FIRST: begin
          if (last_word) begin
            phase <= LOCATE;
          end
        end
        LOCATE: begin
          if (first_found) begin
            phase <= WINDOW;
          end else begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        WINDOW: begin
          if (power_valid && consume_count == 9'd7) begin
            phase <= BESIDE;
          end
        end
        BESIDE: begin
          phase <= NEIGHBOURS;
        end
        NEIGHBOURS: begin
          if (power_valid && consume_count == 9'd1) begin
            phase <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step_count == 4'd10) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          if (consume_count[8] && pipeline_empty) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // count reads, consumed words and steps
  always_ff @(posedge search_clk) begin
    if (rst) begin
      issue_count <= '0;
      consume_count <= '0;
      step_count <= '0;
    end else begin
      if (phase == IDLE || phase == SCALE || phase == LOCATE || phase == BESIDE) begin
        issue_count <= '0;
      end else if (freeze) begin
        issue_count <= consume_count + 9'd1;
      end else if (issue) begin
        issue_count <= issue_count + 9'd1;
      end
      if (phase == IDLE || phase == SCALE || phase == LOCATE || phase == BESIDE) begin
        consume_count <= '0;
      end else if (phase == PROFILE) begin
        consume_count <= consume_count + 9'(pop);
      end else if (power_valid) begin
        consume_count <= consume_count + 9'd1;
      end
      if (phase == SCALE || phase == DIVIDE) begin
        step_count <= step_count + 4'd1;
      end else begin
        step_count <= '0;
      end
    end
  end

  // walk the window from the first bin, then the two delays beside the peak
  always_ff @(posedge search_clk) begin
    if (phase == LOCATE) begin
      issue_delay <= first_delay;
      consume_delay <= first_delay;
    end else if (phase == BESIDE) begin
      issue_delay <= best_delay - 10'd1;
      consume_delay <= best_delay - 10'd1;
    end else begin
      if (issue) begin
        issue_delay <= issue_delay + ((phase == NEIGHBOURS) ? 10'd2 : 10'd1);
      end
      if (power_valid) begin
        consume_delay <= consume_delay + ((phase == NEIGHBOURS) ? 10'd2 : 10'd1);
      end
    end
  end

  // sum the power of every location, then scale it by the factor one bit a cycle
  assign sum_clock_enable = start | (phase == NOISE && power_valid) | (phase == SCALE);

  prs_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_clock_enable),
    .test_en  (test_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (phase == IDLE) begin
      noise_sum <= '0;
      factor <= threshold;
      threshold_product <= '0;
    end else if (phase == NOISE) begin
      noise_sum <= noise_sum + 42'(power[0]) + 42'(power[1]) + 42'(power[2]) + 42'(power[3]);
    end else begin
      factor <= {factor[6:0], 1'b0};
      threshold_product <= {threshold_product[37:0], 1'b0} + (factor[7] ? 39'(noise) : 39'd0);
    end
  end

  assign noise = noise_sum[41:10];
  assign noise_field = (noise[31:15] != 17'd0) ? 10'd1023 : noise[14:5];
  assign threshold_level = threshold_product[38:4];

  // rank the hits of one word by delay, where d[7:6] = {i[0], i[1]}
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i] = (35'(power[i]) > threshold_level);
    end
    if (hit[0]) begin
      hit_rank = 2'd0;
    end else if (hit[2]) begin
      hit_rank = 2'd1;
    end else if (hit[1]) begin
      hit_rank = 2'd2;
    end else begin
      hit_rank = 2'd3;
    end
  end

  // reverse the location of the best hit into its delay
  assign word_delay = {power_address[6], power_address[7], hit_rank,
                       power_address[0], power_address[1], power_address[2],
                       power_address[3], power_address[4], power_address[5]};

  // keep the least delay above the threshold
  assign first_clock_enable = (phase == SCALE)
                            | ((phase == FIRST) && power_valid && (hit != 4'd0)
                               && (!first_found || word_delay < first_delay));

  prs_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (first_clock_enable),
    .test_en  (test_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_found <= (phase == FIRST);
    first_delay <= word_delay;
  end

  // keep the largest power of the window, the first on a tie
  assign peak_clock_enable = (phase == WINDOW) && power_valid
                           && (consume_count == 9'd0 || selected_power > best_power);

  prs_clock_gate u_peak_gate (
    .clk      (clk),
    .enable   (peak_clock_enable),
    .test_en  (test_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    best_power <= selected_power;
    best_delay <= consume_delay;
  end

  // take the powers beside the peak
  assign below_clock_enable = (phase == NEIGHBOURS) && power_valid && (consume_count == 9'd0);
  assign above_clock_enable = (phase == NEIGHBOURS) && power_valid && (consume_count == 9'd1);

  prs_clock_gate u_below_gate (
    .clk      (clk),
    .enable   (below_clock_enable),
    .test_en  (test_en),
    .gated_clk(below_clk)
  );

  prs_clock_gate u_above_gate (
    .clk      (clk),
    .enable   (above_clock_enable),
    .test_en  (test_en),
    .gated_clk(above_clk)
  );

  always_ff @(posedge below_clk) begin
    below_power <= selected_power;
  end

  always_ff @(posedge above_clk) begin
    above_power <= selected_power;
  end

  // interpolate the peak with a serial divider; its first step finds a quotient of 128 or more
  assign divide_clock_enable = (phase == DIVIDE) && (step_count != 4'd10);

  prs_clock_gate u_divide_gate (
    .clk      (clk),
    .enable   (divide_clock_enable),
    .test_en  (test_en),
    .gated_clk(divide_clk)
  );

  assign remainder_term = (step_count == 4'd2) ? {1'b0, remainder} : {remainder, 1'b0};

  always_ff @(posedge divide_clk) begin
    if (step_count == 4'd0) begin
      denominator <= $signed({1'b0, best_power, 1'b0}) - $signed({2'b00, below_power}) - $signed({2'b00, above_power});
      remainder <= {1'b0, below_power} - {1'b0, above_power};
    end else if (step_count == 4'd1) begin
      denominator_positive <= (denominator > 0);
      fraction_negative <= !remainder[32] && (remainder != 33'd0);
      remainder <= remainder[32] ? -remainder : remainder;
      quotient <= '0;
    end else if (remainder_term >= 34'(denominator)) begin
      remainder <= 33'(remainder_term - 34'(denominator));
      quotient <= {quotient[6:0], 1'b1};
    end else begin
      remainder <= remainder_term[32:0];
      quotient <= {quotient[6:0], 1'b0};
    end
  end

  assign fraction_magnitude = !denominator_positive ? 7'd0 : (quotient[7] ? 7'd127 : quotient[6:0]);
  assign fraction = fraction_negative ? -{1'b0, fraction_magnitude} : {1'b0, fraction_magnitude};

  // publish the result
  assign publish_no_path = (phase == LOCATE) && !first_found;
  assign publish_found = (phase == DIVIDE) && (step_count == 4'd10);
  assign result_clock_enable = publish_no_path | publish_found;

  prs_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_clock_enable),
    .test_en  (test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    found <= publish_found;
    noise_floor <= noise_field;
    if (publish_found) begin
      delay <= {best_delay, 8'd0} + {{10{fraction[7]}}, fraction};
      peak <= (best_power[31:27] != 5'd0) ? 16'hFFFF : best_power[26:11];
    end else begin
      delay <= '0;
      peak <= '0;
    end
  end

  // offer the expected word; reread the words behind it after a wait
  assign profile_valid = (phase == PROFILE) && power_valid && ({1'b0, power_address} == consume_count);
  assign pop = profile_valid && profile_ready;
  assign freeze = profile_valid && !profile_ready && !rst;
  assign profile_last = (power_address == 8'd255);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      profile_data[16*i +: 16] = (power[i][31:27] != 5'd0) ? 16'hFFFF : power[i][26:11];
    end
  end

endmodule
