// Behavioural stand-in for one engine
module prs_engine
  import prs_pkg::*;
  import stand_in_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          shift_clk,
  input  logic                          test_mode,
  input  logic                          test_scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,
  input  logic                          re_valid,
  input  logic [127:0]                  re_data,
  input  logic                          re_last,
  input  logic [23:0]                   re_user,
  input  logic                          ctx_valid,
  input  logic [1:0]                    ctx_lane,
  input  logic [63:0]                   ctx_data,
  output logic [LANES_PER_ENGINE-1:0]   lane_free,
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [1:0]                    ret_kind,
  output logic [63:0]                   ret_data
);

  typedef struct {
    bit          loaded;
    bit          running;
    bit          finished;
    bit          returning;
    bit          aborted;
    logic [5:0]  peer;
    logic [11:0] occasion;
    logic [7:0]  threshold;
    bit          profile;
    logic [56:0] track;
    int          symbols;
    longint      track_cycle;
    longint      finish_cycle;
  } lane_t;

  lane_t       lanes [LANES_PER_ENGINE];
  logic        rst;
  logic        rst_sync;
  logic        beat_valid;
  logic [127:0] beat_data;
  logic        beat_last;
  logic [23:0] beat_user;
  logic        in_ctx_valid;
  logic [1:0]  in_ctx_lane;
  logic [63:0] in_ctx_data;
  logic        ready_seen;
  logic        first;
  longint      cycle;
  int          active;
  int          beat_index;
  int          queue [$];
  int          next_lane;

  assign scan_out = '0;

  // synchronize the reset and register every input
  always_ff @(posedge clk) begin
    rst_sync <= ~rst_n;
    rst <= rst_sync;
    beat_valid <= re_valid;
    beat_data <= re_data;
    beat_last <= re_last;
    beat_user <= re_user;
    in_ctx_valid <= ctx_valid;
    in_ctx_lane <= ctx_lane;
    in_ctx_data <= ctx_data;
    ready_seen <= ret_ready;
  end

  // Reset while rst_n is low as well, since the synchronizer starts from
  // random values in a random-start run.
  always_ff @(posedge clk) begin
    if (rst | ~rst_n) begin
      for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
        lanes[lane] <= '{default: '0};
      end
      first <= 1'b1;
      cycle <= 0;
      active <= -1;
      beat_index <= 0;
      queue.delete();
      ret_valid <= 1'b0;
      lane_free <= '1;
    end else begin
      cycle <= cycle + 1;

      // context beats
      if (in_ctx_valid) begin
        case (in_ctx_data[63:62])
          CTX_CFG: begin
            lanes[in_ctx_lane].peer <= in_ctx_data[5:0];
            lanes[in_ctx_lane].occasion <= in_ctx_data[17:6];
            lanes[in_ctx_lane].threshold <= in_ctx_data[39:32];
            lanes[in_ctx_lane].profile <= in_ctx_data[40];
            if (lanes[in_ctx_lane].loaded | lanes[in_ctx_lane].running | lanes[in_ctx_lane].finished
                | lanes[in_ctx_lane].returning) begin
              $error("engine %m: configuration beat for busy lane %0d", in_ctx_lane);
            end
          end
          CTX_TRACK: begin
            lanes[in_ctx_lane].track <= in_ctx_data[56:0];
            lanes[in_ctx_lane].loaded <= 1'b1;
            lanes[in_ctx_lane].track_cycle <= cycle;
            loaded_track[lanes[in_ctx_lane].peer] = in_ctx_data[56:0];
            load_count[lanes[in_ctx_lane].peer]++;
          end
          CTX_RELEASE: begin
            if (!lanes[in_ctx_lane].running) begin
              lanes[in_ctx_lane].loaded <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end

      // Context beats may meet the first beat of a symbol 0 that starts no
      // lane. A tracking beat beside symbol 0 of its lane's occasion would
      // lose the start, and a release beside a start would cancel it.
      if (beat_valid & first & (beat_user[23:21] == 3'd0) & in_ctx_valid) begin
        context_meetings++;
        if ((in_ctx_data[63:62] == CTX_TRACK) & (beat_user[11:0] == lanes[in_ctx_lane].occasion)) begin
          $error("engine %m: tracking beat for lane %0d in the cycle of its symbol 0", in_ctx_lane);
        end
        if ((in_ctx_data[63:62] == CTX_RELEASE) & lanes[in_ctx_lane].loaded
            & (beat_user[11:0] == lanes[in_ctx_lane].occasion)) begin
          $error("engine %m: release of lane %0d in the cycle of its start", in_ctx_lane);
        end
      end

      // broadcast beats; a release in the same cycle wins over a start
      if (beat_valid) begin
        first <= beat_last;
        for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
          if (first & lanes[lane].loaded & ~lanes[lane].running & (beat_user[23:21] == 3'd0)
              & (beat_user[11:0] == lanes[lane].occasion)
              & ~(in_ctx_valid & (in_ctx_lane == 2'(lane)) & (in_ctx_data[63:62] == CTX_RELEASE))) begin
            // the real lane needs its tracking beat LANE_LEAD cycles ahead
            if (cycle - lanes[lane].track_cycle < LANE_LEAD) begin
              $error("engine %m: lane %0d starts %0d cycles after its tracking beat", lane,
                     cycle - lanes[lane].track_cycle);
            end
            if (int'(cycle - lanes[lane].track_cycle) < lead_least) begin
              lead_least = int'(cycle - lanes[lane].track_cycle);
            end
            start_count++;
            lanes[lane].running <= 1'b1;
            lanes[lane].loaded <= 1'b0;
            lanes[lane].symbols <= 0;
            lanes[lane].aborted <= 1'b0;
          end
          // a symbol out of order ends the lane's occasion with its loaded word
          if (lanes[lane].running & first & ((beat_user[23:21] != 3'(lanes[lane].symbols))
                                             | (beat_user[11:0] != lanes[lane].occasion))) begin
            lanes[lane].running <= 1'b0;
            lanes[lane].finished <= 1'b1;
            lanes[lane].aborted <= 1'b1;
            lanes[lane].finish_cycle <= cycle;
            queue.push_back(lane);
          end else if (lanes[lane].running & beat_last) begin
            lanes[lane].symbols <= lanes[lane].symbols + 1;
            if (lanes[lane].symbols == 7) begin
              lanes[lane].running <= 1'b0;
              lanes[lane].finished <= 1'b1;
              lanes[lane].finish_cycle <= cycle;
              queue.push_back(lane);
            end
          end
        end
      end

      // Return one lane at a time after the programmed delay. A lane's finish
      // cycle is stored a cycle after it joins the queue, so wait for that.
      ret_valid <= 1'b0;
      if (active < 0) begin
        if ((queue.size() > 0) && lanes[queue[0]].finished
            && (cycle >= lanes[queue[0]].finish_cycle + return_delay)) begin
          next_lane = queue.pop_front();
          active <= next_lane;
          beat_index <= 0;
          lanes[next_lane].finished <= 1'b0;
          lanes[next_lane].returning <= 1'b1;
        end
      end else if (ready_seen & ~(return_gaps & ($urandom_range(3) == 0))) begin
        ret_valid <= 1'b1;
        if (lanes[active].aborted) begin
          ret_kind <= RET_WRITEBACK;
          ret_data <= {1'b0, lanes[active].peer, lanes[active].track};
          lanes[active].returning <= 1'b0;
          active <= -1;
        end else if (beat_index == 0) begin
          ret_kind <= RET_REPORT;
          ret_data <= report_of(lanes[active].peer, lanes[active].occasion, lanes[active].threshold);
        end else if (beat_index == 1) begin
          ret_kind <= RET_WRITEBACK;
          ret_data <= {1'b0, lanes[active].peer, writeback_of(lanes[active].track, lanes[active].occasion)};
        end else begin
          ret_kind <= (beat_index == 257) ? RET_PROFILE_LAST : RET_PROFILE;
          for (int position = 0; position < 4; position++) begin
            ret_data[16 * position +: 16] <= profile_entry(lanes[active].peer, 8'(beat_index - 2), 2'(position));
          end
        end
        if (((beat_index == 257) | ((beat_index == 1) & ~lanes[active].profile)) & ~lanes[active].aborted) begin
          lanes[active].returning <= 1'b0;
          active <= -1;
        end
        beat_index <= beat_index + 1;
      end

      for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
        lane_free[lane] <= ~(lanes[lane].loaded | lanes[lane].running | lanes[lane].finished | lanes[lane].returning);
      end
    end
  end

endmodule
