// Pilica-PRS lane
module prs_lane
  import prs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // broadcast beat, registered at the engine's input
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [23:0]  beat_user,

  // context beat addressed to this lane
  input  logic         ctx_valid,
  input  logic [63:0]  ctx_data,

  // bin buffer port, used while running
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // state
  output logic         loaded,
  output logic         running,
  output logic         ingest_done,
  output logic         ingest_abort,
  output logic         aborted,
  output logic [5:0]   peer,
  output logic [11:0]  occasion,
  output logic [7:0]   threshold,
  output logic         profile_select,
  output logic [56:0]  track_word,
  input  logic         lane_clear
);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_LOADED,
    LANE_INGEST,
    LANE_DRAIN,
    LANE_DONE,
    LANE_ABORT
  } lane_state_t;

  // cycles an aborted lane waits for its datapath and loop to settle
  localparam int SETTLE = 64;

  lane_state_t state;
  logic        context_open;
  logic        config_beat;
  logic        track_beat;
  logic        release_beat;
  logic [1:0]  comb_offset;
  logic [11:0] sequence_id;
  logic        beat_first;
  logic [1:0]  beat_position;
  logic        start;
  logic        take;
  logic [2:0]  symbol;
  logic [1:0]  comb_now;
  logic [1:0]  symbol_comb;
  logic        symbol_second;
  logic        symbol_final;
  logic [10:1] valid_stage;
  logic [10:1] first_stage;
  logic [10:1] last_stage;
  logic [1:0]  position_stage [1:8];
  logic        datapath_active;
  logic [31:0] re_delayed;
  logic        scramble_even;
  logic        scramble_odd;
  logic [15:0] derotated_real;
  logic [15:0] derotated_imag;
  logic [31:0] residual_real;
  logic [31:0] residual_imag;
  logic        phase_ready;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic        update_done;
  logic [23:0] integ;
  logic [15:0] phase;
  // Starts cleared, so that a simulation from a random start arms the
  // check below only at its own first reset; synthesis drops the flag,
  // which nothing but the assertion reads
  logic        reset_seen = 1'b0;
  logic        out_of_order;
  logic [6:0]  settle_count;
  logic [51:0] loaded_track;
  logic        loaded_clk;

  // decode context beats; only an idle or loaded lane takes them
  assign context_open = (state == LANE_IDLE) | (state == LANE_LOADED);
  assign config_beat = ctx_valid & context_open & (ctx_data[63:62] == CTX_CFG);
  assign track_beat = ctx_valid & context_open & (ctx_data[63:62] == CTX_TRACK);
  assign release_beat = ctx_valid & (state == LANE_LOADED) & (ctx_data[63:62] == CTX_RELEASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      peer <= 6'd0;
      occasion <= 12'd0;
      comb_offset <= 2'd0;
      sequence_id <= 12'd0;
      threshold <= 8'd0;
      profile_select <= 1'b0;
    end else if (config_beat) begin
      peer <= ctx_data[5:0];
      occasion <= ctx_data[17:6];
      comb_offset <= ctx_data[19:18];
      sequence_id <= ctx_data[31:20];
      threshold <= ctx_data[39:32];
      profile_select <= ctx_data[40];
    end
  end

  // start on symbol 0 of the armed occasion; a release in the same cycle wins
  assign start = (state == LANE_LOADED) & beat_valid & beat_first & (beat_user[23:21] == 3'd0) & (beat_user[11:0] == occasion) & ~release_beat;
  // A running lane that meets a symbol other than its next one, by index or
  // occasion, gives up the occasion, so that it never combines symbols of two
  // occasions or writes back a loop state that they produced.
  assign out_of_order = (state == LANE_INGEST) & beat_valid & beat_first
                        & ((beat_user[23:21] != symbol) | (beat_user[11:0] != occasion));
  assign take = beat_valid & (((state == LANE_INGEST) & ~out_of_order) | start);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LANE_IDLE;
    end else begin
      case (state)
        LANE_IDLE: begin
          if (track_beat) begin
            state <= LANE_LOADED;
          end
        end
        LANE_LOADED: begin
          if (release_beat) begin
            state <= LANE_IDLE;
          end else if (start) begin
            state <= LANE_INGEST;
          end
        end
        LANE_INGEST: begin
          if (out_of_order) begin
            state <= LANE_ABORT;
          end else if (take & beat_last & (symbol == 3'd7)) begin
            state <= LANE_DRAIN;
          end
        end
        LANE_ABORT: begin
          if (settle_count == 7'(SETTLE)) begin
            state <= LANE_DONE;
          end
        end
        LANE_DRAIN: begin
          if (update_done) begin
            state <= LANE_DONE;
          end
        end
        default: begin
          if (lane_clear) begin
            state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_done <= 1'b0;
      ingest_abort <= 1'b0;
    end else begin
      ingest_done <= (state == LANE_DRAIN) & update_done;
      ingest_abort <= (state == LANE_ABORT) & (settle_count == 7'(SETTLE));
    end
  end

  // count the settling cycles and mark the occasion given up
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 7'd0;
      aborted <= 1'b0;
    end else begin
      settle_count <= (state == LANE_ABORT) ? settle_count + 7'd1 : 7'd0;
      if (out_of_order) begin
        aborted <= 1'b1;
      end else if (track_beat) begin
        aborted <= 1'b0;
      end
    end
  end

  // An aborted lane writes back the tracking word it was loaded with.
  prs_clock_gate u_loaded_gate (
    .clk      (clk),
    .enable   (track_beat),
    .test_en  (test_en),
    .gated_clk(loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    loaded_track <= ctx_data[51:0];
  end

  assign loaded = state == LANE_LOADED;
  assign running = (state == LANE_INGEST) | (state == LANE_DRAIN) | (state == LANE_ABORT);
  assign track_word = aborted ? {5'd0, loaded_track} : {5'd0, occasion, phase, integ};

  // count symbols; eight last beats bring the count back to zero
  always_ff @(posedge clk) begin
    if (rst | (state == LANE_ABORT)) begin
      symbol <= 3'd0;
    end else if (take & beat_last) begin
      symbol <= symbol + 3'd1;
    end
  end

  // comb pattern 0, 2, 1, 3 is the symbol's two low bits swapped
  assign comb_now = comb_offset + {symbol[0], symbol[1]};

  // keep the symbol's comb and visit for the later stages
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_comb <= 2'd0;
      symbol_second <= 1'b0;
      symbol_final <= 1'b0;
    end else if (take & beat_first) begin
      symbol_comb <= comb_now;
      symbol_second <= symbol[2];
      symbol_final <= symbol == 3'd7;
    end
  end

  // stage flags of the taken REs
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[9:1], take};
      first_stage <= {first_stage[9:1], beat_first};
      last_stage <= {last_stage[9:1], beat_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_stage <= '{default: 2'd0};
    end else begin
      position_stage[1] <= beat_position;
      for (int k = 2; k <= 8; k++) begin
        position_stage[k] <= position_stage[k - 1];
      end
    end
  end

  assign datapath_active = take | (|valid_stage);

  // RE path
  prs_re_select u_re_select (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_first   (beat_first),
    .beat_position(beat_position),
    .comb         (comb_now),
    .active       (datapath_active),
    .re_delayed   (re_delayed)
  );

  prs_gold u_gold (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .active       (datapath_active),
    .beat_user    (beat_user),
    .sequence_id  (sequence_id),
    .load         (valid_stage[3] & first_stage[3]),
    .advance      (valid_stage[4]),
    .scramble_even(scramble_even),
    .scramble_odd (scramble_odd)
  );

  prs_derotate u_derotate (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .active        (datapath_active),
    .re            (re_delayed),
    .scramble_even (scramble_even),
    .scramble_odd  (scramble_odd),
    .cosine        (cosine),
    .sine          (sine),
    .derotated_real(derotated_real),
    .derotated_imag(derotated_imag)
  );

  prs_combine u_combine (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .active        (datapath_active),
    .comb          (symbol_comb),
    .second_visit  (symbol_second),
    .read_valid    (valid_stage[4]),
    .read_first    (first_stage[4]),
    .read_position (position_stage[4]),
    .fetch_valid   (valid_stage[7]),
    .fetch_position(position_stage[7]),
    .merge_valid   (valid_stage[8]),
    .merge_first   (first_stage[8]),
    .merge_last    (last_stage[8]),
    .merge_position(position_stage[8]),
    .derotated_real(derotated_real),
    .derotated_imag(derotated_imag),
    .sum_valid     (valid_stage[10]),
    .sum_first     (first_stage[10]),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .residual_real (residual_real),
    .residual_imag (residual_imag)
  );

  // tracking loop
  prs_track u_track (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .load         (track_beat),
    .load_integ   (ctx_data[23:0]),
    .load_phase   (ctx_data[39:24]),
    .symbol_end   (valid_stage[10] & last_stage[10]),
    .second_visit (symbol_second),
    .final_symbol (symbol_final),
    .residual_real(residual_real),
    .residual_imag(residual_imag),
    .phase_used   (valid_stage[5] & last_stage[5]),
    .phase_ready  (phase_ready),
    .cosine       (cosine),
    .sine         (sine),
    .update_done  (update_done),
    .integ        (integ),
    .phase        (phase)
  );

  // Arm the check only once a reset has acted, because the lane starts from
  // an unknown state and only the reset makes its stage flags meaningful.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // every RE entering the derotator needs its symbol's cos and sin in place
  always_ff @(posedge clk) begin
    if (reset_seen === 1'b1 && !rst && valid_stage[5]) begin
      phase_in_time: assert (phase_ready);
    end
  end

endmodule
