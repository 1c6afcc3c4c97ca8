// Core-domain registers and memory window accesses
module prs_csr_core
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,
  input  logic        cfg_rst,

  // access handed over from the configuration domain
  input  logic        request,
  input  logic        op_write,
  input  logic [12:0] op_address,
  input  logic [31:0] op_wdata,
  input  logic [3:0]  op_wstrb,
  input  logic [31:0] staging,
  input  logic [63:0] inject,
  output logic        ack,
  output logic        resp_error,
  output logic [31:0] resp_data,

  // arming
  output logic        arm_write,
  output logic [11:0] arm_value,
  input  logic [11:0] next_occasion,
  input  logic        armed,
  input  logic [LANES-1:0] lanes_loaded,
  input  logic [LANES-1:0] lanes_busy,

  // context window
  output logic        ctx_read_request,
  output logic        ctx_write_request,
  output logic        ctx_file,
  output logic [5:0]  ctx_peer,
  output logic [63:0] ctx_write_word,
  input  logic        ctx_read_done,
  input  logic [63:0] ctx_read_word,
  input  logic        ctx_read_double,
  input  logic        ctx_write_done,
  input  logic        ctx_write_refused,

  // report table window
  output logic        table_read,
  output logic [5:0]  table_peer,
  input  logic [63:0] table_word,

  // profile window
  output logic        profile_request,
  output logic [8:0]  profile_word,
  input  logic        profile_done,
  input  logic [31:0] profile_data,
  input  logic [31:0] profile_status,

  // events
  input  logic [1:0]  single_event,
  input  logic [1:0]  double_event,
  input  logic [5:0]  event_peer_cfg,
  input  logic [5:0]  event_peer_track,
  input  logic        mismatch_event,
  input  logic [1:0]  format_event,
  input  logic        drop_event,
  input  logic        report_event,
  input  logic        profile_event,
  input  logic        complete_event,
  input  logic [11:0] complete_occasion,
  input  logic        complete_valid,
  output logic [7:0]  causes
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CONTEXT,
    STATE_TABLE,
    STATE_PROFILE,
    STATE_DONE
  } state_t;

  state_t      state;
  logic [1:0]  table_wait;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [9:0]  ecc_last;
  logic [15:0] mismatch_count;
  logic [15:0] format_count;
  logic [15:0] drop_count;
  logic [31:0] report_count;
  logic [7:0]  cause_now;
  logic [7:0]  cause_held;
  logic [7:0]  cause_previous;
  logic        cfg_reset_seen;

  logic        is_register;
  logic        is_complete;
  logic        is_context;
  logic        is_table;
  logic        is_profile;
  logic        half;
  logic        full_strobe;
  logic        start;
  logic [31:0] register_data;
  logic        register_error;
  logic [1:0]  single_add;
  logic [1:0]  double_add;
  logic [63:0] encoded_word;
  logic        capture_valid;
  logic [9:0]  capture_address;
  logic [31:0] capture_data;
  logic        capture_error;
  logic        capture_hit;
  logic        capture_load;
  logic        capture_clear;

  // decode the access
  assign is_register = (op_address[12:6] == 7'd0);
  assign is_complete = (op_address[12:2] == 11'h010);
  assign is_context = (op_address[12:10] == 3'b010);
  assign is_table = (op_address[12:9] == 4'b0110);
  assign is_profile = (op_address[12:11] == 2'b10);
  assign half = op_address[2];
  assign full_strobe = (op_wstrb == 4'hF);
  assign start = (state == STATE_IDLE) & (request != ack) & ~cfg_reset_seen;

  // Register the configuration reset before any decision uses it. It asserts
  // at any point of the core cycle, and taken directly it could start an
  // access in some registers and not in others.
  always_ff @(posedge clk) begin
    cfg_reset_seen <= cfg_rst;
  end

  always_comb begin
    register_error = 1'b0;
    register_data = 32'd0;
    case (op_address[5:2])
      4'd2: register_data = {15'd0, armed, 4'd0, next_occasion};
      4'd3: register_data = {8'd0, lanes_busy, lanes_loaded, 7'd0, 1'b1};
      4'd8: register_data = {16'd0, single_count};
      4'd9: register_data = {16'd0, double_count};
      4'd10: register_data = {22'd0, ecc_last};
      4'd11: register_data = {16'd0, mismatch_count};
      4'd12: register_data = {16'd0, format_count};
      4'd13: register_data = {16'd0, drop_count};
      4'd14: register_data = profile_status;
      4'd15: register_data = report_count;
      default: register_error = 1'b1;
    endcase
  end

  // a write to NEXT_OCCASION arms, with its bytes merged
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_write <= 1'b0;
    end else begin
      arm_write <= start & ready & is_register & op_write & (op_address[5:2] == 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    arm_value <= {op_wstrb[1] ? op_wdata[11:8] : next_occasion[11:8],
                  op_wstrb[0] ? op_wdata[7:0] : next_occasion[7:0]};
  end

  // window requests held until their unit answers
  assign ctx_read_request = (state == STATE_CONTEXT) & ~op_write;
  assign ctx_write_request = (state == STATE_CONTEXT) & op_write;
  assign ctx_file = op_address[9];
  assign ctx_peer = op_address[8:3];
  prs_secded_encode u_encode (
    .data({op_wdata[24:0], staging}),
    .word(encoded_word)
  );
  assign table_read = start & ready & is_table & ~op_write;
  assign table_peer = op_address[8:3];
  assign profile_request = (state == STATE_PROFILE);
  assign profile_word = op_address[10:2];

  // encode a context word with its injected flips as the access starts
  always_ff @(posedge clk) begin
    if (start) begin
      ctx_write_word <= encoded_word ^ inject;
    end
  end

  // A low-half window read keeps the high half of the same word, and the next
  // high-half read of that word returns it, so software reads both halves of
  // one version even if a write-back or a report lands between them. Only a
  // completed low-half window read loads the copy and only a high-half window
  // read drops it, so writes and register reads between the two leave it.
  assign capture_hit = capture_valid & (capture_address == op_address[12:3]) & half & ~op_write
                       & (is_context | is_table);
  assign capture_load = ~op_write & ~half & (((state == STATE_CONTEXT) & ctx_read_done)
                                             | ((state == STATE_TABLE) & (table_wait == 2'd1)));
  assign capture_clear = start & half & ~op_write & (is_context | is_table);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (capture_clear) begin
      capture_valid <= 1'b0;
    end else if (capture_load) begin
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture_address <= op_address[12:3];
      if (state == STATE_CONTEXT) begin
        capture_error <= ctx_read_double;
        capture_data <= ctx_read_double ? ctx_read_word[63:32] : {7'd0, ctx_read_word[56:32]};
      end else begin
        capture_error <= 1'b0;
        capture_data <= table_word[63:32];
      end
    end
  end

  // carry out one access and answer once the other domain is out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
      resp_error <= 1'b1;
      resp_data <= 32'd0;
      table_wait <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DONE;
            resp_error <= 1'b1;
            resp_data <= 32'd0;
            if (ready) begin
              if (is_register) begin
                resp_error <= register_error;
                resp_data <= op_write ? 32'd0 : register_data;
              end else if (is_complete) begin
                resp_error <= 1'b0;
                resp_data <= op_write ? 32'd0 : {15'd0, complete_valid, 4'd0, complete_occasion};
              end else if (capture_hit) begin
                resp_error <= capture_error;
                resp_data <= capture_data;
              end else if (is_context & (~op_write | full_strobe)) begin
                state <= STATE_CONTEXT;
              end else if (is_table & ~op_write) begin
                state <= STATE_TABLE;
                table_wait <= 2'd0;
              end else if (is_profile & ~op_write) begin
                state <= STATE_PROFILE;
              end
            end
          end
        end
        STATE_CONTEXT: begin
          if (ctx_read_done & ~op_write) begin
            state <= STATE_DONE;
            resp_error <= ctx_read_double;
            if (!half) begin
              resp_data <= ctx_read_word[31:0];
            end else if (ctx_read_double) begin
              resp_data <= ctx_read_word[63:32];
            end else begin
              resp_data <= {7'd0, ctx_read_word[56:32]};
            end
          end
          if (ctx_write_done & op_write) begin
            state <= STATE_DONE;
            resp_error <= ctx_write_refused;
          end
        end
        STATE_TABLE: begin
          table_wait <= table_wait + 2'd1;
          if (table_wait == 2'd1) begin
            state <= STATE_DONE;
            resp_error <= 1'b0;
            resp_data <= half ? table_word[63:32] : table_word[31:0];
          end
        end
        STATE_PROFILE: begin
          if (profile_done) begin
            state <= STATE_DONE;
            resp_error <= 1'b0;
            resp_data <= profile_data;
          end
        end
        default: begin
          if (!cfg_reset_seen) begin
            state <= STATE_IDLE;
            ack <= request;
          end
        end
      endcase
    end
  end

  // count events
  assign single_add = 2'(single_event[0]) + 2'(single_event[1]);
  assign double_add = 2'(double_event[0]) + 2'(double_event[1]);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] add);
    logic [16:0] sum;
    sum = 17'(count) + 17'(add);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      single_count <= 16'd0;
      double_count <= 16'd0;
      ecc_last <= 10'd0;
      mismatch_count <= 16'd0;
      format_count <= 16'd0;
      drop_count <= 16'd0;
      report_count <= 32'd0;
    end else begin
      single_count <= saturating_add(single_count, single_add);
      double_count <= saturating_add(double_count, double_add);
      mismatch_count <= saturating_add(mismatch_count, 2'(mismatch_event));
      format_count <= saturating_add(format_count, format_event);
      drop_count <= saturating_add(drop_count, 2'(drop_event));
      report_count <= report_count + 32'(report_event);
      if (single_event[1] | double_event[1]) begin
        ecc_last <= {double_event[1], 1'b1, 2'd0, event_peer_track};
      end else if (single_event[0] | double_event[0]) begin
        ecc_last <= {double_event[0], 1'b0, 2'd0, event_peer_cfg};
      end
    end
  end

  // Hold each cause for two core cycles so that the configuration domain
  // samples it on one of its edges.
  assign cause_now = {complete_event, profile_event, |single_event, drop_event, mismatch_event, |format_event, |double_event, report_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      cause_held <= 8'd0;
      cause_previous <= 8'd0;
    end else begin
      cause_held <= cause_now;
      cause_previous <= cause_held;
    end
  end

  assign causes = cause_held | cause_previous;

endmodule
