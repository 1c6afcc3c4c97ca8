// Memory clear after a core reset
module prs_memory_clear (
  input  logic       clk,
  input  logic       rst,
  output logic       clear_active,
  output logic [7:0] clear_address,
  output logic       ready
);

  logic [8:0] count;

  // walk all 256 addresses once, then report ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
    end else if (!count[8]) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= count[8];
    end
  end

  assign clear_active = ~count[8];
  assign clear_address = count[7:0];

endmodule
