// Peer context store with SEC-DED
module prs_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // clear after reset
  input  logic        clear_active,
  input  logic [5:0]  clear_address,

  // assigner reads, one bit for each file
  input  logic [1:0]  assign_read,
  input  logic [5:0]  assign_peer,
  output logic [1:0]  assign_valid,
  output logic [1:0]  assign_double,
  output logic [56:0] assign_cfg_data,
  output logic [56:0] assign_track_data,

  // software read
  input  logic        sw_read_request,
  input  logic        sw_read_file,
  input  logic [5:0]  sw_read_peer,
  output logic        sw_read_done,
  output logic [63:0] sw_read_word,
  output logic        sw_read_double,

  // software write
  input  logic        sw_write_request,
  input  logic        sw_write_file,
  input  logic [5:0]  sw_write_peer,
  input  logic [63:0] sw_write_word,
  input  logic        sw_write_busy,
  input  logic        sw_cfg_held,
  input  logic        sw_cfg_running,
  input  logic        sw_store_hold,
  output logic        sw_cfg_wait,
  output logic        sw_write_done,
  output logic        sw_write_refused,

  // lane write-back into ctx_track
  input  logic        wb_valid,
  input  logic [5:0]  wb_peer,
  input  logic [63:0] wb_word,
  output logic        wb_ready,

  // stores other than clear and correction
  output logic [1:0]  store_fire,
  output logic [5:0]  store_peer_cfg,
  output logic [5:0]  store_peer_track,

  // errors found by any read
  output logic [1:0]  single_event,
  output logic [1:0]  double_event,
  output logic [5:0]  event_peer_cfg,
  output logic [5:0]  event_peer_track
);

  localparam logic [1:0] TAG_ASSIGN = 2'd0;
  localparam logic [1:0] TAG_SOFTWARE = 2'd1;
  localparam logic [1:0] TAG_SCRUB = 2'd2;
  localparam int SCRUB_INTERVAL_BITS = 12;

  logic [SCRUB_INTERVAL_BITS-1:0] scrub_timer;
  logic [1:0]  scrub_pending;
  logic [5:0]  scrub_address [2];
  logic        sw_read_inflight;

  logic [1:0]  issue_valid;
  logic [1:0]  issue_tag [2];
  logic [5:0]  issue_address [2];

  logic [1:0]  stage1_valid;
  logic [1:0]  stage1_tag [2];
  logic [5:0]  stage1_address [2];
  logic [1:0]  stage1_cancel;
  logic [1:0]  stage2_valid;
  logic [1:0]  stage2_tag [2];
  logic [5:0]  stage2_address [2];
  logic [1:0]  stage2_cancel;
  logic [1:0]  stage3_valid;
  logic [1:0]  stage3_tag [2];
  logic [5:0]  stage3_address [2];
  logic [1:0]  stage3_cancel;
  logic [63:0] stage3_word [2];
  logic [1:0]  stage3_single;
  logic [1:0]  stage3_double;

  logic [63:0] read_data [2];
  logic [63:0] decoded_word [2];
  logic [1:0]  decoded_single;
  logic [1:0]  decoded_double;

  logic [1:0]  correction;
  logic [1:0]  sw_write_grant;
  logic        sw_write_refuse;
  logic [1:0]  sw_result;
  logic        wb_grant;
  logic [1:0]  write_enable;
  logic [5:0]  write_address [2];
  logic [63:0] write_word [2];
  logic [5:0]  store_address [2];

  // request a scrub read of each file at every timer wrap
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_timer <= '0;
    end else if (!clear_active) begin
      scrub_timer <= scrub_timer + 1'b1;
    end
  end

  for (genvar file = 0; file < 2; file++) begin : g_file

    // pick one read: assigner, then software, then scrub
    always_comb begin
      issue_valid[file] = 1'b0;
      issue_tag[file] = TAG_SCRUB;
      issue_address[file] = scrub_address[file];
      if (!clear_active) begin
        if (assign_read[file]) begin
          issue_valid[file] = 1'b1;
          issue_tag[file] = TAG_ASSIGN;
          issue_address[file] = assign_peer;
        end else if (sw_read_request & ~sw_read_inflight & (sw_read_file == 1'(file))) begin
          issue_valid[file] = 1'b1;
          issue_tag[file] = TAG_SOFTWARE;
          issue_address[file] = sw_read_peer;
        end else if (scrub_pending[file]) begin
          issue_valid[file] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        scrub_pending[file] <= 1'b0;
        scrub_address[file] <= 6'd0;
      end else if (issue_valid[file] & (issue_tag[file] == TAG_SCRUB)) begin
        scrub_pending[file] <= 1'b0;
        scrub_address[file] <= scrub_address[file] + 6'd1;
      end else if (scrub_timer == '1) begin
        scrub_pending[file] <= 1'b1;
      end
    end

    // the register file and the register beside it
    prs_regfile_64x64 u_file (
      .clk         (clk),
      .test_scan_en(test_en),
      .read_en     (issue_valid[file]),
      .read_addr   (issue_address[file]),
      .read_data   (read_data[file]),
      .write_en    (write_enable[file]),
      .write_addr  (write_address[file]),
      .write_data  (write_word[file])
    );

    // Follow each read to its decoded word. A store to the same address
    // after the read was issued cancels the correction of that read.
    always_ff @(posedge clk) begin
      if (rst | clear_active) begin
        stage1_valid[file] <= 1'b0;
        stage2_valid[file] <= 1'b0;
        stage3_valid[file] <= 1'b0;
      end else begin
        stage1_valid[file] <= issue_valid[file];
        stage2_valid[file] <= stage1_valid[file];
        stage3_valid[file] <= stage2_valid[file];
      end
    end

    always_ff @(posedge clk) begin
      stage1_tag[file] <= issue_tag[file];
      stage1_address[file] <= issue_address[file];
      stage1_cancel[file] <= store_fire[file] & (store_address[file] == issue_address[file]);
      stage2_tag[file] <= stage1_tag[file];
      stage2_address[file] <= stage1_address[file];
      stage2_cancel[file] <= stage1_cancel[file] | (store_fire[file] & (store_address[file] == stage1_address[file]));
      stage3_tag[file] <= stage2_tag[file];
      stage3_address[file] <= stage2_address[file];
      stage3_cancel[file] <= stage2_cancel[file] | (store_fire[file] & (store_address[file] == stage2_address[file]));
    end

    prs_secded_decode u_decode (
      .word     (read_data[file]),
      .corrected(decoded_word[file]),
      .single   (decoded_single[file]),
      .double   (decoded_double[file])
    );

    always_ff @(posedge clk) begin
      stage3_word[file] <= decoded_word[file];
      stage3_single[file] <= decoded_single[file];
      stage3_double[file] <= decoded_double[file];
    end

    // Write back a corrected word unless a store overtook it. A write-back
    // waiting in its register for the same word counts as a store.
    assign correction[file] = stage3_valid[file] & stage3_single[file] & ~stage3_cancel[file]
                              & ~((file == 1) & wb_valid & (wb_peer == stage3_address[file]));

    // choose the write: clear, correction, lane write-back, software
    always_comb begin
      write_enable[file] = 1'b1;
      write_address[file] = stage3_address[file];
      write_word[file] = stage3_word[file];
      store_fire[file] = 1'b0;
      store_address[file] = sw_write_peer;
      if (clear_active) begin
        write_address[file] = clear_address;
        write_word[file] = 64'd0;
      end else if (correction[file]) begin
        write_address[file] = stage3_address[file];
      end else if ((file == 1) & wb_valid) begin
        write_address[file] = wb_peer;
        write_word[file] = wb_word;
        store_fire[file] = 1'b1;
        store_address[file] = wb_peer;
      end else if (sw_write_grant[file]) begin
        write_address[file] = sw_write_peer;
        write_word[file] = sw_write_word;
        store_fire[file] = 1'b1;
      end else begin
        write_enable[file] = 1'b0;
      end
    end

    assign sw_write_grant[file] = sw_write_request & (sw_write_file == 1'(file)) & ~sw_write_refuse & ~sw_cfg_wait
                                  & ~sw_store_hold & ~clear_active & ~correction[file] & ~((file == 1) & wb_valid);
  end

  assign wb_grant = wb_valid & ~clear_active & ~correction[1];
  assign wb_ready = wb_grant;

  // Refuse a track store to a peer that a lane holds, and a configuration
  // store to a peer whose occasion has started. A configuration store to a
  // loaded peer waits until the assigner has released its lane.
  assign sw_write_refuse = sw_write_request & (sw_write_file ? sw_write_busy : sw_cfg_running);
  assign sw_cfg_wait = sw_write_request & ~sw_write_file & sw_cfg_held & ~sw_cfg_running;
  assign sw_write_done = sw_write_refuse | (|sw_write_grant);
  assign sw_write_refused = sw_write_refuse;

  assign store_peer_cfg = store_address[0];
  assign store_peer_track = store_address[1];

  // software reads one word at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      sw_read_inflight <= 1'b0;
    end else if (sw_read_done) begin
      sw_read_inflight <= 1'b0;
    end else if (|{issue_valid[0] & (issue_tag[0] == TAG_SOFTWARE), issue_valid[1] & (issue_tag[1] == TAG_SOFTWARE)}) begin
      sw_read_inflight <= 1'b1;
    end
  end

  // hand results to their requesters
  assign assign_valid[0] = stage3_valid[0] & (stage3_tag[0] == TAG_ASSIGN);
  assign assign_valid[1] = stage3_valid[1] & (stage3_tag[1] == TAG_ASSIGN);
  assign assign_double = stage3_double;
  assign assign_cfg_data = stage3_word[0][56:0];
  assign assign_track_data = stage3_word[1][56:0];

  assign sw_result[0] = stage3_valid[0] & (stage3_tag[0] == TAG_SOFTWARE);
  assign sw_result[1] = stage3_valid[1] & (stage3_tag[1] == TAG_SOFTWARE);
  assign sw_read_done = |sw_result;
  assign sw_read_word = sw_result[1] ? stage3_word[1] : stage3_word[0];
  assign sw_read_double = sw_result[1] ? stage3_double[1] : stage3_double[0];

  // report errors of every read
  assign single_event = stage3_valid & stage3_single;
  assign double_event = stage3_valid & stage3_double;
  assign event_peer_cfg = stage3_address[0];
  assign event_peer_track = stage3_address[1];

endmodule
