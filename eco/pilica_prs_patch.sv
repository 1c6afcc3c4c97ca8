// COMPLETE change on the release 1.1 netlist

// The ECO stage maps this module and splices its cells into the routed top.
// Inputs qn_* are the inverted outputs of the registers they name, and d_* the
// nets at those registers' D pins in release 1.1. Outputs dn_* drive the D pins
// of the changed and new registers, each the old next state corrected only
// where release 1.2 differs.
module pilica_prs_patch (
  // resets and their synchronizers
  input  logic        p_test_mode,
  input  logic        p_rst_n,
  input  logic        p_cfg_rst_n,
  input  logic        qn_core_reset_stage2,
  input  logic        qn_config_reset_stage2,

  // configuration domain
  input  logic [1:0]  qn_csr_state,
  input  logic        qn_csr_aw_held,
  input  logic        qn_csr_w_held,
  input  logic        qn_csr_ar_held,
  input  logic [15:2] qn_csr_aw_address,
  input  logic [15:2] qn_csr_ar_address,
  input  logic        qn_csr_w_data_7,
  input  logic        qn_csr_w_strobe_0,
  input  logic        qn_csr_bvalid,
  input  logic        qn_csr_rvalid,
  input  logic [1:0]  qn_csr_bresp,
  input  logic [1:0]  qn_csr_rresp,
  input  logic [31:0] qn_csr_rdata,
  input  logic        qn_csr_irq_status_7,
  input  logic        qn_csr_irq_enable_7,
  input  logic        d_csr_request,
  input  logic [1:0]  d_csr_state,
  input  logic        d_csr_bvalid,
  input  logic        d_csr_rvalid,
  input  logic [1:0]  d_csr_bresp,
  input  logic [1:0]  d_csr_rresp,
  input  logic [31:0] d_csr_rdata,
  input  logic        d_csr_irq,
  output logic        dn_csr_request,
  output logic [1:0]  dn_csr_state,
  output logic        dn_csr_bvalid,
  output logic        dn_csr_rvalid,
  output logic [1:0]  dn_csr_bresp,
  output logic [1:0]  dn_csr_rresp,
  output logic [31:0] dn_csr_rdata,
  output logic        dn_csr_irq,
  output logic        dn_csr_irq_status_7,
  output logic        dn_csr_irq_enable_7,

  // core domain registers
  input  logic [2:0]  qn_core_state,
  input  logic        qn_csr_request,
  input  logic        qn_core_ack,
  input  logic        qn_ready,
  input  logic [12:2] qn_csr_op_address,
  input  logic        qn_csr_op_write,
  input  logic [11:0] d_core_resp_data_low,
  input  logic        d_core_resp_data_16,
  input  logic        d_core_resp_error,
  output logic [11:0] dn_core_resp_data_low,
  output logic        dn_core_resp_data_16,
  output logic        dn_core_resp_error,

  // drain
  input  logic        d_assigner_started,
  input  logic [11:0] qn_start_occasion,
  input  logic [23:0] qn_lane_state,
  input  logic        qn_report_pending,
  input  logic [4:0]  qn_report_count,
  input  logic        qn_m_rpt_tvalid,
  input  logic        qn_profile_busy,
  input  logic        qn_waiting,
  input  logic [11:0] qn_complete_occasion,
  input  logic        qn_complete_valid,
  input  logic        qn_cause_held_7,
  input  logic        qn_cause_previous_7,
  output logic        dn_waiting,
  output logic [11:0] dn_complete_occasion,
  output logic        dn_complete_valid,
  output logic        dn_cause_held_7,
  output logic        dn_cause_previous_7
);

  logic        core_rst;
  logic        config_rst;
  logic [1:0]  state;
  logic        idle;
  logic        read_start;
  logic        write_start;
  logic [15:2] aw_address;
  logic [15:2] ar_address;
  logic        core_access;
  logic        hold_response;
  logic        irq_status_7;
  logic        irq_enable_7;
  logic        status_next_7;
  logic        enable_next_7;
  logic        causes_7;
  logic [31:0] rdata_local;
  logic        core_start;
  logic        complete_read;
  logic [12:0] complete_word;
  logic [7:0]  lanes_busy;
  logic        drained;

  // resets as the synchronizers give them
  assign core_rst = p_test_mode ? ~p_rst_n : qn_core_reset_stage2;
  assign config_rst = p_test_mode ? ~p_cfg_rst_n : qn_config_reset_stage2;

  // configuration access starts
  assign state = ~qn_csr_state;
  assign idle = (state == 2'd0);
  assign read_start = idle & ~qn_csr_ar_held;
  assign write_start = idle & ~qn_csr_aw_held & ~qn_csr_w_held & qn_csr_ar_held;
  assign aw_address = ~qn_csr_aw_address;
  assign ar_address = ~qn_csr_ar_address;

  // An access to 0x040 goes to the core, where release 1.1 answered SLVERR.
  assign core_access = (read_start & (ar_address == 14'h0010)) | (write_start & (aw_address == 14'h0010));
  assign hold_response = ~config_rst & core_access;
  assign dn_csr_request = d_csr_request ^ (~config_rst & ~core_rst & core_access);
  assign dn_csr_state = hold_response ? 2'd1 : d_csr_state;
  assign dn_csr_bvalid = hold_response ? ~qn_csr_bvalid : d_csr_bvalid;
  assign dn_csr_rvalid = hold_response ? ~qn_csr_rvalid : d_csr_rvalid;
  assign dn_csr_bresp = hold_response ? ~qn_csr_bresp : d_csr_bresp;
  assign dn_csr_rresp = hold_response ? ~qn_csr_rresp : d_csr_rresp;

  // IRQ_STATUS[7] and IRQ_ENABLE[7]
  assign irq_status_7 = ~qn_csr_irq_status_7;
  assign irq_enable_7 = ~qn_csr_irq_enable_7;
  assign causes_7 = ~qn_cause_held_7 | ~qn_cause_previous_7;
  assign status_next_7 = ((write_start & (aw_address == 14'h0004) & ~qn_csr_w_strobe_0)
                          ? (irq_status_7 & qn_csr_w_data_7) : irq_status_7) | causes_7;
  assign enable_next_7 = (write_start & (aw_address == 14'h0005) & ~qn_csr_w_strobe_0) ? ~qn_csr_w_data_7 : irq_enable_7;
  assign dn_csr_irq_status_7 = ~config_rst & status_next_7;
  assign dn_csr_irq_enable_7 = ~config_rst & enable_next_7;
  assign dn_csr_irq = d_csr_irq | (~config_rst & status_next_7 & enable_next_7);

  // read data: bit 7 of IRQ_STATUS and IRQ_ENABLE, and no local answer at 0x040
  always_comb begin
    rdata_local = d_csr_rdata;
    rdata_local[7] = d_csr_rdata[7]
                     | (~config_rst & read_start & (ar_address == 14'h0004) & irq_status_7)
                     | (~config_rst & read_start & (ar_address == 14'h0005) & irq_enable_7);
  end

  assign dn_csr_rdata = hold_response ? ~qn_csr_rdata : rdata_local;

  // core read of COMPLETE_OCCASION
  assign core_start = (~qn_core_state == 3'd0) & (qn_csr_request != qn_core_ack) & ~config_rst;
  assign complete_read = ~core_rst & core_start & ~qn_ready & (~qn_csr_op_address == 11'h010);
  assign complete_word = {~qn_complete_valid, ~qn_complete_occasion};
  assign dn_core_resp_data_low = d_core_resp_data_low | ({12{complete_read & qn_csr_op_write}} & complete_word[11:0]);
  assign dn_core_resp_data_16 = d_core_resp_data_16 | (complete_read & qn_csr_op_write & complete_word[12]);
  assign dn_core_resp_error = d_core_resp_error & ~complete_read;

  // drain of every started occasion
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] lane_state;

    assign lane_state = ~qn_lane_state[3 * lane +: 3];
    assign lanes_busy[lane] = (lane_state == 3'd3) | (lane_state == 3'd4);
  end

  assign drained = ~qn_waiting & ~|lanes_busy & qn_report_pending & (qn_report_count == 5'h1F) & qn_m_rpt_tvalid
                   & qn_profile_busy;
  assign dn_waiting = d_assigner_started | (~core_rst & ~qn_waiting & ~drained);
  assign dn_complete_occasion = core_rst ? 12'd0 : drained ? ~qn_start_occasion : ~qn_complete_occasion;
  assign dn_complete_valid = ~core_rst & (drained | ~qn_complete_valid);
  assign dn_cause_held_7 = ~core_rst & drained;
  assign dn_cause_previous_7 = ~core_rst & ~qn_cause_held_7;

endmodule
