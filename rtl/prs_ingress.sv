// RE stream ingress
module prs_ingress
  import prs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         ready,
  input  logic         stop,

  // RE stream slave
  input  logic         s_re_tvalid,
  output logic         s_re_tready,
  input  logic [127:0] s_re_tdata,
  input  logic         s_re_tlast,
  input  logic [23:0]  s_re_tuser,

  // registered beat, and whether it starts a symbol 0
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [23:0]  beat_user,
  output logic         beat_zero,

  // symbol 0 at the port, held until the lanes have had their lead
  output logic         arrival_zero,
  output logic [11:0]  arrival_occasion,
  input  logic         lead_hold,
  input  logic         lead_clear,
  output logic         zero_waiting,
  output logic         zero_passing,

  // symbol 0 of the beat was started
  input  logic         symbol_started,
  output logic [1:0]   format_event
);

  logic       accept;
  logic       port_first;
  logic       hold;
  logic       pass_held;
  logic       data_clk;
  logic       beat_first;
  logic [7:0] beat_count;
  logic       length_flagged;
  logic       length_error;
  logic [2:0] index;
  logic [2:0] previous_index;
  logic       index_known;
  logic       zero_skipped;
  logic       index_error;

  // accept while the core is ready and the assigner lets beats through
  assign accept = s_re_tvalid & s_re_tready;

  // decode a symbol 0 at the port for the assigner
  assign arrival_zero = s_re_tvalid & port_first & (s_re_tuser[USER_INDEX_LSB +: 3] == 3'd0);
  assign arrival_occasion = s_re_tuser[USER_OCCASION_LSB +: 12];

  // A symbol 0 that would start lanes too soon after a tracking beat is kept
  // in the beat register with the stream stopped. It passes on in the first
  // cycle in which the lead is met, also while a re-arm that came after it
  // waits. Only the first beat of a symbol 0 is ever held.
  assign hold = accept & lead_hold;
  assign pass_held = zero_waiting & lead_clear;
  assign zero_passing = pass_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_re_tready <= 1'b0;
      zero_waiting <= 1'b0;
      beat_valid <= 1'b0;
      beat_zero <= 1'b0;
    end else begin
      s_re_tready <= ready & ~stop & ~hold & ~(zero_waiting & ~pass_held);
      zero_waiting <= hold | (zero_waiting & ~pass_held);
      beat_valid <= (accept & ~hold) | pass_held;
      beat_zero <= (accept & ~hold & port_first & (s_re_tuser[USER_INDEX_LSB +: 3] == 3'd0)) | pass_held;
    end
  end

  // note whether the next beat starts a symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      port_first <= 1'b1;
    end else if (accept) begin
      port_first <= s_re_tlast;
    end
  end

  // hold the beat on a gated clock
  prs_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (accept),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= s_re_tdata;
    beat_last <= s_re_tlast;
    beat_user <= s_re_tuser;
  end

  // count beats within the symbol
  assign beat_first = (beat_count == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 8'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 8'd0;
      end else if (beat_count != 8'd255) begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // flag a symbol of the wrong length once
  assign length_error = ~length_flagged & (beat_last ? (beat_count != 8'(BEATS_PER_SYMBOL - 1))
                                                     : (beat_count == 8'(BEATS_PER_SYMBOL - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      length_flagged <= 1'b0;
    end else if (beat_valid) begin
      length_flagged <= ~beat_last & (length_flagged | length_error);
    end
  end

  // check the symbol index against the previous symbol
  assign index = beat_user[USER_INDEX_LSB +: 3];
  assign index_error = index_known & (index != previous_index + 3'd1) & ~(zero_skipped & (index == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_index <= 3'd0;
      index_known <= 1'b0;
      zero_skipped <= 1'b0;
    end else if (beat_valid & beat_first) begin
      previous_index <= index;
      index_known <= 1'b1;
      zero_skipped <= (index == 3'd0) & ~symbol_started;
    end
  end

  // A one-beat symbol can count both errors at once.
  assign format_event = {1'b0, beat_valid & length_error} + {1'b0, beat_valid & beat_first & index_error};

endmodule
