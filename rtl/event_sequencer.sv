// Event sequencer

module event_sequencer
  import jet_finder_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] word_valid,
  input  logic [1:0] word_start,
  output logic [1:0] accept,
  output logic       event_open,
  output logic [8:0] event_cycle,
  output logic       event_hold,
  output logic       clear_pending,
  output logic       clearing,
  output logic [6:0] clear_address,
  output logic       event_increment,
  output logic [1:0] track_increment,
  output logic [1:0] input_drop_increment,
  output logic [1:0] refused_increment
);

  // The words in the input registers arrived one cycle earlier, so an event
  // judges its own words in cycles 1 to 478 and the window closes there.
  localparam int WINDOW_LAST = EVENT_CYCLES;
  localparam int ARRIVAL_JUDGED_LAST = ARRIVAL_LAST + 1;

  // From cycle L + 18 the event has sent its results, so a start on a lane
  // that did not join it opens the next event, and the lanes realign after
  // a missed start.
  localparam int REOPEN_FIRST = RESULT_FIRST + RESULT_WORDS;
  localparam int REOPEN_JUDGED_FIRST = REOPEN_FIRST + 1;

  // time base
  logic window_q;
  logic event_open_q;
  logic [8:0] event_cycle_q;
  logic arrival_open_q;
  logic reopen_q;

  // lanes and tracks of the open event
  logic [1:0] joined_q;
  logic [1:0] refused_q;
  logic [8:0] track_count_q;

  // bank clear
  logic clear_pending_q;
  logic clearing_q;
  logic [6:0] clear_address_q;

  // counter increments
  logic event_increment_q;
  logic [1:0] track_increment_q;
  logic [1:0] input_drop_increment_q;
  logic [1:0] refused_increment_q;

  logic [1:0] valid;
  logic [1:0] start;
  logic opening;
  logic [1:0] joined;
  logic [1:0] refused;
  logic [8:0] track_count;
  logic window_end;
  logic arrival_open;
  logic [1:0] refuse;
  logic [1:0] member;
  logic [1:0] dropped;
  logic full;
  logic last_track;

  // ignore the inputs while the banks clear
  assign valid = word_valid & {2{!clear_pending_q && !clearing_q}};
  assign start = valid & word_start;

  // judge the starts
  assign opening = start != 2'b00 && (!window_q || (reopen_q && (start & ~joined_q) != 2'b00));
  assign joined = opening ? 2'b00 : joined_q;
  assign refused = opening ? 2'b00 : refused_q;
  assign track_count = opening ? 9'd0 : track_count_q;
  assign arrival_open = opening || (window_q && arrival_open_q);
  assign refuse = start & (joined | {2{!arrival_open}});

  // judge the words, lane 0 first
  assign member = valid
                & ~refuse
                & ~refused
                & (joined | start)
                & {2{arrival_open}};
  assign full = track_count == 9'(MAX_TRACKS);
  assign last_track = track_count == 9'(MAX_TRACKS - 1);
  assign accept[0] = member[0] && !full;
  assign accept[1] = member[1] && !full && !(accept[0] && last_track);
  assign dropped = valid & ~accept;

  // Hold the configuration from the opening word to the last result word. The
  // hold ends in cycle L + 18 itself, so that a set that waited for the end of
  // the event is active for a start that opens the next event in that cycle.
  assign event_hold = opening || (event_open_q && !reopen_q && event_cycle_q != 9'(REOPEN_FIRST));

  // Check that the reopening is allowed whenever the count passes cycle 458
  // The hold above then needs no term for the cycles after 458.
  reopen_after_hold_check: assert property (@(posedge clk) disable iff (reset) event_cycle_q == 9'(REOPEN_FIRST + 1) |-> reopen_q);
  assign window_end = window_q && event_cycle_q == 9'(WINDOW_LAST);

  // run the event time base
  always_ff @(posedge clk) begin
    if (reset) begin
      window_q <= 1'b0;
      event_open_q <= 1'b0;
      event_cycle_q <= 9'd0;
      arrival_open_q <= 1'b0;
      reopen_q <= 1'b0;
    end else if (opening) begin
      window_q <= 1'b1;
      event_open_q <= 1'b1;
      event_cycle_q <= 9'd2;
      arrival_open_q <= 1'b1;
      reopen_q <= 1'b0;
    end else if (window_q) begin
      event_cycle_q <= event_cycle_q + 9'd1;
      if (event_cycle_q == 9'(ARRIVAL_JUDGED_LAST)) begin
        arrival_open_q <= 1'b0;
      end
      if (event_cycle_q == 9'(REOPEN_JUDGED_FIRST - 1)) begin
        reopen_q <= 1'b1;
      end
      if (event_cycle_q == 9'(EVENT_CYCLES - 1)) begin
        event_open_q <= 1'b0;
      end
      if (window_end) begin
        window_q <= 1'b0;
        reopen_q <= 1'b0;
      end
    end
  end

  // track the lanes and the track count
  always_ff @(posedge clk) begin
    if (reset || (window_end && !opening)) begin
      joined_q <= 2'b00;
      refused_q <= 2'b00;
      track_count_q <= 9'd0;
    end else begin
      joined_q <= joined | (start & {2{arrival_open}});
      refused_q <= refused | refuse;
      track_count_q <= track_count + 9'(accept[0]) + 9'(accept[1]);
    end
  end

  // Start the clear at the first normal edge, so that it runs in the 128
  // cycles from that edge on and the words of the 128th are judged after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending_q <= 1'b1;
      clearing_q <= 1'b0;
      clear_address_q <= 7'd0;
    end else if (clear_pending_q) begin
      clear_pending_q <= 1'b0;
      clearing_q <= 1'b1;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'(CLEAR_CYCLES - 1)) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // register the counter increments
  always_ff @(posedge clk) begin
    if (reset) begin
      event_increment_q <= 1'b0;
      track_increment_q <= 2'd0;
      input_drop_increment_q <= 2'd0;
      refused_increment_q <= 2'd0;
    end else begin
      event_increment_q <= opening;
      track_increment_q <= 2'(accept[0]) + 2'(accept[1]);
      input_drop_increment_q <= 2'(dropped[0]) + 2'(dropped[1]);
      refused_increment_q <= 2'(refuse[0]) + 2'(refuse[1]);
    end
  end

  assign event_open = event_open_q;
  assign event_cycle = event_cycle_q;
  assign clear_pending = clear_pending_q;
  assign clearing = clearing_q;
  assign clear_address = clear_address_q;
  assign event_increment = event_increment_q;
  assign track_increment = track_increment_q;
  assign input_drop_increment = input_drop_increment_q;
  assign refused_increment = refused_increment_q;

endmodule
