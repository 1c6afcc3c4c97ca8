// Lane combining, buffer port and residual
module prs_combine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         active,

  // symbol in the pipeline
  input  logic [1:0]   comb,
  input  logic         second_visit,

  // read request stage
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [1:0]   read_position,

  // first-visit value stage, when the read data returns
  input  logic         fetch_valid,
  input  logic [1:0]   fetch_position,

  // combining stage
  input  logic         merge_valid,
  input  logic         merge_first,
  input  logic         merge_last,
  input  logic [1:0]   merge_position,
  input  logic [15:0]  derotated_real,
  input  logic [15:0]  derotated_imag,

  // accumulation stage
  input  logic         sum_valid,
  input  logic         sum_first,

  // bin buffer port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // residual of the symbol
  output logic [31:0]  residual_real,
  output logic [31:0]  residual_imag
);

  logic               gated_clk;
  logic               read_now;
  logic [5:0]         read_word;
  logic [5:0]         read_count;
  logic               write_now;
  logic               write_due;
  logic               write_pending;
  logic [5:0]         write_count;
  logic [31:0]        held [1:3];
  logic [31:0]        fetched;
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [16:0] merged_real;
  logic signed [16:0] merged_imag;
  logic [31:0]        assembly [0:3];
  logic signed [31:0] real_real;
  logic signed [31:0] imag_imag;
  logic signed [31:0] real_imag;
  logic signed [31:0] imag_real;
  logic [31:0]        dot_base;
  logic [31:0]        dot_high_a;
  logic [31:0]        dot_high_b;
  logic [10:0]        dot_low;
  logic [31:0]        dot_sum;
  logic [31:0]        dot_carry;
  logic [31:0]        skew_base;
  logic [31:0]        skew_high_a;
  logic [31:0]        skew_high_b;
  logic [10:0]        skew_low;
  logic [31:0]        skew_sum;
  logic [31:0]        skew_carry;

  prs_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .test_en  (test_en),
    .gated_clk(gated_clk)
  );

  // read each first-visit word before its position 0 is needed
  assign read_now = read_valid & second_visit & (read_position == 2'd0);
  assign read_word = read_first ? 6'd0 : read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 6'd0;
    end else if (read_now) begin
      read_count <= read_word + 6'd1;
    end
  end

  // write a word once its position 3 or the symbol's last RE is in place
  assign write_now = merge_valid & ((merge_position == 2'd3) | merge_last);
  assign write_due = write_now | write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 6'd0;
    end else if (write_due & ~read_now) begin
      write_count <= write_count + 6'd1;
    end else if (merge_valid & merge_first) begin
      write_count <= 6'd0;
    end
  end

  // give a read the port first; a write then waits one cycle, and the next RE
  // can't reach the assembly register before that
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
      write_pending <= 1'b0;
    end else begin
      ram_ce <= read_now | write_due;
      ram_we <= write_due & ~read_now;
      ram_addr <= {comb, read_now ? read_word : write_count};
      write_pending <= write_due & read_now;
    end
  end

  // hold the word read and pick each RE's first-visit value
  always_ff @(posedge gated_clk) begin
    if (fetch_valid & second_visit & (fetch_position == 2'd0)) begin
      held[1] <= ram_rdata[63:32];
      held[2] <= ram_rdata[95:64];
      held[3] <= ram_rdata[127:96];
    end
  end

  always_comb begin
    case (fetch_position)
      2'd0:    fetched = ram_rdata[31:0];
      2'd1:    fetched = held[1];
      2'd2:    fetched = held[2];
      default: fetched = held[3];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid & second_visit) begin
      first_real <= fetched[15:0];
      first_imag <= fetched[31:16];
    end
  end

  // average the two visits
  assign merged_real = (17'(first_real) + 17'(signed'(derotated_real))) >>> 1;
  assign merged_imag = (17'(first_imag) + 17'(signed'(derotated_imag))) >>> 1;

  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      if (second_visit) begin
        assembly[merge_position] <= {merged_imag[15:0], merged_real[15:0]};
      end else begin
        assembly[merge_position] <= {derotated_imag, derotated_real};
      end
    end
  end

  assign ram_wdata = {assembly[3], assembly[2], assembly[1], assembly[0]};

  // form conj(V1) V2
  prs_mult16 u_real_real (
    .clk    (gated_clk),
    .a      (first_real),
    .b      (signed'(derotated_real)),
    .product(real_real)
  );

  prs_mult16 u_imag_imag (
    .clk    (gated_clk),
    .a      (first_imag),
    .b      (signed'(derotated_imag)),
    .product(imag_imag)
  );

  prs_mult16 u_real_imag (
    .clk    (gated_clk),
    .a      (first_real),
    .b      (signed'(derotated_imag)),
    .product(real_imag)
  );

  prs_mult16 u_imag_real (
    .clk    (gated_clk),
    .a      (first_imag),
    .b      (signed'(derotated_real)),
    .product(imag_real)
  );

  // accumulate the terms >>> 10, starting from zero on the symbol's first RE
  // The sum of two products is shifted as two shifted products and the carry
  // out of their low ten bits, so one carry-save stage and one adder do it.
  assign dot_base = sum_first ? 32'd0 : residual_real;
  assign dot_high_a = 32'(real_real >>> 10);
  assign dot_high_b = 32'(imag_imag >>> 10);
  assign dot_low = {1'b0, real_real[9:0]} + {1'b0, imag_imag[9:0]};
  assign dot_sum = dot_base ^ dot_high_a ^ dot_high_b;
  assign dot_carry = ((dot_base & dot_high_a) | (dot_base & dot_high_b) | (dot_high_a & dot_high_b)) << 1;

  // subtract as the complement plus one, the one entering the low bits
  assign skew_base = sum_first ? 32'd0 : residual_imag;
  assign skew_high_a = 32'(real_imag >>> 10);
  assign skew_high_b = ~32'(imag_real >>> 10);
  assign skew_low = {1'b0, real_imag[9:0]} + {1'b0, ~imag_real[9:0]} + 11'd1;
  assign skew_sum = skew_base ^ skew_high_a ^ skew_high_b;
  assign skew_carry = ((skew_base & skew_high_a) | (skew_base & skew_high_b) | (skew_high_a & skew_high_b)) << 1;

  always_ff @(posedge gated_clk) begin
    if (sum_valid & second_visit) begin
      residual_real <= dot_sum + dot_carry + 32'(dot_low[10]);
      residual_imag <= skew_sum + skew_carry + 32'(skew_low[10]);
    end
  end

endmodule
