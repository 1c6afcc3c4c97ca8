// Pilica-PRS 1,024-point IFFT
module prs_ifft
  import prs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  output logic         done,

  // bin buffer port of the lane being transformed
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

  localparam int WORDS = 256;
  localparam int STAGES = 10;
  localparam int READS = STAGES * WORDS;
  localparam int BUTTERFLIES = 2 * READS;
  localparam int FIRST_ZERO_BIN = 612;

  // Butterfly n (0 to 5,119) takes its operands in cycle n + 6 of the count,
  // and its words are captured at the end of cycle n + 5, so the fetch
  // stage runs 4 cycles behind the count.
  localparam int FETCH_LEAD = 4;

  typedef enum logic [2:0] {
    SOURCE_READ0,
    SOURCE_READ1,
    SOURCE_HOLD2,
    SOURCE_HOLD3,
    SOURCE_FIRST1,
    SOURCE_ZERO
  } source_t;

  typedef struct packed {
    logic       valid;
    logic       in_word;
    logic       swap;
    logic [1:0] slot;
  } tag_t;

  // find the address bit that a stage pairs
  // Stages 6 and 7 pair positions within a word. Inserting at bit 0 leaves
  // their count as the address.
  function automatic logic [2:0] pair_bit(input logic [3:0] stage);
    case (stage)
      4'd0: pair_bit = 3'd5;
      4'd1: pair_bit = 3'd4;
      4'd2: pair_bit = 3'd3;
      4'd3: pair_bit = 3'd2;
      4'd4: pair_bit = 3'd1;
      4'd8: pair_bit = 3'd7;
      4'd9: pair_bit = 3'd6;
      default: pair_bit = 3'd0;
    endcase
  endfunction

  // insert count bit 0 at the paired address bit
  function automatic logic [7:0] word_address(input logic [3:0] stage, input logic [7:0] count);
    logic [2:0] position;
    logic [7:0] pair;
    logic [7:0] low_mask;
    position = pair_bit(stage);
    pair = {1'b0, count[7:1]};
    low_mask = (8'd1 << position) - 8'd1;
    word_address = ((pair & ~low_mask) << 1) | (pair & low_mask) | (8'(count[0]) << position);
  endfunction

  // tell the in-word stages
  function automatic logic in_word_stage(input logic [3:0] stage);
    in_word_stage = stage[3:1] == 3'b011;
  endfunction

  logic gated_clk;
  logic clock_enable;

  logic        active;
  logic [12:0] cycle_count;
  logic [11:0] write_count;
  logic        last_write;

  logic        read_request;
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic        sum_word_load;
  logic        difference_word_load;
  logic        write_event;

  logic [12:0] butterfly_index;
  logic        butterfly_valid;
  logic        butterfly_in_word;

  logic        fetch_valid;
  logic [3:0]  fetch_stage;
  logic [8:0]  fetch_index;
  logic        load_first;
  logic        load_second;

  logic        fetch_in_word;
  logic        fetch_swap;
  logic [7:0]  first_address;
  logic [1:0]  first_position;
  logic [9:0]  first_bin;
  logic [9:0]  shifted_bin;
  logic        second_zero;
  source_t     second_source;

  logic [1:0]  select_first;
  source_t     select_second;
  logic [8:0]  twiddle_index;
  tag_t        tag [1:5];

  logic [1:0]       read_return;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] first_word;
  logic [3:2][31:0] second_half;
  logic [31:0]      operand_a;
  logic [31:0]      operand_b;
  logic [2:0][31:0] sum_hold;
  logic [2:0][31:0] difference_hold;

  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic [31:0]        sum;
  logic [31:0]        difference;

  // gate the clock while idle
  assign clock_enable = rst | start | active | done;

  prs_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // count the cycles of a transform
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle_count <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle_count <= '0;
    end else if (active) begin
      active <= ~last_write;
      cycle_count <= cycle_count + 13'd1;
    end
  end

  // Read r (0 to 2,559, 256 a stage) leaves the port in cycle 2r + 1 of the
  // count and its result is written back in cycle 2r + 12. Every stage takes
  // its words in the order of its pair count, so the few words still in
  // flight at a stage's end are read late in the next stage and no stall is
  // needed.
  assign read_request = active & ~cycle_count[0] & (cycle_count < 13'(2 * READS));
  assign read_address = word_address(cycle_count[12:9], cycle_count[8:1]);

  // follow the butterflies that the reads feed
  assign butterfly_index = cycle_count - 13'(FETCH_LEAD);
  assign butterfly_valid = active & (butterfly_index < 13'(BUTTERFLIES));
  assign butterfly_in_word = in_word_stage(butterfly_index[12:9]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_stage <= '0;
      fetch_index <= '0;
      load_first <= 1'b0;
      load_second <= 1'b0;
    end else begin
      fetch_valid <= butterfly_valid;
      fetch_stage <= butterfly_index[12:9];
      fetch_index <= butterfly_index[8:0];
      load_first <= butterfly_valid & (butterfly_in_word ? ~butterfly_index[0] : butterfly_index[1:0] == 2'd0);
      load_second <= butterfly_valid & (butterfly_in_word ? ~butterfly_index[0] : butterfly_index[1:0] == 2'd2);
    end
  end

  // locate the butterfly's first bin
  assign fetch_in_word = in_word_stage(fetch_stage);
  assign fetch_swap = fetch_stage == 4'd7;
  assign first_address = word_address(fetch_stage, fetch_in_word ? fetch_index[8:1] : {fetch_index[8:2], 1'b0});
  assign first_position = fetch_in_word ? (fetch_swap ? {fetch_index[0], 1'b0} : {1'b0, fetch_index[0]}) : fetch_index[1:0];
  assign first_bin = {first_address[5:0], first_position, first_address[7:6]};
  assign shifted_bin = first_bin << fetch_stage;

  // The first stage pairs bin k with k + 512, so its second bin is zero from k = 100 on.
  assign second_zero = (fetch_stage == 4'd0) & (first_bin >= 10'(FIRST_ZERO_BIN - 512));

  // pick the second operand
  always_comb begin
    if (second_zero) begin
      second_source = SOURCE_ZERO;
    end else if (fetch_in_word) begin
      if (fetch_index[0]) begin
        second_source = SOURCE_HOLD3;
      end else if (fetch_swap) begin
        second_source = SOURCE_FIRST1;
      end else begin
        second_source = SOURCE_HOLD2;
      end
    end else begin
      case (fetch_index[1:0])
        2'd0: second_source = SOURCE_READ0;
        2'd1: second_source = SOURCE_READ1;
        2'd2: second_source = SOURCE_HOLD2;
        default: second_source = SOURCE_HOLD3;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      select_first <= '0;
      select_second <= SOURCE_ZERO;
      twiddle_index <= '0;
      tag[1] <= '0;
    end else begin
      select_first <= first_position;
      select_second <= second_source;
      twiddle_index <= shifted_bin[8:0];
      tag[1].valid <= fetch_valid;
      tag[1].in_word <= fetch_in_word;
      tag[1].swap <= fetch_swap;
      tag[1].slot <= fetch_in_word ? {1'b0, fetch_index[0]} : fetch_index[1:0];
    end
  end

  // carry the tag along the butterfly
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int i = 2; i <= 5; i++) begin
        tag[i] <= '0;
      end
    end else begin
      for (int i = 2; i <= 5; i++) begin
        tag[i] <= tag[i - 1];
      end
    end
  end

  // The buffer's read data is valid for one cycle only, because every other
  // cycle is a write, so the word is registered when it arrives.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[0], ram_ce & ~ram_we};
    end
  end

  // register the read word and hold it for its butterflies
  always_ff @(posedge gated_clk) begin
    if (read_return[1]) begin
      read_data <= ram_rdata;
    end
    if (load_first) begin
      first_word <= read_data;
    end
    if (load_second) begin
      second_half <= read_data[3:2];
    end
  end

  // select the operands
  always_ff @(posedge gated_clk) begin
    operand_a <= first_word[select_first];
    case (select_second)
      SOURCE_READ0: operand_b <= read_data[0];
      SOURCE_READ1: operand_b <= read_data[1];
      SOURCE_HOLD2: operand_b <= second_half[2];
      SOURCE_HOLD3: operand_b <= second_half[3];
      SOURCE_FIRST1: operand_b <= first_word[1];
      default: operand_b <= '0;
    endcase
  end

  prs_twiddle u_twiddle (
    .clk         (gated_clk),
    .index       (twiddle_index),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag)
  );

  prs_ifft_butterfly u_butterfly (
    .clk         (gated_clk),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag),
    .sum         (sum),
    .difference  (difference)
  );

  // collect the results into words
  assign sum_word_load = tag[3].valid & ~tag[3].in_word & (tag[3].slot == 2'd3);
  assign difference_word_load = tag[5].valid & (tag[5].slot == (tag[5].in_word ? 2'd1 : 2'd3));

  always_ff @(posedge gated_clk) begin
    if (tag[3].valid && !sum_word_load) begin
      sum_hold[tag[3].slot] <= sum;
    end
  end

  // An in-word stage moves its two sums in beside the first difference.
  always_ff @(posedge gated_clk) begin
    if (tag[5].valid && !tag[5].in_word && !difference_word_load) begin
      difference_hold[tag[5].slot] <= difference;
    end else if (tag[5].valid && tag[5].in_word && !difference_word_load) begin
      difference_hold[0] <= sum_hold[0];
      difference_hold[1] <= tag[5].swap ? difference : sum_hold[1];
      difference_hold[2] <= tag[5].swap ? sum_hold[1] : difference;
    end
  end

  // write each word 11 cycles after its read
  assign write_event = sum_word_load | difference_word_load;
  assign write_address = word_address(write_count[11:8], write_count[7:0]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ram_wdata <= '0;
    end else if (sum_word_load) begin
      ram_wdata <= {sum, sum_hold};
    end else if (difference_word_load) begin
      ram_wdata <= {difference, difference_hold};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_ce <= read_request | write_event;
      ram_we <= write_event;
      ram_addr <= write_event ? write_address : read_address;
    end
  end

  // count the writes and report the last one once it is done
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_count <= '0;
      last_write <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        write_count <= '0;
      end else if (write_event) begin
        write_count <= write_count + 12'd1;
      end
      last_write <= write_event & (write_count == 12'(READS - 1));
      done <= last_write;
    end
  end

endmodule
