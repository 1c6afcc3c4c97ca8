// Occasion drain for the COMPLETE interrupt
module prs_complete
  import prs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // occasion starts and what may still produce a report or a profile
  input  logic             occasion_start,
  input  logic [11:0]      start_occasion,
  input  logic [LANES-1:0] lanes_busy,
  input  logic             reports_due,
  input  logic             report_empty,
  input  logic             profile_busy,

  output logic             drained,
  output logic [11:0]      complete_occasion,
  output logic             complete_valid
);

  logic waiting;

  // drain once every started occasion's reports and profile are out
  assign drained = waiting & ~|lanes_busy & ~reports_due & report_empty & ~profile_busy;

  // An occasion that starts in the drain cycle belongs to the next drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= occasion_start | (waiting & ~drained);
    end
  end

  // keep the latest started occasion of each drain
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_occasion <= 12'd0;
      complete_valid <= 1'b0;
    end else if (drained) begin
      complete_occasion <= start_occasion;
      complete_valid <= 1'b1;
    end
  end

endmodule
