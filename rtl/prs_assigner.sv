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
  input  logic                beat_zero,
  input  logic [23:0]         beat_user,
  output logic                stream_stop,
  output logic                symbol_started,

  // symbol 0 at the stream port
  input  logic                arrival_zero,
  input  logic [11:0]         arrival_occasion,
  input  logic                zero_waiting,
  input  logic                zero_passing,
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
  output logic                query_held,
  output logic                query_running,
  input  logic                release_request,
  output logic                store_hold,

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
  output logic                reports_due,
  output logic                reports_held,
  output logic [11:0]         started_occasion,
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

  // runs of queued starts; a symbol 0 waits while one entry is left
  localparam int RUNS = 4;

  phase_t      phase;
  step_t       step;
  lane_state_t lane_state [LANES];
  logic [5:0]  lane_peer [LANES];
  logic [LANES-1:0] lane_free_seen;

  logic        enabled;
  logic [11:0] start_occasion;
  logic [11:0] report_occasion;
  logic        queued;
  logic [2:0]  run_count;
  logic [11:0] run_first [RUNS];
  logic [11:0] run_last [RUNS];
  logic        queue_full;
  logic        queue_push;
  logic [2:0]  run_count_next;
  logic [11:0] run_first_next [RUNS];
  logic [11:0] run_last_next [RUNS];
  logic [1:0]  run_tail;
  logic [1:0]  settle;
  logic [1:0]  reads_open;
  logic        queue_scan;
  logic        store_changed;
  logic        rescan_due;
  logic        restart_scan;
  logic        report_scan_start;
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
  logic        scan_cut;
  logic [LANES-1:0] lane_fresh;
  logic        stale;
  logic        cfg_double;
  logic [22:0] cfg_fields;
  logic [56:0] track_hold;
  logic [2:0]  load_lane;
  logic [PEERS-1:0] pending;
  logic [PEERS-1:0] context_error;

  logic        active;
  logic        active_next;
  logic        zero_waited;
  logic [11:0] beat_occasion;
  logic [11:0] next_plus;
  logic        arrival_match;
  logic        occasion_same;
  logic        occasion_after;
  logic        started;
  logic        occasion_match;
  logic        start_now;
  logic        mismatch_now;
  logic        fall_now;
  logic        in_rearm;
  logic        trigger_now;
  logic        scan_go;
  logic        due;
  logic [11:0] due_bits;
  logic        stale_now;
  logic [1:0]  store_seen;
  logic [5:0]  store_seen_cfg;
  logic [5:0]  store_seen_track;
  logic [5:0]  report_peer_held;
  logic        report_error_held;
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
  logic [7:0]  group_any;
  logic [7:0]  group_error;
  logic [2:0]  group_first [8];
  logic [2:0]  report_group;
  logic        pick_stale;
  logic        report_fire;
  logic        ctx_load;
  logic [ENGINES-1:0] ctx_valid_next;
  logic        ctx_lane_next;
  logic [63:0] ctx_data_next;
  logic [58:0] ctx_stored;
  logic        ctx_clk;
  logic        hold_clk;
  logic        hold_load;
  logic        load_cfg;
  logic        load_track;
  logic        lane_freed;
  logic [LANES-1:0] lane_freed_each;
  logic        writeback_seen;
  logic [5:0]  writeback_seen_peer;
  logic        scan_start;
  logic        scan_issue;
  logic        cfg_seen;
  logic        track_seen;
  logic        beat_step;
  logic        start_step;
  logic        peer_done;
  logic        scan_end;
  logic        report_done;
  logic        verdict_now;
  logic        verdict_valid;
  logic [5:0]  verdict_peer;
  logic        verdict_pending;
  logic        verdict_error_write;
  logic        verdict_error;
  logic [4:0]  lead_count;
  logic        release_asked;

  // Compare the occasion of a symbol 0 that the ingress register passes on
  // next, from the port or held, with the armed number and with the one after
  // it, because a start in this cycle advances the number. A re-arm changes
  // the number only while the stream is stopped, so no beat can meet a stale
  // comparison.
  assign arrival_match = (arrival_occasion == next_occasion);

  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_same <= 1'b0;
      occasion_after <= 1'b0;
      started <= 1'b0;
    end else begin
      occasion_same <= zero_passing ? (beat_occasion == next_occasion) : arrival_match;
      occasion_after <= zero_passing ? (beat_occasion == next_plus) : (arrival_occasion == next_plus);
      started <= start_now;
    end
  end

  // decode the beat in the ingress register
  assign beat_occasion = beat_user[USER_OCCASION_LSB +: 12];
  assign occasion_match = started ? occasion_after : occasion_same;
  assign start_now = beat_zero & active & occasion_match;
  assign mismatch_now = beat_zero & active & ~occasion_match;
  assign fall_now = enabled & ~enable;
  assign symbol_started = start_now;
  assign mismatch_event = mismatch_now;

  // A re-arm stops the stream for three cycles: one to let the last accepted
  // beat through, then two to release first and second lanes while no beat
  // can meet a release at an engine. A symbol 0 accepted before the re-arm
  // and held for its lead is started first, so the re-arm waits for it. A
  // re-arm in the cycle of the hold waits in the drain with the stream free,
  // and stops it again once the symbol has gone, so that the lead and the
  // re-arm stop the stream one after the other.
  assign in_rearm = (phase == PHASE_DRAIN) | (phase == PHASE_RELEASE0) | (phase == PHASE_RELEASE1);
  assign trigger_now = ~in_rearm & ~zero_waiting & (rearm_pending | arm_write | mismatch_now | fall_now | release_asked);
  assign stream_stop = trigger_now | ((phase == PHASE_DRAIN) & ~zero_waiting) | (phase == PHASE_RELEASE0);

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_waited <= 1'b0;
    end else begin
      zero_waited <= zero_waiting;
    end
  end

  // A start lets the scan finish without loading, so that every due peer it
  // has not reached yet can still be reported. A re-arm gives up a scan for
  // an occasion that has not started, and only pauses one that reports.
  assign scan_go = (phase == PHASE_SCAN) & ~trigger_now & ~(start_now & (step == STEP_TRACK_BEAT)) & (settle == 2'd0);

  // Decide whether the scanned peer is due, bit by bit: below the period
  // exponent the occasion must match the offset, above it the offset is zero.
  for (genvar position = 0; position < 12; position++) begin : g_due
    assign due_bits[position] = (context_cfg_data[4:1] > 4'(position))
                                ? (scan_occasion[position] == context_cfg_data[5 + position])
                                : ~context_cfg_data[5 + position];
  end

  assign due = context_cfg_data[0] & (&due_bits);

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

  // Note every software store. The peer's verdict may predate it, so a
  // start before the next full scan judges all peers again.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_changed <= 1'b0;
      rescan_due <= 1'b0;
    end else begin
      store_changed <= store_fire[0] | (store_fire[1] & ~writeback_stored);
      rescan_due <= store_changed | (rescan_due & ~scan_start & ~restart_scan);
    end
  end
  assign stale_now = stale | store_hit;
  assign last_peer = (scan_peer == 6'd63);

  // find the peer among the lanes and the lowest free lane
  always_comb begin
    peer_loaded = 1'b0;
    peer_running = 1'b0;
    query_held = 1'b0;
    query_running = 1'b0;
    lane_available = 1'b0;
    free_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_peer[lane] == scan_peer) begin
        peer_loaded = peer_loaded | (lane_state[lane] == LANE_LOADING) | (lane_state[lane] == LANE_LOADED)
                      | ((lane_state[lane] == LANE_RUNNING) & scan_reporting & lane_fresh[lane]);
        peer_running = peer_running | ((lane_state[lane] == LANE_RUNNING) & ~(scan_reporting & lane_fresh[lane]));
      end
      if (lane_peer[lane] == query_peer) begin
        query_held = query_held | (lane_state[lane] == LANE_LOADING) | (lane_state[lane] == LANE_LOADED);
        query_running = query_running | (lane_state[lane] == LANE_RUNNING);
      end
      if (lane_state[lane] == LANE_FREE) begin
        lane_available = 1'b1;
        free_lane = 3'(lane);
      end
    end
  end

  assign query_busy = query_held | query_running;

  // A ctx_cfg write that waits for its peer's lane re-arms a cycle later,
  // which releases the lane unless a symbol 0 started it meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_asked <= 1'b0;
    end else begin
      release_asked <= release_request;
    end
  end

  // Pick the lowest peer left to report in two registered steps: the first
  // peer of each group of eight, then the first group that has one. A
  // priority over all 64 peers in one cycle is too deep for the period.
  assign report_vector = pending | context_error;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = ~bits[{index[2:1], 1'b0}];
    return index;
  endfunction

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [7:0] bits;
    logic [7:0] errors;
    logic [2:0] first;

    assign bits = report_vector[8 * group +: 8];
    assign errors = context_error[8 * group +: 8];
    assign first = first_of_eight(bits);

    always_ff @(posedge clk) begin
      if (rst) begin
        group_any[group] <= 1'b0;
      end else begin
        group_any[group] <= |bits;
      end
    end

    always_ff @(posedge clk) begin
      group_first[group] <= first;
      group_error[group] <= errors[first];
    end
  end

  assign report_group = first_of_eight(group_any);

  // The pick runs two cycles behind the flags, so the report stream waits two
  // cycles after every change of a flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_peer_held <= 6'd0;
      report_error_held <= 1'b0;
      report_any <= 1'b0;
      report_hold <= 1'b1;
      pick_stale <= 1'b1;
    end else begin
      report_peer_held <= {report_group, group_first[report_group]};
      report_error_held <= group_error[report_group];
      report_any <= |group_any;
      report_hold <= (phase != PHASE_REPORT) | report_fire | verdict_valid | pick_stale;
      pick_stale <= report_fire | verdict_valid;
    end
  end

  assign report_valid = (phase == PHASE_REPORT) & report_any & ~report_hold;
  assign report_fire = report_valid & report_ready;
  assign report_word = {report_error_held ? STATUS_CONTEXT_ERROR : STATUS_DROPPED,
                        44'd0, report_occasion, report_peer_held};
  assign drop_event = report_fire & ~report_error_held;
  assign reports_due = report_pending;
  assign reports_held = report_pending & ~scan_reporting;
  assign started_occasion = start_occasion;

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

  // Hold a symbol 0 of the armed number until the last tracking beat is LEAD
  // cycles old, and while the queue of starts has no room for another run.
  assign lead_clear = (lead_count == 5'(LEAD)) & ~load_track & ~queue_full;
  assign lead_hold = arrival_zero & active_next & arrival_match & ~lead_clear;

  // Form context beats: a load, a release, or nothing. The beat's content
  // follows from the phase and the step alone, because a configuration beat
  // can go only from STEP_TRACK_WAIT and a tracking beat only from
  // STEP_TRACK_BEAT, which keeps the load decision out of the data.
  always_comb begin
    ctx_load = 1'b0;
    ctx_valid_next = '0;
    if (load_cfg) begin
      ctx_load = 1'b1;
      ctx_valid_next[free_lane[2:1]] = 1'b1;
    end else if (load_track) begin
      ctx_load = 1'b1;
      ctx_valid_next[load_lane[2:1]] = 1'b1;
    end else if (phase == PHASE_RELEASE0) begin
      ctx_load = 1'b1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        ctx_valid_next[engine] = (lane_state[2 * engine] == LANE_LOADED);
      end
    end else if (phase == PHASE_RELEASE1) begin
      ctx_load = 1'b1;
      ctx_valid_next = release_odd;
    end
  end

  always_comb begin
    if ((phase == PHASE_RELEASE0) | (phase == PHASE_RELEASE1)) begin
      ctx_lane_next = (phase == PHASE_RELEASE1);
      ctx_data_next = {CTX_RELEASE, 62'd0};
    end else if (step == STEP_TRACK_BEAT) begin
      ctx_lane_next = load_lane[0];
      ctx_data_next = {CTX_TRACK, 5'd0, track_hold};
    end else begin
      ctx_lane_next = free_lane[0];
      ctx_data_next = {CTX_CFG, 21'd0, cfg_fields[22], cfg_fields[21:14], cfg_fields[13:2], cfg_fields[1:0],
                       next_occasion, scan_peer};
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

  // Bits 61:57 of every context beat are zero, so they are not stored.
  always_ff @(posedge ctx_clk) begin
    ctx_stored <= {ctx_data_next[63:62], ctx_data_next[56:0]};
  end

  assign ctx_data = {ctx_stored[58:57], 5'd0, ctx_stored[56:0]};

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

  // Register the lane state the engines report, the stored write-backs and
  // the enable. A symbol 0 is judged by whether the block was active when
  // its first beat was accepted, so an enable that falls in that cycle acts
  // after the start, and the value stays put while the beat is held.
  assign active_next = (armed | ((phase == PHASE_RELEASE0) & pending_arm)) & enabled;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free_seen <= '0;
      enabled <= 1'b0;
      active <= 1'b0;
      writeback_seen <= 1'b0;
    end else begin
      lane_free_seen <= lane_free;
      enabled <= enable;
      if (!zero_waiting) begin
        active <= active_next;
      end
      writeback_seen <= writeback_stored;
    end
  end

  always_ff @(posedge clk) begin
    writeback_seen_peer <= writeback_peer;
  end

  // what the scan does with the peer in this cycle
  assign scan_start = (phase == PHASE_IDLE) & ~start_now & ~trigger_now & active & scan_request;
  assign scan_issue = scan_go & (step == STEP_ISSUE);
  assign cfg_seen = scan_go & (step == STEP_CFG_WAIT) & context_valid[0];
  assign track_seen = scan_go & (step == STEP_TRACK_WAIT) & context_valid[1];
  assign beat_step = scan_go & (step == STEP_TRACK_BEAT);
  assign start_step = start_now & (phase == PHASE_SCAN) & (step == STEP_TRACK_BEAT);
  assign peer_done = (cfg_seen & ~due) | (track_seen & ~load_cfg) | beat_step | start_step;
  assign scan_end = peer_done & last_peer;
  assign report_done = (phase == PHASE_REPORT) & ~start_now & ~trigger_now & ~report_any & ~report_hold;

  // A start while an earlier start still has reports to give is queued, and
  // its due peers are judged by a scan of their own once those have gone. A
  // start after a store, or before a requested scan has begun, judges every
  // peer again from the first.
  assign restart_scan = start_now & ~report_pending
                        & (rescan_due | store_changed | ((phase == PHASE_IDLE) & scan_request));
  assign queue_scan = report_done & queued;
  assign report_scan_start = restart_scan | queue_scan;

  // arming, re-arming and the scan
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= STEP_ISSUE;
      armed <= 1'b0;
      next_occasion <= 12'd0;
      next_plus <= 12'd1;
      start_occasion <= 12'd0;
      report_occasion <= 12'd0;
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
      scan_cut <= 1'b0;
      stale <= 1'b0;
      load_lane <= 3'd0;
    end else begin
      stale <= stale_now & ~scan_issue & ~(cfg_seen & ~due & ~last_peer);

      // A start reports what the occasion left out. A start in the cycle that
      // ends the scan still sends the scan on to its reports.
      case (phase)
        PHASE_IDLE: begin
          if (trigger_now) begin
            phase <= PHASE_DRAIN;
          end else if (start_now) begin
            phase <= restart_scan ? PHASE_SCAN : PHASE_REPORT;
          end else if (active & scan_request) begin
            phase <= PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          if (trigger_now) begin
            phase <= PHASE_DRAIN;
          end else if (scan_end & ~restart_scan) begin
            phase <= (scan_reporting | start_now) ? PHASE_REPORT : PHASE_IDLE;
          end
        end
        PHASE_REPORT: begin
          if (trigger_now) begin
            phase <= PHASE_DRAIN;
          end else if (report_done) begin
            phase <= queued ? PHASE_SCAN : PHASE_IDLE;
          end
        end
        PHASE_DRAIN: begin
          if (!zero_waiting && !zero_waited) begin
            phase <= PHASE_RELEASE0;
          end
        end
        PHASE_RELEASE0: begin
          phase <= PHASE_RELEASE1;
        end
        PHASE_RELEASE1: begin
          if (scan_reporting) begin
            phase <= PHASE_SCAN;
          end else begin
            phase <= report_pending ? PHASE_REPORT : PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      // start the armed occasion, or queue it behind the reports of an earlier one
      if (start_now) begin
        next_occasion <= next_plus;
        next_plus <= next_plus + 12'd1;
        start_occasion <= beat_occasion;
        report_pending <= 1'b1;
      end else if (report_done & ~queued) begin
        report_pending <= 1'b0;
      end

      if (start_now & ~report_pending) begin
        report_occasion <= beat_occasion;
      end else if (queue_scan) begin
        report_occasion <= run_first[0];
      end

      // release loaded lanes, then apply the new number
      if (phase == PHASE_RELEASE0) begin
        pending_has_value <= 1'b0;
        pending_arm <= 1'b0;
        if (pending_has_value) begin
          next_occasion <= pending_value;
          next_plus <= pending_value + 12'd1;
        end
        if (pending_arm) begin
          armed <= 1'b1;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          release_odd[engine] <= (lane_state[2 * engine + 1] == LANE_LOADED);
        end
      end

      // Note what a re-arm must apply. A cause that comes while lanes are
      // being released, or while a symbol 0 waits for its lead, needs a
      // re-arm of its own. A symbol 0 of another number that drains after a
      // NEXT_OCCASION write was accepted first, so the written number stands.
      if (mismatch_now & ~((phase == PHASE_DRAIN) & pending_arm)) begin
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
      end else if (((phase == PHASE_RELEASE0) | (phase == PHASE_RELEASE1) | (zero_waiting & ~in_rearm))
                   & (arm_write | fall_now)) begin
        rearm_pending <= 1'b1;
      end

      // ask for a scan whenever a lane may have become free or a load failed
      scan_request <= lane_freed | (phase == PHASE_RELEASE1) | report_done | (track_seen & stale_now)
                      | (beat_step & ~load_track) | (scan_request & ~scan_start);

      // Step through the peers. A symbol 0 accepted in the cycle of a re-arm
      // starts its lanes while the stream drains, so it keeps the scan that
      // the re-arm cut for its reports. A paused scan takes up its peer again
      // from the configuration read.
      if (report_scan_start) begin
        scan_reporting <= 1'b1;
      end else if (scan_end) begin
        scan_reporting <= 1'b0;
      end else if (start_now & ((phase == PHASE_SCAN) | ((phase == PHASE_DRAIN) & scan_cut))) begin
        scan_reporting <= 1'b1;
      end

      if (phase == PHASE_RELEASE1) begin
        scan_cut <= 1'b0;
      end else if (trigger_now & (phase == PHASE_SCAN) & ~scan_end) begin
        scan_cut <= 1'b1;
      end

      if (scan_start) begin
        step <= STEP_ISSUE;
        scan_peer <= 6'd0;
        scan_occasion <= next_occasion;
      end else begin
        if (peer_done & ~last_peer) begin
          scan_peer <= scan_peer + 6'd1;
        end
        if (trigger_now & (phase == PHASE_SCAN)) begin
          step <= STEP_ISSUE;
        end else begin
          case (step)
            STEP_ISSUE: begin
              if (scan_issue) begin
                step <= STEP_CFG_WAIT;
              end
            end
            STEP_CFG_WAIT: begin
              if (cfg_seen & due) begin
                step <= STEP_TRACK_WAIT;
              end
            end
            STEP_TRACK_WAIT: begin
              if (load_cfg) begin
                step <= STEP_TRACK_BEAT;
              end else if (track_seen & ~last_peer) begin
                step <= STEP_ISSUE;
              end
            end
            default: begin
              if ((beat_step | start_step) & ~last_peer) begin
                step <= STEP_ISSUE;
              end
            end
          endcase
        end
      end

      // a judging scan starts again from the first peer
      if (report_scan_start) begin
        step <= STEP_ISSUE;
        scan_peer <= 6'd0;
        scan_occasion <= restart_scan ? beat_occasion : run_first[0];
      end

      if (load_cfg) begin
        load_lane <= free_lane;
      end
    end
  end

  // Keep the numbers of the queued starts as runs of consecutive numbers. A
  // start that follows the last queued one extends its run, any other opens
  // a run of its own, and each judging scan takes the first number.
  assign queued = (run_count != 3'd0);
  assign queue_full = (run_count >= 3'(RUNS - 1));
  assign queue_push = start_now & report_pending;

  always_comb begin
    run_first_next = run_first;
    run_last_next = run_last;
    run_count_next = run_count;

    // take the first number for its scan
    if (queue_scan) begin
      if (run_first[0] == run_last[0]) begin
        for (int run = 0; run < RUNS - 1; run++) begin
          run_first_next[run] = run_first[run + 1];
          run_last_next[run] = run_last[run + 1];
        end
        run_count_next = run_count - 3'd1;
      end else begin
        run_first_next[0] = run_first[0] + 12'd1;
      end
    end

    // add the start to the last run or open a new one
    run_tail = 2'(run_count_next - 3'd1);
    if (queue_push) begin
      if ((run_count_next != 3'd0) & (beat_occasion == run_last_next[run_tail] + 12'd1)) begin
        run_last_next[run_tail] = beat_occasion;
      end else begin
        run_first_next[2'(run_count_next)] = beat_occasion;
        run_last_next[2'(run_count_next)] = beat_occasion;
        run_count_next = run_count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 3'd0;
    end else begin
      run_count <= run_count_next;
    end
  end

  for (genvar run = 0; run < RUNS; run++) begin : g_run
    always_ff @(posedge clk) begin
      run_first[run] <= run_first_next[run];
      run_last[run] <= run_last_next[run];
    end
  end

  // A scan that starts again while reads of the one before are in flight
  // waits three cycles, so that no late word is taken for its first peer.
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open <= 2'b00;
      settle <= 2'd0;
    end else begin
      reads_open <= {reads_open[0], |context_read};
      if ((scan_start | report_scan_start) & ((|context_read) | (|reads_open))) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Software stores wait from the acceptance of a symbol 0 until its
  // occasion's due peers are judged, also while the ingress holds it for a
  // lane's lead, so that every verdict follows the words stored before it was
  // accepted. A store in the cycle of a start counts as after it.
  assign store_hold = beat_zero | zero_waiting | scan_reporting | queued;

  // Hold what the scan found for the peer and store it a cycle later, which
  // keeps the scan's decision out of the 64 report flags. The report pick
  // waits for a held result.
  assign verdict_now = (cfg_seen & ~due) | track_seen | (beat_step & ~load_track) | start_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_now;
    end
  end

  always_ff @(posedge clk) begin
    verdict_peer <= scan_peer;
    verdict_pending <= track_seen ? (stale_now | (~cfg_double & ~context_double[1] & ~peer_loaded_seen & ~load_cfg))
                                  : ~cfg_seen;
    verdict_error_write <= cfg_seen | track_seen;
    verdict_error <= track_seen & ~stale_now & (cfg_double | context_double[1]);
  end

  // keep a flag for each peer left to report, and clear it as it is reported
  for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[peer] <= 1'b0;
        context_error[peer] <= 1'b0;
      end else if (verdict_valid & (verdict_peer == 6'(peer))) begin
        pending[peer] <= verdict_pending;
        if (verdict_error_write) begin
          context_error[peer] <= verdict_error;
        end
      end else if ((report_fire & (report_peer_held == 6'(peer)))
                   | ((phase == PHASE_RELEASE0) & ~report_pending)) begin
        pending[peer] <= 1'b0;
        context_error[peer] <= 1'b0;
      end
    end
  end

  // follow each lane from load to its stored write-back
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_freed_each[lane] = (lane_state[lane] == LANE_STORED) & lane_free_seen[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_fresh[lane] <= 1'b0;
      end else if (start_now & ~report_pending) begin
        lane_fresh[lane] <= (lane_state[lane] == LANE_LOADED);
      end else if (queue_scan) begin
        lane_fresh[lane] <= 1'b0;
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
            if (writeback_seen & (writeback_seen_peer == lane_peer[lane])) begin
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
