// Peer to lane assigner
module prs_assigner
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                ready,
  input  logic                enable,

  // arming from software
  input  logic                arm_write,
  input  logic [11:0]         arm_value,
  output logic [11:0]         next_occasion,
  output logic                armed,

  // beat in the ingress register
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [23:0]         beat_user,
  output logic                stream_stop,
  output logic                symbol_started,

  // symbol 0 at the stream port
  input  logic                arrival_zero,
  input  logic [11:0]         arrival_occasion,
  input  logic                zero_waiting,
  output logic                lead_hold,
  output logic                lead_clear,

  // context reads and stores
  output logic [1:0]          context_read,
  output logic [5:0]          context_peer,
  input  logic [1:0]          context_valid,
  input  logic [1:0]          context_double,
  input  logic [56:0]         context_cfg_data,
  input  logic [56:0]         context_track_data,
  input  logic [1:0]          store_fire,
  input  logic [5:0]          store_peer_cfg,
  input  logic [5:0]          store_peer_track,

  // lane write-back stored in ctx_track
  input  logic                writeback_stored,
  input  logic [5:0]          writeback_peer,

  // software store check
  input  logic [5:0]          query_peer,
  output logic                query_busy,

  // engines
  input  logic [LANES-1:0]    lane_free,
  output logic [ENGINES-1:0]  ctx_valid,
  output logic                ctx_lane,
  output logic [63:0]         ctx_data,

  // dropped and context-error reports
  output logic                report_valid,
  output logic [63:0]         report_word,
  input  logic                report_ready,

  // events and status
  output logic                mismatch_event,
  output logic                drop_event,
  output logic [LANES-1:0]    lanes_loaded,
  output logic [LANES-1:0]    lanes_busy
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SCAN,
    PHASE_DRAIN,
    PHASE_RELEASE0,
    PHASE_RELEASE1,
    PHASE_REPORT
  } phase_t;

  typedef enum logic [1:0] {
    STEP_ISSUE,
    STEP_CFG_WAIT,
    STEP_TRACK_WAIT,
    STEP_TRACK_BEAT
  } step_t;

  typedef enum logic [2:0] {
    LANE_FREE,
    LANE_LOADING,
    LANE_LOADED,
    LANE_RUNNING,
    LANE_STORED
  } lane_state_t;

  // cycles from a tracking beat to the symbol 0 that its lane may start on
  localparam int LEAD = 16;

  phase_t      phase;
  step_t       step;
  lane_state_t lane_state [LANES];
  logic [5:0]  lane_peer [LANES];
  logic [LANES-1:0] lane_free_seen;

  logic        enabled;
  logic [11:0] start_occasion;
  logic        report_pending;
  logic        scan_request;
  logic        rearm_pending;
  logic        pending_has_value;
  logic        pending_arm;
  logic [11:0] pending_value;
  logic [ENGINES-1:0] release_odd;

  logic [5:0]  scan_peer;
  logic [11:0] scan_occasion;
  logic        scan_reporting;
  logic [LANES-1:0] lane_fresh;
  logic        stale;
  logic        cfg_double;
  logic [22:0] cfg_fields;
  logic [56:0] track_hold;
  logic [2:0]  load_lane;
  logic [PEERS-1:0] pending;
  logic [PEERS-1:0] context_error;

  logic        active;
  logic        symbol_zero;
  logic [11:0] beat_occasion;
  logic        start_now;
  logic        mismatch_now;
  logic        fall_now;
  logic        in_rearm;
  logic        trigger_now;
  logic        scan_go;
  logic        due;
  logic [11:0] period_mask;
  logic [3:0]  period;
  logic        stale_now;
  logic [1:0]  store_seen;
  logic [5:0]  store_seen_cfg;
  logic [5:0]  store_seen_track;
  logic [5:0]  report_peer_held;
  logic        report_any;
  logic        report_hold;
  logic        store_hit;
  logic        peer_loaded;
  logic        peer_running;
  logic        peer_loaded_seen;
  logic        peer_running_seen;
  logic        lane_available;
  logic [2:0]  free_lane;
  logic        last_peer;
  logic [PEERS-1:0] report_vector;
  logic [5:0]  report_peer;
  logic        report_fire;
  logic        ctx_load;
  logic [ENGINES-1:0] ctx_valid_next;
  logic        ctx_lane_next;
  logic [63:0] ctx_data_next;
  logic        ctx_clk;
  logic        hold_clk;
  logic        hold_load;
  logic        load_cfg;
  logic        load_track;
  logic        lane_freed;
  logic [LANES-1:0] lane_freed_each;
  logic [4:0]  lead_count;

  // decode the beat in the ingress register
  assign active = armed & enabled;
  assign beat_occasion = beat_user[USER_OCCASION_LSB +: 12];
  assign symbol_zero = beat_valid & beat_first & (beat_user[USER_INDEX_LSB +: 3] == 3'd0);
  assign start_now = symbol_zero & active & (beat_occasion == next_occasion);
  assign mismatch_now = symbol_zero & active & (beat_occasion != next_occasion);
  assign fall_now = enabled & ~enable;
  assign symbol_started = start_now;
  assign mismatch_event = mismatch_now;

  // A re-arm stops the stream for three cycles: one to let the last accepted
  // beat through, then two to release first and second lanes while no beat
  // can meet a release at an engine.
  assign in_rearm = (phase == PHASE_DRAIN) | (phase == PHASE_RELEASE0) | (phase == PHASE_RELEASE1);
  assign trigger_now = ~in_rearm & (rearm_pending | arm_write | mismatch_now | fall_now);
  assign stream_stop = trigger_now | (phase == PHASE_DRAIN) | (phase == PHASE_RELEASE0);

  // A re-arm gives the scan up. A start lets it finish without loading, so
  // that every due peer it has not reached yet can still be reported.
  assign scan_go = (phase == PHASE_SCAN) & ~trigger_now & ~(start_now & (step == STEP_TRACK_BEAT));

  // decide whether the scanned peer is due
  assign period = (context_cfg_data[4:1] > 4'd12) ? 4'd12 : context_cfg_data[4:1];
  assign period_mask = ~(12'hFFF << period);
  assign due = context_cfg_data[0] & ((scan_occasion & period_mask) == context_cfg_data[16:5]);

  // Notice stores that overtook the scan's reads. Stores are seen one cycle
  // late, so a store in the cycle of a load decision cancels the tracking beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_seen <= 2'b00;
    end else begin
      store_seen <= store_fire;
    end
  end

  always_ff @(posedge clk) begin
    store_seen_cfg <= store_peer_cfg;
    store_seen_track <= store_peer_track;
  end

  assign store_hit = (store_seen[0] & (store_seen_cfg == scan_peer)) | (store_seen[1] & (store_seen_track == scan_peer));
  assign stale_now = stale | store_hit;
  assign last_peer = (scan_peer == 6'd63);

  // find the peer among the lanes and the lowest free lane
  always_comb begin
    peer_loaded = 1'b0;
    peer_running = 1'b0;
    query_busy = 1'b0;
    lane_available = 1'b0;
    free_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_peer[lane] == scan_peer) begin
        peer_loaded = peer_loaded | (lane_state[lane] == LANE_LOADING) | (lane_state[lane] == LANE_LOADED)
                      | ((lane_state[lane] == LANE_RUNNING) & scan_reporting & lane_fresh[lane]);
        peer_running = peer_running | ((lane_state[lane] == LANE_RUNNING) & ~(scan_reporting & lane_fresh[lane]));
      end
      if (lane_peer[lane] == query_peer) begin
        query_busy = query_busy | (lane_state[lane] == LANE_LOADING) | (lane_state[lane] == LANE_LOADED)
                     | (lane_state[lane] == LANE_RUNNING);
      end
      if (lane_state[lane] == LANE_FREE) begin
        lane_available = 1'b1;
        free_lane = 3'(lane);
      end
    end
  end

  // pick the lowest peer left to report, one cycle ahead
  assign report_vector = pending | context_error;

  always_comb begin
    report_peer = 6'd0;
    for (int peer = PEERS - 1; peer >= 0; peer--) begin
      if (report_vector[peer]) begin
        report_peer = 6'(peer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_peer_held <= 6'd0;
      report_any <= 1'b0;
      report_hold <= 1'b1;
    end else begin
      report_peer_held <= report_peer;
      report_any <= (report_vector != '0);
      report_hold <= (phase != PHASE_REPORT) | report_fire;
    end
  end

  assign report_valid = (phase == PHASE_REPORT) & report_any & ~report_hold;
  assign report_fire = report_valid & report_ready;
  assign report_word = {context_error[report_peer_held] ? STATUS_CONTEXT_ERROR : STATUS_DROPPED,
                        44'd0, start_occasion, report_peer_held};
  assign drop_event = report_fire & ~context_error[report_peer_held];

  // read the context words of the scanned peer
  always_comb begin
    context_read = 2'b00;
    context_peer = scan_peer;
    if (scan_go) begin
      if (step == STEP_ISSUE) begin
        context_read = 2'b01;
      end else if ((step == STEP_CFG_WAIT) & context_valid[0]) begin
        if (due) begin
          context_read = 2'b10;
        end else if (!last_peer) begin
          context_read = 2'b01;
          context_peer = scan_peer + 6'd1;
        end
      end
    end
  end

  // Load the lowest free lane: the configuration beat, then the tracking beat.
  // A load whose tracking beat has not gone when a symbol 0 of the armed
  // number is accepted is given up, and the peer is reported as dropped.
  assign load_cfg = scan_go & (step == STEP_TRACK_WAIT) & context_valid[1] & ~stale_now & ~cfg_double
                    & ~context_double[1] & ~peer_loaded_seen & ~peer_running_seen & lane_available
                    & ~scan_reporting & ~start_now & ~zero_waiting;
  assign load_track = scan_go & (step == STEP_TRACK_BEAT) & ~scan_reporting & ~store_hit & ~zero_waiting;

  // count the cycles since the last tracking beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_count <= 5'(LEAD);
    end else if (load_track) begin
      lead_count <= 5'd1;
    end else if (lead_count != 5'(LEAD)) begin
      lead_count <= lead_count + 5'd1;
    end
  end

  // hold a symbol 0 of the armed number until the last tracking beat is LEAD cycles old
  assign lead_clear = (lead_count == 5'(LEAD)) & ~load_track;
  assign lead_hold = arrival_zero & active & (arrival_occasion == next_occasion) & ~lead_clear;

  // form context beats: a load, a release, or nothing
  always_comb begin
    ctx_load = 1'b0;
    ctx_valid_next = '0;
    ctx_lane_next = 1'b0;
    ctx_data_next = {CTX_RELEASE, 62'd0};
    if (load_cfg) begin
      ctx_load = 1'b1;
      ctx_valid_next[free_lane[2:1]] = 1'b1;
      ctx_lane_next = free_lane[0];
      ctx_data_next = {CTX_CFG, 21'd0, cfg_fields[22], cfg_fields[21:14], cfg_fields[13:2], cfg_fields[1:0],
                       next_occasion, scan_peer};
    end else if (load_track) begin
      ctx_load = 1'b1;
      ctx_valid_next[load_lane[2:1]] = 1'b1;
      ctx_lane_next = load_lane[0];
      ctx_data_next = {CTX_TRACK, 5'd0, track_hold};
    end else if (phase == PHASE_RELEASE0) begin
      ctx_load = 1'b1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        ctx_valid_next[engine] = (lane_state[2 * engine] == LANE_LOADED);
      end
    end else if (phase == PHASE_RELEASE1) begin
      ctx_load = 1'b1;
      ctx_valid_next = release_odd;
      ctx_lane_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
      ctx_lane <= 1'b0;
    end else begin
      ctx_valid <= ctx_valid_next;
      ctx_lane <= ctx_lane_next;
    end
  end

  prs_clock_gate u_ctx_gate (
    .clk      (clk),
    .enable   (ctx_load),
    .test_en  (test_en),
    .gated_clk(ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_data <= ctx_data_next;
  end

  // keep the tracking word and the configuration of the peer being loaded
  assign hold_load = scan_go & (((step == STEP_CFG_WAIT) & context_valid[0]) | ((step == STEP_TRACK_WAIT) & context_valid[1]));

  prs_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_load),
    .test_en  (test_en),
    .gated_clk(hold_clk)
  );

  // Only a write-back can change whether the peer is in a lane while its
  // tracking word is read, and that leaves the peer pending for a later scan.
  always_ff @(posedge hold_clk) begin
    if (step == STEP_CFG_WAIT) begin
      cfg_fields <= {context_cfg_data[39], context_cfg_data[38:31], context_cfg_data[30:19], context_cfg_data[18:17]};
      cfg_double <= context_double[0];
      peer_loaded_seen <= peer_loaded;
      peer_running_seen <= peer_running;
    end else begin
      track_hold <= context_track_data;
    end
  end

  // register the lane state the engines report
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free_seen <= '0;
      enabled <= 1'b0;
    end else begin
      lane_free_seen <= lane_free;
      enabled <= enable;
    end
  end

  // arming, re-arming and the scan
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= STEP_ISSUE;
      armed <= 1'b0;
      next_occasion <= 12'd0;
      start_occasion <= 12'd0;
      report_pending <= 1'b0;
      scan_request <= 1'b0;
      rearm_pending <= 1'b0;
      pending_has_value <= 1'b0;
      pending_arm <= 1'b0;
      pending_value <= 12'd0;
      release_odd <= '0;
      scan_peer <= 6'd0;
      scan_occasion <= 12'd0;
      scan_reporting <= 1'b0;
      stale <= 1'b0;
      load_lane <= 3'd0;
      pending <= '0;
      context_error <= '0;
    end else begin
      stale <= stale_now;

      // start the armed occasion and report what it left out
      if (start_now) begin
        next_occasion <= next_occasion + 12'd1;
        start_occasion <= beat_occasion;
        report_pending <= 1'b1;
        if (phase == PHASE_SCAN) begin
          scan_reporting <= 1'b1;
          if (step == STEP_TRACK_BEAT) begin
            pending[scan_peer] <= 1'b1;
            if (last_peer) begin
              phase <= PHASE_REPORT;
              scan_reporting <= 1'b0;
            end else begin
              step <= STEP_ISSUE;
              scan_peer <= scan_peer + 6'd1;
            end
          end
        end else if (!in_rearm) begin
          phase <= PHASE_REPORT;
        end
      end

      // release loaded lanes, then apply the new number
      if (trigger_now) begin
        phase <= PHASE_DRAIN;
        scan_reporting <= 1'b0;
      end
      if (phase == PHASE_DRAIN) begin
        phase <= PHASE_RELEASE0;
      end
      if (phase == PHASE_RELEASE0) begin
        phase <= PHASE_RELEASE1;
        pending_has_value <= 1'b0;
        pending_arm <= 1'b0;
        if (pending_has_value) begin
          next_occasion <= pending_value;
        end
        if (pending_arm) begin
          armed <= 1'b1;
        end
        if (!report_pending) begin
          pending <= '0;
          context_error <= '0;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          release_odd[engine] <= (lane_state[2 * engine + 1] == LANE_LOADED);
        end
      end
      if (phase == PHASE_RELEASE1) begin
        phase <= report_pending ? PHASE_REPORT : PHASE_IDLE;
        scan_request <= 1'b1;
      end

      // Note what a re-arm must apply. A cause that comes while lanes are
      // being released needs a re-arm of its own.
      if (mismatch_now) begin
        pending_has_value <= 1'b1;
        pending_value <= beat_occasion + 12'd1;
      end
      if (arm_write) begin
        pending_has_value <= 1'b1;
        pending_arm <= 1'b1;
        pending_value <= arm_value;
      end
      if (trigger_now) begin
        rearm_pending <= 1'b0;
      end else if (((phase == PHASE_RELEASE0) | (phase == PHASE_RELEASE1)) & (arm_write | fall_now)) begin
        rearm_pending <= 1'b1;
      end

      // report peers that found no lane or had a double error
      if ((phase == PHASE_REPORT) & ~start_now & ~trigger_now) begin
        if (~report_any & ~report_hold) begin
          report_pending <= 1'b0;
          phase <= PHASE_IDLE;
          scan_request <= 1'b1;
        end else if (report_fire) begin
          pending[report_peer_held] <= 1'b0;
          context_error[report_peer_held] <= 1'b0;
        end
      end

      // start a scan when asked and active
      if ((phase == PHASE_IDLE) & ~start_now & ~trigger_now & active & scan_request) begin
        phase <= PHASE_SCAN;
        step <= STEP_ISSUE;
        scan_peer <= 6'd0;
        scan_occasion <= next_occasion;
        scan_request <= 1'b0;
      end

      // a lane that became free asks for another scan
      if (lane_freed) begin
        scan_request <= 1'b1;
      end

      // step through the peers
      if (scan_go) begin
        case (step)
          STEP_ISSUE: begin
            step <= STEP_CFG_WAIT;
            stale <= 1'b0;
          end
          STEP_CFG_WAIT: begin
            if (context_valid[0]) begin
              if (due) begin
                step <= STEP_TRACK_WAIT;
              end else begin
                pending[scan_peer] <= 1'b0;
                context_error[scan_peer] <= 1'b0;
                if (last_peer) begin
                  phase <= scan_reporting ? PHASE_REPORT : PHASE_IDLE;
                  scan_reporting <= 1'b0;
                end else begin
                  scan_peer <= scan_peer + 6'd1;
                  stale <= 1'b0;
                end
              end
            end
          end
          STEP_TRACK_WAIT: begin
            if (context_valid[1]) begin
              if (stale_now) begin
                pending[scan_peer] <= 1'b1;
                context_error[scan_peer] <= 1'b0;
                scan_request <= 1'b1;
              end else if (cfg_double | context_double[1]) begin
                pending[scan_peer] <= 1'b0;
                context_error[scan_peer] <= 1'b1;
              end else begin
                pending[scan_peer] <= ~peer_loaded_seen & ~load_cfg;
                context_error[scan_peer] <= 1'b0;
              end
              if (load_cfg) begin
                step <= STEP_TRACK_BEAT;
                load_lane <= free_lane;
              end else if (last_peer) begin
                phase <= scan_reporting ? PHASE_REPORT : PHASE_IDLE;
                  scan_reporting <= 1'b0;
              end else begin
                step <= STEP_ISSUE;
                scan_peer <= scan_peer + 6'd1;
              end
            end
          end
          default: begin
            if (!load_track) begin
              pending[scan_peer] <= 1'b1;
              scan_request <= 1'b1;
            end
            if (last_peer) begin
              phase <= scan_reporting ? PHASE_REPORT : PHASE_IDLE;
              scan_reporting <= 1'b0;
            end else begin
              step <= STEP_ISSUE;
              scan_peer <= scan_peer + 6'd1;
            end
          end
        endcase
      end
    end
  end

  // follow each lane from load to its stored write-back
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_freed_each[lane] = (lane_state[lane] == LANE_STORED) & lane_free_seen[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_fresh[lane] <= 1'b0;
      end else if (start_now) begin
        lane_fresh[lane] <= (lane_state[lane] == LANE_LOADED);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_state[lane] <= LANE_FREE;
        lane_peer[lane] <= 6'd0;
      end else begin
        case (lane_state[lane])
          LANE_FREE: begin
            if (load_cfg & (free_lane == 3'(lane))) begin
              lane_state[lane] <= LANE_LOADING;
              lane_peer[lane] <= scan_peer;
            end
          end
          LANE_LOADING: begin
            if (load_track) begin
              lane_state[lane] <= LANE_LOADED;
            end else begin
              lane_state[lane] <= LANE_FREE;
            end
          end
          LANE_LOADED: begin
            if (start_now) begin
              lane_state[lane] <= LANE_RUNNING;
            end else if (phase == PHASE_RELEASE0) begin
              lane_state[lane] <= LANE_FREE;
            end
          end
          LANE_RUNNING: begin
            if (writeback_stored & (writeback_peer == lane_peer[lane])) begin
              lane_state[lane] <= LANE_STORED;
            end
          end
          LANE_STORED: begin
            if (lane_free_seen[lane]) begin
              lane_state[lane] <= LANE_FREE;
            end
          end
          default: begin
            lane_state[lane] <= LANE_FREE;
          end
        endcase
      end
    end

    assign lanes_loaded[lane] = (lane_state[lane] == LANE_LOADING) | (lane_state[lane] == LANE_LOADED);
    assign lanes_busy[lane] = (lane_state[lane] == LANE_RUNNING) | (lane_state[lane] == LANE_STORED);
  end

  assign lane_freed = |lane_freed_each;

endmodule
