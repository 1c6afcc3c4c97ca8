// Delay profile buffer
module prs_profile
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  // profile beats from the return chain
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_engine,
  output logic        beat_ready,

  // engine reports name the peer of the next profile
  input  logic        report_fire,
  input  logic [1:0]  report_engine,
  input  logic [17:0] report_word,

  // software read of window word n
  input  logic        sw_request,
  input  logic [8:0]  sw_word,
  output logic        sw_done,
  output logic [31:0] sw_data,

  output logic [31:0] status,
  output logic        profile_event
);

  logic [17:0] engine_report [ENGINES];
  logic [7:0]  write_address;
  logic        busy;
  logic        valid;
  logic [3:0]  sequence_count;
  logic [17:0] profile_peer;
  logic        beat_write;
  logic [1:0]  sw_phase;
  logic        sw_issue;
  logic [7:0]  sw_address;
  logic [1:0]  sw_position;
  logic [63:0] read_data;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [15:0] read_entry;

  // remember each engine's last report
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        engine_report[engine] <= 18'd0;
      end
    end else if (report_fire) begin
      engine_report[report_engine] <= report_word;
    end
  end

  // write beats in buffer word order
  assign beat_ready = ~clear_active & ~sw_issue;
  assign beat_write = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 8'd0;
      busy <= 1'b0;
      valid <= 1'b0;
      sequence_count <= 4'd0;
      profile_peer <= 18'd0;
    end else if (beat_write) begin
      write_address <= beat_last ? 8'd0 : write_address + 8'd1;
      busy <= ~beat_last;
      if (beat_last) begin
        valid <= 1'b1;
        sequence_count <= sequence_count + 4'd1;
      end else if (!busy) begin
        valid <= 1'b0;
        profile_peer <= engine_report[beat_engine];
      end
    end
  end

  assign profile_event = beat_write & beat_last;
  assign status = {sequence_count, 2'd0, busy, valid, 6'd0, profile_peer};

  // Delays 2n and 2n + 1 sit at the same position of words w and w + 32,
  // where the bit reversal of 2n gives w and the position.
  assign sw_address = {sw_word[7], sw_word[8], 1'b0, sw_word[0], sw_word[1], sw_word[2], sw_word[3], sw_word[4]};
  assign sw_issue = (sw_phase == 2'd1) | ((sw_phase == 2'd0) & sw_request & ~sw_done & ~clear_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_phase <= 2'd0;
      sw_done <= 1'b0;
    end else begin
      sw_done <= (sw_phase == 2'd3);
      if (sw_issue | (sw_phase != 2'd0)) begin
        sw_phase <= sw_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sw_phase == 2'd0) begin
      sw_position <= {sw_word[5], sw_word[6]};
    end
    if (sw_phase == 2'd2) begin
      sw_data[15:0] <= read_entry;
    end
    if (sw_phase == 2'd3) begin
      sw_data[31:16] <= read_entry;
    end
  end

  assign read_entry = read_data[16 * sw_position +: 16];

  // one port: clear, then software, then beats
  assign ram_ce = clear_active | sw_issue | beat_write;
  assign ram_we = clear_active | ~sw_issue;
  assign ram_address = clear_active ? clear_address
                     : sw_issue ? (sw_address | {2'b00, sw_phase[0], 5'd0})
                     : write_address;

  prs_sram_256x64 u_buffer (
    .clk         (clk),
    .test_scan_en(test_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_address),
    .wdata       (clear_active ? 64'd0 : beat_data),
    .rdata       (read_data)
  );

endmodule
