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

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NOISE = 3'd1;
  localparam logic [2:0] SCALE = 3'd2;
  localparam logic [2:0] FIRST = 3'd3;
  localparam logic [2:0] LOCATE = 3'd4;
  localparam logic [2:0] WINDOW = 3'd5;
  localparam logic [2:0] DIVIDE = 3'd6;
  localparam logic [2:0] PROFILE = 3'd7;

  logic        search_clk;
  logic        search_clock_enable;
  logic        power_clk;
  logic        power_clock_enable;

  logic [2:0]  phase;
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
  logic        power_valid;
  logic [7:0]  power_address;
  logic [31:0] power [4];
  logic [8:0]  consume_count;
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

  // peak window
  logic [9:0]  consume_delay;
  logic [31:0] selected_power;
  logic [31:0] previous_power;
  logic [31:0] best_power;
  logic [31:0] below_power;
  logic [31:0] above_power;
  logic [9:0]  best_delay;
  logic        capture_above;
  logic        window_inside;

  // interpolation
  logic signed [33:0] denominator;
  logic        fraction_negative;
  logic        denominator_positive;
  logic        saturate;
  logic [32:0] remainder;
  logic [33:0] remainder_shifted;
  logic [6:0]  quotient;
  logic [6:0]  fraction_magnitude;
  logic [7:0]  fraction;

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

  // hold the power register while the profile waits for the return port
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
      WINDOW: issue = (issue_count < 9'd10);
      PROFILE: issue = !issue_count[8] && !consume_count[8] && !freeze;
      default: issue = 1'b0;
    endcase
  end

  // map a window delay to its word: c = d[8], d[9] and j = d[0] .. d[5]
  assign issue_address = (phase == WINDOW)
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
  assign pipeline_empty = !read_valid && !fetch_valid && !data_valid && !power_valid;

  // take the power of the four positions
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample_real[i] = ram_rdata[32*i +: 16];
      sample_imag[i] = ram_rdata[32*i+16 +: 16];
    end
  end

  always_ff @(posedge power_clk) begin
    if (rst) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= data_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    power_address <= data_address;
    for (int i = 0; i < 4; i++) begin
      power[i] <= 32'(sample_real[i]) * 32'(sample_real[i]) + 32'(sample_imag[i]) * 32'(sample_imag[i]);
    end
  end

  assign last_word = power_valid && (power_address == 8'd255);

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

  assign noise = noise_sum[41:10];
  assign noise_field = (noise[31:15] != 17'd0) ? 10'd1023 : noise[14:5];
  assign threshold_level = threshold_product[38:4];

  // pick the window entry of this delay at position {d[6], d[7]}
  assign selected_power = power[{consume_delay[6], consume_delay[7]}];
  assign window_inside = (consume_count != 9'd0) && (consume_count != 9'd9);

  // restoring division step
  assign remainder_shifted = {remainder, 1'b0};

  assign fraction_magnitude = !denominator_positive ? 7'd0 : (saturate ? 7'd127 : quotient);
  assign fraction = fraction_negative ? -{1'b0, fraction_magnitude} : {1'b0, fraction_magnitude};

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
          if (power_valid && consume_count == 9'd9) begin
            phase <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step_count == 4'd9) begin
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
      if (phase == IDLE || phase == SCALE || phase == LOCATE) begin
        issue_count <= '0;
      end else if (freeze) begin
        issue_count <= consume_count + 9'd1;
      end else if (issue) begin
        issue_count <= issue_count + 9'd1;
      end
      if (phase == IDLE || phase == SCALE || phase == LOCATE) begin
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

  // sum the power of every location
  always_ff @(posedge search_clk) begin
    if (phase == IDLE) begin
      noise_sum <= '0;
    end else if (phase == NOISE && power_valid) begin
      noise_sum <= noise_sum + 42'(power[0]) + 42'(power[1]) + 42'(power[2]) + 42'(power[3]);
    end
  end

  // scale the noise floor by the threshold factor, one bit a cycle
  always_ff @(posedge search_clk) begin
    if (phase == IDLE) begin
      factor <= threshold;
      threshold_product <= '0;
    end else if (phase == SCALE) begin
      factor <= {factor[6:0], 1'b0};
      threshold_product <= {threshold_product[37:0], 1'b0} + (factor[7] ? 39'(noise) : 39'd0);
    end
  end

  // keep the least delay above the threshold
  always_ff @(posedge search_clk) begin
    if (phase == SCALE) begin
      first_found <= 1'b0;
      first_delay <= '0;
    end else if (phase == FIRST && power_valid && (hit != 4'd0)) begin
      first_found <= 1'b1;
      if (!first_found || word_delay < first_delay) begin
        first_delay <= word_delay;
      end
    end
  end

  // walk the window from one delay before the first bin
  always_ff @(posedge search_clk) begin
    if (phase == LOCATE) begin
      issue_delay <= first_delay - 10'd1;
    end else if (issue) begin
      issue_delay <= issue_delay + 10'd1;
    end
  end

  always_ff @(posedge search_clk) begin
    if (phase == LOCATE) begin
      consume_delay <= first_delay - 10'd1;
    end else if (phase == WINDOW && power_valid) begin
      consume_delay <= consume_delay + 10'd1;
    end
  end

  // track the peak and its neighbours, the first on a tie
  always_ff @(posedge search_clk) begin
    if (phase == LOCATE) begin
      capture_above <= 1'b0;
    end else if (phase == WINDOW && power_valid) begin
      previous_power <= selected_power;
      if (capture_above) begin
        above_power <= selected_power;
      end
      if (window_inside && (consume_count == 9'd1 || selected_power > best_power)) begin
        best_power <= selected_power;
        best_delay <= consume_delay;
        below_power <= previous_power;
        capture_above <= 1'b1;
      end else begin
        capture_above <= 1'b0;
      end
    end
  end

  // interpolate the peak with a serial divider
  always_ff @(posedge search_clk) begin
    if (phase == DIVIDE) begin
      if (step_count == 4'd0) begin
        denominator <= $signed({1'b0, best_power, 1'b0}) - $signed({2'b00, below_power}) - $signed({2'b00, above_power});
        fraction_negative <= (below_power > above_power);
        remainder <= (below_power > above_power) ? 33'(below_power - above_power) : 33'(above_power - below_power);
        quotient <= '0;
      end else if (step_count == 4'd1) begin
        denominator_positive <= (denominator > 0);
        saturate <= (34'(remainder) >= 34'(denominator));
      end else if (step_count < 4'd9) begin
        if (remainder_shifted >= 34'(denominator)) begin
          remainder <= 33'(remainder_shifted - 34'(denominator));
          quotient <= {quotient[5:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[32:0];
          quotient <= {quotient[5:0], 1'b0};
        end
      end
    end
  end

  // publish the result
  always_ff @(posedge search_clk) begin
    if (phase == LOCATE && !first_found) begin
      found <= 1'b0;
      delay <= '0;
      peak <= '0;
      noise_floor <= noise_field;
    end else if (phase == DIVIDE && step_count == 4'd9) begin
      found <= 1'b1;
      delay <= {best_delay, 8'd0} + {{10{fraction[7]}}, fraction};
      peak <= (best_power[31:27] != 5'd0) ? 16'hFFFF : best_power[26:11];
      noise_floor <= noise_field;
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
