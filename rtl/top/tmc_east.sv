// East end: row merge, duplicate filter, trailer and output registers
// The lower row's chain goes first, then the upper row's, whose final end
// marker carries the slice counts of the whole event and becomes the trailer.
// The filter keeps a map of the track IDs sent in the event and drops a
// candidate whose ID is already in it. The ingress counts of each event wait
// in a small FIFO until its trailer.
module tmc_east
  import tmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               out_clear_n,
  input  logic               lower_valid,
  input  logic               lower_end,
  input  logic [ENTRY_W-1:0] lower_entry,
  output logic               lower_ready,
  input  logic               upper_valid,
  input  logic               upper_end,
  input  logic [ENTRY_W-1:0] upper_entry,
  output logic               upper_ready,
  input  logic               count_push,
  input  logic [31:0]        count_data,
  output logic               trailer_sent,
  output logic               cand_valid,
  output logic               cand_first,
  output logic               cand_last,
  output logic [127:0]       cand_data
);

  localparam int COUNT_DEPTH = 4;

  logic               merged_valid;
  logic               merged_end;
  logic [ENTRY_W-1:0] merged_entry;
  logic               filter_valid;
  logic               filter_end;
  logic [ENTRY_W-1:0] filter_entry;
  logic [7:0]         track_id;
  logic [255:0]       sent_map;
  logic               seen;
  logic               send_candidate;
  logic               send_trailer;
  logic               duplicate;
  logic [8:0]         candidate_count;
  logic [7:0]         duplicate_count;
  logic [15:0]        event_number;
  logic               started;
  logic [31:0]        ingress_counts;
  logic [127:0]       word;
  logic               next_valid;
  logic [127:0]       data_q;

  // row merge
  tmc_merge_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .room         (1'b1),
    .first_valid  (lower_valid),
    .first_end    (lower_end),
    .first_entry  (lower_entry),
    .first_ready  (lower_ready),
    .second_valid (upper_valid),
    .second_end   (upper_end),
    .second_entry (upper_entry),
    .second_take  (upper_ready),
    .out_valid    (merged_valid),
    .out_end      (merged_end),
    .out_entry    (merged_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_end <= merged_end;
    filter_entry <= merged_entry;
  end

  // duplicate filter
  assign track_id = filter_entry[ENTRY_ID_LSB +: TRACK_ID_W];
  assign seen = sent_map[track_id];
  assign send_candidate = filter_valid && !filter_end && !seen;
  assign duplicate = filter_valid && !filter_end && seen;
  assign send_trailer = filter_valid && filter_end;

  always_ff @(posedge clk) begin
    if (!rst_n || send_trailer) begin
      sent_map <= '0;
      candidate_count <= '0;
      duplicate_count <= '0;
      started <= 1'b0;
    end else begin
      if (send_candidate) begin
        sent_map[track_id] <= 1'b1;
        candidate_count <= candidate_count + 9'd1;
        started <= 1'b1;
      end
      if (duplicate && duplicate_count != 8'hff) begin
        duplicate_count <= duplicate_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_number <= '0;
    end else if (send_trailer) begin
      event_number <= event_number + 16'd1;
    end
  end

  // ingress counts per event
  tmc_flop_fifo #(
    .WIDTH   (32),
    .DEPTH   (COUNT_DEPTH),
    .PTR_W   (2),
    .COUNT_W (3)
  ) u_count_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (count_push),
    .push_data (count_data),
    .pop       (send_trailer),
    .head      (ingress_counts),
    .empty     (),
    .full      (),
    .count     ()
  );

  // output word
  always_comb begin
    if (filter_end) begin
      word = {KIND_TRAILER, event_number, candidate_count, 45'b0, duplicate_count, ingress_counts[31:16], filter_entry[15:8], filter_entry[7:0], ingress_counts[15:0]};
    end else begin
      word = {KIND_CANDIDATE, filter_entry[ENTRY_W-1:62], 25'b0, filter_entry[61:50], 2'b0, filter_entry[49:36],
              2'b0, filter_entry[35:22], 2'b0, filter_entry[21:0]};
    end
  end

  assign next_valid = send_candidate || send_trailer;

  // output registers
  // Valid, first and last also clear asynchronously on the cold reset, so the
  // east link sees no beat while the core clock is stopped.
  always_ff @(posedge clk or negedge out_clear_n) begin
    if (!out_clear_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= next_valid;
      cand_first <= next_valid && !started;
      cand_last <= send_trailer;
    end
  end

  // Data is cleared with valid so that the port needs no gate after the
  // register. Only the cold reset leaves it stale, while the clock is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (next_valid) begin
      data_q <= word;
    end else begin
      data_q <= '0;
    end
  end

  assign cand_data = data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_sent <= 1'b0;
    end else begin
      trailer_sent <= send_trailer;
    end
  end

endmodule
