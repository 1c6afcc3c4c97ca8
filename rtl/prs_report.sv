// Return sink, report table and report stream
module prs_report
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,

  // head of the return chain
  input  logic        chain_valid,
  input  logic [1:0]  chain_kind,
  input  logic [63:0] chain_data,
  output logic        chain_take,

  // dropped and context-error reports
  input  logic        assign_valid,
  input  logic [63:0] assign_word,
  output logic        assign_ready,
  input  logic        assign_held,

  // lane write-back to ctx_track
  output logic        wb_valid,
  output logic [5:0]  wb_peer,
  output logic [63:0] wb_word,
  input  logic        wb_ready,

  // profile beats
  output logic        profile_valid,
  output logic        profile_last,
  input  logic        profile_ready,
  output logic        engine_report,

  // software read of the report table
  input  logic        table_read,
  input  logic [5:0]  table_peer,
  output logic [63:0] table_word,

  // report stream
  output logic        m_rpt_tvalid,
  input  logic        m_rpt_tready,
  output logic [63:0] m_rpt_tdata,
  output logic        m_rpt_tlast,

  output logic        report_event,
  output logic        empty
);

  localparam int DEPTH = 16;

  logic [63:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        space;
  logic        write;
  logic [63:0] write_word;
  logic        out_load;
  logic        out_clk;
  logic        chain_report;
  logic        chain_writeback;
  logic        wb_clk;
  logic [63:0] wb_encoded;

  // split the chain by beat kind
  assign chain_report = chain_valid & (chain_kind == RET_REPORT);
  assign chain_writeback = chain_valid & (chain_kind == RET_WRITEBACK);
  assign profile_valid = chain_valid & chain_kind[1];
  assign profile_last = (chain_kind == RET_PROFILE_LAST);

  // The assigner's reports go first. Engine reports wait in the chain for
  // as long as the assigner holds judged reports, because it offers them
  // only every third cycle.
  assign space = ~count[4];
  assign assign_ready = space;
  assign write = space & (assign_valid | (chain_report & ~assign_held));
  assign write_word = assign_valid ? assign_word : chain_data;
  assign engine_report = space & ~assign_valid & ~assign_held & chain_report;
  assign report_event = write;

  always_comb begin
    case (chain_kind)
      RET_REPORT: chain_take = engine_report;
      RET_WRITEBACK: chain_take = chain_writeback & ~wb_valid;
      default: chain_take = chain_valid & profile_ready;
    endcase
  end

  // encode a write-back and hold it until the context stores it
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= (wb_valid & ~wb_ready) | (chain_writeback & ~wb_valid);
    end
  end

  prs_clock_gate u_wb_gate (
    .clk      (clk),
    .enable   (chain_writeback & ~wb_valid),
    .test_en  (test_en),
    .gated_clk(wb_clk)
  );

  prs_secded_encode u_wb_encode (
    .data(chain_data[56:0]),
    .word(wb_encoded)
  );

  always_ff @(posedge wb_clk) begin
    wb_peer <= chain_data[62:57];
    wb_word <= wb_encoded;
  end

  // write every report into the table at its peer
  prs_regfile_64x64 u_table (
    .clk         (clk),
    .test_scan_en(test_en),
    .read_en     (table_read),
    .read_addr   (table_peer),
    .read_data   (table_word),
    .write_en    (clear_active | write),
    .write_addr  (clear_active ? clear_address : write_word[5:0]),
    .write_data  (clear_active ? 64'd0 : write_word)
  );

  // queue reports for the stream
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    prs_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (write & (write_pointer == 4'(index))),
      .test_en  (test_en),
      .gated_clk(entry_clk[index])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= write_word;
    end

    assign entry[index] = word;
  end

  assign out_load = (count != 5'd0) & (~m_rpt_tvalid | m_rpt_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      m_rpt_tvalid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= read_pointer + 4'(out_load);
      count <= count + 5'(write) - 5'(out_load);
      m_rpt_tvalid <= out_load | (m_rpt_tvalid & ~m_rpt_tready);
    end
  end

  // present the oldest report from a port register
  prs_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load | rst),
    .test_en  (test_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      m_rpt_tdata <= 64'd0;
    end else begin
      m_rpt_tdata <= entry[read_pointer];
    end
  end

  assign m_rpt_tlast = m_rpt_tvalid;
  assign empty = (count == 5'd0) & ~m_rpt_tvalid;

endmodule
