// Settings and records of the stand-in engines
package stand_in_pkg;

  // cycles from a lane's last symbol to its first return beat
  int unsigned return_delay = 200;

  // let the engines pause between return beats
  bit return_gaps = 1'b0;

  // least cycles from a lane's tracking beat to the symbol 0 it starts on, at the engine's ports
  localparam int LANE_LEAD = 11;

  // least lead seen at a start, and the number of starts
  int lead_least = 1 << 30;
  int unsigned start_count = 0;

  // context beats seen beside the first beat of a symbol 0
  int unsigned context_meetings = 0;

  // tracking words as loaded, by peer, and the number of loads
  logic [56:0] loaded_track [64];
  int unsigned load_count [64];

  // report word of a processed peer
  function automatic logic [63:0] report_of(input logic [5:0] peer, input logic [11:0] occasion,
                                            input logic [7:0] threshold);
    logic [17:0] delay;
    logic [15:0] peak;
    logic [9:0]  noise;
    logic [1:0]  status;
    delay = {6'(peer), occasion};
    peak = {threshold, 2'b00, peer};
    noise = {4'(occasion), peer};
    status = (threshold == 8'hFF) ? 2'd1 : 2'd0;
    if (status == 2'd1) begin
      return {status, noise, 16'd0, 18'd0, occasion, peer};
    end
    return {status, noise, peak, delay, occasion, peer};
  endfunction

  // tracking word a lane writes back
  function automatic logic [56:0] writeback_of(input logic [56:0] track, input logic [11:0] occasion);
    return {5'd0, occasion, 16'(track[39:24] + 16'd7), 24'(track[23:0] + 24'd1)};
  endfunction

  // profile entry of a buffer word position
  function automatic logic [15:0] profile_entry(input logic [5:0] peer, input logic [7:0] word,
                                                input logic [1:0] position);
    return {peer, word, position};
  endfunction

endpackage
