// AXI4-Lite slave and configuration registers
module prs_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // core domain
  input  logic        core_rst,
  input  logic        core_ready,
  output logic        request,
  output logic        op_write,
  output logic [12:0] op_address,
  output logic [31:0] op_wdata,
  output logic [3:0]  op_wstrb,
  output logic [31:0] staging,
  output logic [63:0] inject,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_data,
  input  logic [7:0]  causes,

  output logic        enable
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5331;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CORE,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        irq_raised;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_address;
  logic [15:0] ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        read_start;
  logic        write_start;
  logic        start;
  logic [15:0] address;
  logic        local_access;
  logic        local_error;
  logic [31:0] local_data;
  logic        staging_write;
  logic        inject_clear;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_status_next;
  logic [7:0]  irq_enable_next;
  logic        address_clk;
  logic        data_clk;
  logic        op_clk;
  logic        staging_clk;
  logic [31:0] strobe_mask;

  // Drop READY, VALID and irq at the ports as soon as the reset asserts. The
  // registers behind them clear only at the next edge, and a handshake taken
  // then would be lost. Inside, the registers alone decide, since the reset
  // overrides whatever they take in that cycle.
  assign s_axil_awready = aw_ready & ~rst;
  assign s_axil_wready = w_ready & ~rst;
  assign s_axil_arready = ar_ready & ~rst;
  assign s_axil_bvalid = b_valid & ~rst;
  assign s_axil_rvalid = r_valid & ~rst;
  assign irq = irq_raised & ~rst;

  // hold each channel until the access starts
  assign aw_take = s_axil_awvalid & aw_ready;
  assign w_take = s_axil_wvalid & w_ready;
  assign ar_take = s_axil_arvalid & ar_ready;
  assign read_start = (state == STATE_IDLE) & ar_held;
  assign write_start = (state == STATE_IDLE) & aw_held & w_held & ~ar_held;
  assign start = read_start | write_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_held <= aw_take | (aw_held & ~write_start);
      w_held <= w_take | (w_held & ~write_start);
      ar_held <= ar_take | (ar_held & ~read_start);
      aw_ready <= ~(aw_take | (aw_held & ~write_start));
      w_ready <= ~(w_take | (w_held & ~write_start));
      ar_ready <= ~(ar_take | (ar_held & ~read_start));
    end
  end

  prs_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (aw_take | ar_take),
    .test_en  (test_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (aw_take) begin
      aw_address <= s_axil_awaddr;
    end
    if (ar_take) begin
      ar_address <= s_axil_araddr;
    end
  end

  prs_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (w_take),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data <= s_axil_wdata;
    w_strobe <= s_axil_wstrb;
  end

  // keep the access steady for the core domain
  assign address = read_start ? ar_address : aw_address;

  prs_clock_gate u_op_gate (
    .clk      (clk),
    .enable   (start),
    .test_en  (test_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= write_start;
    op_address <= address[12:0];
    op_wdata <= w_data;
    op_wstrb <= w_strobe;
  end

  // serve the configuration registers here and send the rest to the core
  assign strobe_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  always_comb begin
    local_access = 1'b1;
    local_error = 1'b0;
    local_data = 32'd0;
    staging_write = 1'b0;
    if (address[15:13] != 3'd0) begin
      local_error = 1'b1;
    end else if (address[12:6] == 7'd0) begin
      case (address[5:2])
        4'd0: local_data = ID_VALUE;
        4'd1: local_data = {31'd0, enable};
        4'd4: local_data = {24'd0, irq_status};
        4'd5: local_data = {24'd0, irq_enable};
        4'd6: local_data = inject[31:0];
        4'd7: local_data = inject[63:32];
        default: local_access = 1'b0;
      endcase
    end else if (address[12:2] == 11'h010) begin
      local_access = 1'b0;
    end else if ((address[12:10] == 3'b010) & write_start & ~address[2]) begin
      local_error = ~core_ready | (w_strobe != 4'hF);
      staging_write = ~local_error;
    end else if ((address[12:10] != 3'b010) & (address[12:9] != 4'b0110) & (address[12:11] != 2'b10)) begin
      local_error = 1'b1;
    end else begin
      local_access = 1'b0;
    end
  end

  prs_clock_gate u_staging_gate (
    .clk      (clk),
    .enable   (start & staging_write),
    .test_en  (test_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= w_data;
  end

  // configuration registers
  assign inject_clear = (state == STATE_CORE) & (request == core_ack) & op_write & ~core_error
                        & (op_address[12:10] == 3'b010) & op_address[2];

  always_comb begin
    irq_status_next = irq_status | causes;
    irq_enable_next = irq_enable;
    if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd4) & w_strobe[0]) begin
      irq_status_next = (irq_status & ~w_data[7:0]) | causes;
    end
    if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd5) & w_strobe[0]) begin
      irq_enable_next = w_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      inject <= 64'd0;
      irq_raised <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_raised <= |(irq_status_next & irq_enable_next);
      if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd1) & w_strobe[0]) begin
        enable <= w_data[0];
      end
      if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd6)) begin
        inject[31:0] <= (inject[31:0] & ~strobe_mask) | (w_data & strobe_mask);
      end
      if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd7)) begin
        inject[63:32] <= (inject[63:32] & ~strobe_mask) | (w_data & strobe_mask);
      end
      if (inject_clear) begin
        inject <= 64'd0;
      end
    end
  end

  // Toggle the request for a core access. While either domain is in reset
  // the request follows the acknowledge, so no stale access is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= core_ack;
    end else if (core_rst) begin
      request <= 1'b0;
    end else if (start & ~local_access) begin
      request <= ~request;
    end
  end

  // answer on the B or R channel
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      b_valid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      r_valid <= 1'b0;
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start & local_access) begin
            state <= STATE_RESPOND;
            b_valid <= write_start;
            r_valid <= read_start;
            s_axil_bresp <= local_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rresp <= local_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= (read_start & ~local_error) ? local_data : 32'd0;
          end else if (start) begin
            state <= STATE_CORE;
          end
        end
        STATE_CORE: begin
          if (request == core_ack) begin
            state <= STATE_RESPOND;
            b_valid <= op_write;
            r_valid <= ~op_write;
            s_axil_bresp <= core_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rresp <= core_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= op_write ? 32'd0 : core_data;
          end
        end
        default: begin
          if (b_valid & s_axil_bready) begin
            b_valid <= 1'b0;
            state <= STATE_IDLE;
          end
          if (r_valid & s_axil_rready) begin
            r_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
