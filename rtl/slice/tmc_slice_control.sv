// Event control of a slice. It follows the event framing into the two
// halves of the banks, starts the search of a half once its event is closed
// and all its tracks are in the track buffer, hands out the track slots to
// the lanes and triggers the copy of the finished claim table.
module tmc_slice_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             event_first,
  input  logic             event_done,
  output logic             beat_accept,
  output logic             beat_half,
  output logic             open_half,
  input  logic [5:0]       closed_tracks,
  input  logic             track_written,
  input  logic             track_written_half,
  input  logic [3:0]       bin_overflow,
  input  logic [1:0]       track_overflow,
  output logic [1:0]       window,
  output logic [1:0]       phase,
  output logic             search_half,
  input  logic [LANES-1:0] fetch_request,
  output logic [LANES-1:0] dispatch_grant,
  output logic             track_read_enable,
  output logic [5:0]       track_read_address,
  output logic [LANES-1:0] fetch_valid,
  input  logic             result_cleaned,
  input  logic             buffer_free,
  output logic             copy,
  output logic [5:0]       track_total,
  output logic [15:0]      end_counts
);

  // slot timer
  logic [3:0] timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      timer <= timer + 4'd1;
    end
  end

  assign window = timer[3:2];
  assign phase = timer[1:0];

  // event framing
  logic event_open;
  logic current_half;
  logic closing;

  assign beat_accept = event_first || event_open;
  assign beat_half = event_first ? !current_half : current_half;
  assign open_half = current_half;
  assign closing = event_done && event_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      current_half <= 1'b1;
    end else begin
      if (event_first) begin
        current_half <= !current_half;
        event_open <= 1'b1;
      end else if (event_done) begin
        event_open <= 1'b0;
      end
    end
  end

  // state of each half
  logic [1:0]      closed;
  logic [1:0][5:0] tracks;
  logic [1:0][5:0] written;
  logic [1:0][7:0] bin_overflows;
  logic [1:0][7:0] track_overflows;
  logic [2:0]      bin_overflow_sum;
  logic [1:0]      track_overflow_sum;
  logic            searching;
  logic [4:0]      next_slot;
  logic [5:0]      dispatched;
  logic [5:0]      cleaned;

  assign bin_overflow_sum = {2'd0, bin_overflow[0]} + {2'd0, bin_overflow[1]} + {2'd0, bin_overflow[2]} + {2'd0, bin_overflow[3]};
  assign track_overflow_sum = {1'b0, track_overflow[0]} + {1'b0, track_overflow[1]};

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       opening;
    logic [7:0] bin_base;
    logic [7:0] track_base;
    logic [8:0] bin_next;
    logic [8:0] track_next;

    assign opening = event_first && (beat_half == 1'(h));
    assign bin_base = opening ? 8'd0 : bin_overflows[h];
    assign track_base = opening ? 8'd0 : track_overflows[h];
    assign bin_next = {1'b0, bin_base} + ((beat_half == 1'(h)) ? {6'd0, bin_overflow_sum} : 9'd0);
    assign track_next = {1'b0, track_base} + ((beat_half == 1'(h)) ? {7'd0, track_overflow_sum} : 9'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[h] <= 1'b0;
        tracks[h] <= '0;
        written[h] <= '0;
        bin_overflows[h] <= '0;
        track_overflows[h] <= '0;
      end else begin
        if (opening) begin
          closed[h] <= 1'b0;
        end else if (closing && (current_half == 1'(h))) begin
          closed[h] <= 1'b1;
        end else if (copy && (search_half == 1'(h))) begin
          closed[h] <= 1'b0;
        end
        if (closing && (current_half == 1'(h))) begin
          tracks[h] <= closed_tracks;
        end
        if (opening) begin
          written[h] <= '0;
        end else if (track_written && (track_written_half == 1'(h))) begin
          written[h] <= written[h] + 6'd1;
        end
        bin_overflows[h] <= bin_next[8] ? 8'hff : bin_next[7:0];
        track_overflows[h] <= track_next[8] ? 8'hff : track_next[7:0];
      end
    end
  end

  // search of one half at a time
  logic start;
  logic dispatch;

  assign start = !searching && closed[search_half] && (written[search_half] == tracks[search_half]);
  assign copy = searching && (cleaned == track_total) && buffer_free;
  assign dispatch = searching && (dispatched != track_total) && (fetch_request != '0);
  assign end_counts = {track_overflows[search_half], bin_overflows[search_half]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_half <= 1'b0;
      track_total <= '0;
      dispatched <= '0;
      cleaned <= '0;
    end else begin
      if (start) begin
        searching <= 1'b1;
        track_total <= tracks[search_half];
        dispatched <= '0;
        cleaned <= '0;
      end else begin
        if (copy) begin
          searching <= 1'b0;
          search_half <= !search_half;
        end
        if (dispatch) begin
          dispatched <= dispatched + 6'd1;
        end
        if (result_cleaned) begin
          cleaned <= cleaned + 6'd1;
        end
      end
    end
  end

  assign next_slot = dispatched[4:0];

  // dispatch to the lowest requesting lane
  always_comb begin
    dispatch_grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (dispatch && fetch_request[l]) begin
        dispatch_grant = '0;
        dispatch_grant[l] = 1'b1;
      end
    end
  end

  // track buffer read, data reaches the lane two cycles later
  logic [LANES-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_read_enable <= 1'b0;
      read_lane <= '0;
      fetch_valid <= '0;
    end else begin
      track_read_enable <= dispatch;
      read_lane <= dispatch_grant;
      fetch_valid <= read_lane;
    end
  end

  always_ff @(posedge clk) begin
    track_read_address <= {search_half, next_slot};
  end

endmodule
