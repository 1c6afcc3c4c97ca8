// Return chain stage beside one engine
module prs_return_tap #(
  parameter logic [1:0] ENGINE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // engine return port
  input  logic        ret_valid,
  input  logic [1:0]  ret_kind,
  input  logic [63:0] ret_data,
  output logic        ret_ready,

  // from the stage to the east
  input  logic        up_valid,
  input  logic [1:0]  up_kind,
  input  logic [63:0] up_data,
  input  logic [1:0]  up_engine,
  output logic        up_take,

  // to the stage to the west
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [63:0] out_data,
  output logic [1:0]  out_engine,
  input  logic        out_take
);

  logic [1:0]  entry_kind [2];
  logic [63:0] entry_data [2];
  logic [1:0]  entry_clk;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_previous;
  logic        local_valid;
  logic        local_pop;
  logic        lock_local;
  logic        lock_up;
  logic        last_up;
  logic        can_local;
  logic        can_up;
  logic        pick_up;
  logic        load;
  logic [1:0]  pick_kind;
  logic        data_clk;

  // store every beat the engine presents, each entry on its own gated clock
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    prs_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (ret_valid & (write_pointer == 1'(entry))),
      .test_en  (test_en),
      .gated_clk(entry_clk[entry])
    );

    logic [1:0]  kind;
    logic [63:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      kind <= ret_kind;
      data <= ret_data;
    end

    assign entry_kind[entry] = kind;
    assign entry_data[entry] = data;
  end

  assign local_valid = (count != 2'd0);
  assign count_next = count + 2'(ret_valid) - 2'(local_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ ret_valid;
      read_pointer <= read_pointer ^ local_pop;
      count <= count_next;
    end
  end

  // Grant ready only while the buffer can still take the two beats that the
  // engine may send after seeing ready fall.
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      ret_ready <= (3'(count_next) + 3'(ret_ready) + 3'(ready_previous)) <= 3'd1;
      ready_previous <= ret_ready;
    end
  end

  // choose a source, keeping a profile together
  assign can_local = local_valid & ~lock_up;
  assign can_up = up_valid & ~lock_local;
  assign pick_up = can_up & (~can_local | ~last_up);
  assign load = ~out_valid & (can_local | can_up);
  assign up_take = load & pick_up;
  assign local_pop = load & ~pick_up;
  assign pick_kind = pick_up ? up_kind : entry_kind[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_local <= 1'b0;
      lock_up <= 1'b0;
      last_up <= 1'b0;
    end else if (load) begin
      last_up <= pick_up;
      lock_local <= ~pick_up & (pick_kind == 2'd2);
      lock_up <= pick_up & (pick_kind == 2'd2);
    end
  end

  // forward one beat every other cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_take);
    end
  end

  prs_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_kind <= pick_kind;
    out_data <= pick_up ? up_data : entry_data[read_pointer];
    out_engine <= pick_up ? up_engine : ENGINE;
  end

endmodule
