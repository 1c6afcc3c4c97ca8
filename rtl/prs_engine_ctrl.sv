// Pilica-PRS engine control
module prs_engine_ctrl
  import prs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // lanes
  input  logic [LANES_PER_ENGINE-1:0]             lane_loaded,
  input  logic [LANES_PER_ENGINE-1:0]             lane_running,
  input  logic [LANES_PER_ENGINE-1:0]             lane_ingest_done,
  input  logic [LANES_PER_ENGINE-1:0]             lane_ingest_abort,
  input  logic [LANES_PER_ENGINE-1:0]             lane_aborted,
  input  logic [LANES_PER_ENGINE-1:0][5:0]        lane_peer,
  input  logic [LANES_PER_ENGINE-1:0][11:0]       lane_occasion,
  input  logic [LANES_PER_ENGINE-1:0][7:0]        lane_threshold,
  input  logic [LANES_PER_ENGINE-1:0]             lane_profile_select,
  input  logic [LANES_PER_ENGINE-1:0][56:0]       lane_track_word,
  output logic [LANES_PER_ENGINE-1:0]             lane_clear,
  output logic [LANES_PER_ENGINE-1:0]             lane_idle,

  // IFFT
  output logic                                    ifft_start,
  input  logic                                    ifft_done,
  output logic [LANES_PER_ENGINE-1:0]             ifft_owner,

  // search and profile readout
  output logic                                    search_start,
  output logic [7:0]                              search_threshold,
  input  logic                                    search_busy,
  input  logic                                    search_done,
  input  logic                                    search_found,
  input  logic [17:0]                             search_delay,
  input  logic [15:0]                             search_peak,
  input  logic [9:0]                              search_noise_floor,
  output logic                                    profile_start,
  input  logic                                    profile_valid,
  output logic                                    profile_ready,
  input  logic [63:0]                             profile_data,
  input  logic                                    profile_last,
  output logic [LANES_PER_ENGINE-1:0]             search_owner,

  // next return beat, taken whenever beat_valid is high
  input  logic                                    beat_allowed,
  output logic                                    beat_valid,
  output logic [1:0]                              beat_kind,
  output logic [63:0]                             beat_data
);

  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_SEARCH = 3'd1;
  localparam logic [2:0] JOB_REPORT = 3'd2;
  localparam logic [2:0] JOB_WRITEBACK = 3'd3;
  localparam logic [2:0] JOB_PROFILE = 3'd4;

  logic [LANES_PER_ENGINE-1:0] pending;
  logic [LANES_PER_ENGINE-1:0] ifft_head;
  logic                        ifft_take;
  logic                        ifft_busy;
  logic [LANES_PER_ENGINE-1:0] search_head;
  logic                        search_take;
  logic [2:0]                  job;
  logic [LANES_PER_ENGINE-1:0] abort_pending;
  logic [LANES_PER_ENGINE-1:0] abort_head;
  logic                        abort_take;
  logic                        owner_aborted;

  logic [5:0]                  owner_peer;
  logic [11:0]                 owner_occasion;
  logic                        owner_profile_select;
  logic [56:0]                 owner_track_word;
  logic [63:0]                 report_word;
  logic                        last_beat;

  // track lanes from ingest to their last return beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~lane_clear) | lane_ingest_done | lane_ingest_abort;
    end
  end

  assign lane_idle = ~lane_loaded & ~lane_running & ~pending & ~lane_ingest_done & ~lane_ingest_abort;

  // An aborted lane skips the IFFT and the search and returns only its
  // write-back, ahead of any lane waiting for the search.
  assign abort_head = abort_pending & ~(abort_pending - 1'b1);
  assign abort_take = (job == JOB_IDLE) && (abort_pending != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= '0;
    end else begin
      abort_pending <= (abort_pending & ~(abort_take ? abort_head : '0)) | lane_ingest_abort;
    end
  end

  // queue finished lanes for the IFFT
  prs_lane_queue #(
    .LANES(LANES_PER_ENGINE)
  ) u_ifft_queue (
    .clk   (clk),
    .rst   (rst),
    .arrive(lane_ingest_done),
    .take  (ifft_take),
    .head  (ifft_head)
  );

  assign ifft_take = !ifft_busy && (ifft_head != '0);

  // hand the IFFT one buffer at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_busy <= 1'b0;
      ifft_start <= 1'b0;
      ifft_owner <= '0;
    end else begin
      ifft_start <= ifft_take;
      if (ifft_take) begin
        ifft_busy <= 1'b1;
        ifft_owner <= ifft_head;
      end else if (ifft_done) begin
        ifft_busy <= 1'b0;
        ifft_owner <= '0;
      end
    end
  end

  // queue transformed lanes for the search
  prs_lane_queue #(
    .LANES(LANES_PER_ENGINE)
  ) u_search_queue (
    .clk   (clk),
    .rst   (rst),
    .arrive(ifft_done ? ifft_owner : '0),
    .take  (search_take),
    .head  (search_head)
  );

  assign search_take = (job == JOB_IDLE) && !abort_take && !search_busy && (search_head != '0);

  // select the fields of the lane being searched
  always_comb begin
    search_threshold = '0;
    owner_peer = '0;
    owner_occasion = '0;
    owner_profile_select = 1'b0;
    owner_track_word = '0;
    owner_aborted = 1'b0;
    for (int i = 0; i < LANES_PER_ENGINE; i++) begin
      if (search_owner[i]) begin
        search_threshold = search_threshold | lane_threshold[i];
        owner_peer = owner_peer | lane_peer[i];
        owner_occasion = owner_occasion | lane_occasion[i];
        owner_profile_select = owner_profile_select | lane_profile_select[i];
        owner_track_word = owner_track_word | lane_track_word[i];
        owner_aborted = owner_aborted | lane_aborted[i];
      end
    end
  end

  // format the report word
  assign report_word = {search_found ? STATUS_FOUND : STATUS_NO_PATH,
                        search_noise_floor,
                        search_peak,
                        search_delay,
                        owner_occasion,
                        owner_peer};

  // offer the next beat of the job while the return port allows it
  always_comb begin
    beat_valid = 1'b0;
    beat_kind = RET_REPORT;
    beat_data = report_word;
    case (job)
      JOB_REPORT: begin
        beat_valid = beat_allowed;
      end
      JOB_WRITEBACK: begin
        beat_valid = beat_allowed;
        beat_kind = RET_WRITEBACK;
        beat_data = {1'b0, owner_peer, owner_track_word};
      end
      JOB_PROFILE: begin
        beat_valid = beat_allowed && profile_valid;
        beat_kind = profile_last ? RET_PROFILE_LAST : RET_PROFILE;
        beat_data = profile_data;
      end
      default: begin
        beat_valid = 1'b0;
      end
    endcase
  end

  assign profile_ready = beat_allowed && (job == JOB_PROFILE);
  assign last_beat = beat_valid && ((job == JOB_WRITEBACK && (!owner_profile_select || owner_aborted))
                                   || (job == JOB_PROFILE && profile_last));

  // search one lane, then return its beats
  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
      search_start <= 1'b0;
      search_owner <= '0;
      profile_start <= 1'b0;
      lane_clear <= '0;
    end else begin
      search_start <= 1'b0;
      profile_start <= 1'b0;
      lane_clear <= '0;
      case (job)
        JOB_IDLE: begin
          if (abort_take) begin
            job <= JOB_WRITEBACK;
            search_owner <= abort_head;
          end else if (search_take) begin
            job <= JOB_SEARCH;
            search_start <= 1'b1;
            search_owner <= search_head;
          end
        end
        JOB_SEARCH: begin
          if (search_done) begin
            job <= JOB_REPORT;
          end
        end
        JOB_REPORT: begin
          if (beat_valid) begin
            job <= JOB_WRITEBACK;
          end
        end
        default: begin
          if (last_beat) begin
            job <= JOB_IDLE;
            lane_clear <= search_owner;
            search_owner <= '0;
          end else if (job == JOB_WRITEBACK && beat_valid) begin
            job <= JOB_PROFILE;
            profile_start <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
