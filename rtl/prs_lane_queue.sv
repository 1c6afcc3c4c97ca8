// Lane queue in order of arrival
module prs_lane_queue #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] arrive,
  input  logic             take,
  output logic [LANES-1:0] head
);

  logic [LANES-1:0] waiting;
  logic [LANES-1:0][LANES-1:0] ahead;

  // mark each new lane behind the lanes already waiting; the lower lane first on a tie
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      ahead <= '0;
    end else begin
      waiting <= (waiting & ~(take ? head : '0)) | arrive;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (i != j) begin
            if (arrive[i] && arrive[j]) begin
              ahead[i][j] <= (i < j);
            end else if (arrive[i]) begin
              ahead[i][j] <= !waiting[j];
            end else if (arrive[j]) begin
              ahead[i][j] <= waiting[i];
            end
          end
        end
      end
    end
  end

  // offer the waiting lane that is ahead of every other waiting lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head[i] = waiting[i];
      for (int j = 0; j < LANES; j++) begin
        if (i != j && waiting[j] && !ahead[i][j]) begin
          head[i] = 1'b0;
        end
      end
    end
  end

endmodule
