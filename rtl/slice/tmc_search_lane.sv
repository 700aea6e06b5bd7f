// Search lane. It fetches a track, projects it to the four stations one per
// cycle, and then reads the two bins of each station's window through the bank
// arbiters, keeping the best matching stub per station. A track starts at a
// window boundary on the station whose slot the lane holds and ends at the
// last cycle of a window, so each lane hands over at most one result per window.
module tmc_search_lane
  import tmc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [1:0]                                   window,
  input  logic [1:0]                                   phase,
  input  logic [STATIONS-1:0][7:0]                     coefficient,
  input  logic [STATIONS-1:0][7:0][WINDOW_W-1:0]       window_width,
  input  logic [STATIONS-1:0][LOCAL_BINS-1:0][2:0]     word_count,

  // track fetch
  output logic                                         fetch_request,
  input  logic                                         dispatch_grant,
  input  logic                                         fetch_valid,
  input  logic [47:0]                                  fetch_data,

  // bank requests
  output logic                                         request_even,
  output logic                                         request_odd,
  output logic [STATIONS-1:0]                          request_stations,
  output logic [4:0]                                   address_even,
  output logic [4:0]                                   address_odd,
  input  logic                                         grant_even,
  input  logic                                         grant_odd,
  input  logic [STATIONS-1:0][63:0]                    even_data,
  input  logic [STATIONS-1:0][63:0]                    odd_data,

  // result
  output logic                                         result_valid,
  output logic [4:0]                                   result_slot,
  output logic [33:0]                                  result_track,
  output logic [STATIONS-1:0]                          result_claim,
  output logic [STATIONS-1:0][4:0]                     result_distance,
  output logic [STATIONS-1:0][STUB_INDEX_W-1:0]        result_index,
  output logic [STATIONS-1:0][5:0]                     result_difference,
  output logic [STATIONS-1:0][7:0]                     result_stub_id
);

  localparam int STUB_POS_LSB = STUB_PHI_LSB;

  // track fetch and projection

  typedef enum logic [1:0] {
    FETCH_EMPTY,
    FETCH_WAIT,
    FETCH_PROJECT,
    FETCH_READY
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         load;

  // track buffer word: slot, local phi, pt bin, curvature, phi, owner, ID
  logic [47:0]  track_word;
  logic [4:0]   track_slot;
  logic [8:0]   track_local_phi;
  logic [2:0]   track_pt;
  logic [9:0]   track_curvature;

  assign track_slot = track_word[47:43];
  assign track_local_phi = track_word[42:34];
  assign track_pt = track_word[33:31];
  assign track_curvature = track_word[30:21];

  assign fetch_request = (fetch_state == FETCH_EMPTY);

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      track_word <= fetch_data;
    end
  end

  // multiply, one station per cycle, in two halves of the curvature
  logic               multiply_active;
  logic [1:0]         multiply_station;
  logic               factor_valid;
  logic [1:0]         factor_station;
  logic [7:0]         factor;
  logic               partial_valid;
  logic [1:0]         partial_station;
  logic signed [13:0] partial_low;
  logic signed [12:0] partial_high;
  logic               product_valid;
  logic [1:0]         product_station;
  logic signed [17:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_active <= 1'b0;
      multiply_station <= '0;
      factor_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (fetch_valid) begin
        multiply_active <= 1'b1;
        multiply_station <= '0;
      end else if (multiply_active) begin
        multiply_station <= multiply_station + 2'd1;
        if (multiply_station == 2'd3) begin
          multiply_active <= 1'b0;
        end
      end
      factor_valid <= multiply_active;
      partial_valid <= factor_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    factor_station <= multiply_station;
    factor <= coefficient[multiply_station];
    partial_station <= factor_station;
    partial_low <= $signed(factor) * $signed({1'b0, track_curvature[4:0]});
    partial_high <= $signed(factor) * $signed(track_curvature[9:5]);
    product_station <= partial_station;
    product <= 18'(partial_high) * 18'sd32 + 18'(partial_low);
  end

  // clamp the shift to one bin and add it to the local phi
  logic signed [11:0]  shift_wide;
  logic signed [6:0]   shift;
  logic                projection_valid;
  logic [1:0]          projection_station;
  logic signed [10:0]  projection;
  logic [WINDOW_W-1:0] projection_window;

  assign shift_wide = 12'(product >>> 6);

  assign shift = (shift_wide > 12'(MAX_SHIFT)) ? 7'(MAX_SHIFT) :
                 (shift_wide < -12'(MAX_SHIFT)) ? -7'(MAX_SHIFT) :
                 shift_wide[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
    end else begin
      projection_valid <= product_valid;
    end
  end

  logic [7:0][WINDOW_W-1:0] station_window;

  assign station_window = window_width[product_station];

  always_ff @(posedge clk) begin
    projection_station <= product_station;
    projection <= $signed({2'b00, track_local_phi}) + 11'(shift);
    projection_window <= station_window[track_pt];
  end

  // the projected bin and its neighbour on the nearer side
  logic signed [5:0] lower_bin;
  logic              bins_valid;
  logic [1:0]        bins_station;
  logic              bins_void;
  logic [2:0]        bins_even;
  logic [2:0]        bins_odd;

  assign lower_bin = projection[10:5] - (projection[4] ? 6'sd0 : 6'sd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_valid <= 1'b0;
    end else begin
      bins_valid <= projection_valid;
    end
  end

  always_ff @(posedge clk) begin
    bins_station <= projection_station;
    bins_void <= (lower_bin < 6'sd0) || (lower_bin > 6'sd14);
    bins_even <= lower_bin[3:1] + {2'd0, lower_bin[0]};
    bins_odd <= lower_bin[3:1];
  end

  // next track, filled one station per cycle
  logic [STATIONS-1:0][10:0]         next_projection;
  logic [STATIONS-1:0][WINDOW_W-1:0] next_window;
  logic [STATIONS-1:0][2:0]          next_address_even;
  logic [STATIONS-1:0][2:0]          next_address_odd;
  logic [STATIONS-1:0][2:0]          next_count_even;
  logic [STATIONS-1:0][2:0]          next_count_odd;

  logic [LOCAL_BINS-1:0][2:0] station_count;

  assign station_count = word_count[bins_station];

  always_ff @(posedge clk) begin
    if (projection_valid) begin
      next_projection[projection_station] <= projection;
      next_window[projection_station] <= projection_window;
    end
    if (bins_valid) begin
      next_address_even[bins_station] <= bins_even;
      next_address_odd[bins_station] <= bins_odd;
      next_count_even[bins_station] <= bins_void ? 3'd0 : station_count[{bins_even, 1'b0}];
      next_count_odd[bins_station] <= bins_void ? 3'd0 : station_count[{bins_odd, 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_EMPTY;
    end else begin
      case (fetch_state)
        FETCH_EMPTY: begin
          if (dispatch_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (fetch_valid) begin
            fetch_state <= FETCH_PROJECT;
          end
        end
        FETCH_PROJECT: begin
          if (bins_valid && (bins_station == 2'd3)) begin
            fetch_state <= FETCH_READY;
          end
        end
        default: begin
          if (load) begin
            fetch_state <= FETCH_EMPTY;
          end
        end
      endcase
    end
  end

  // bank reads of the current track

  logic                              active;
  logic                              busy;
  logic [1:0]                        station;
  logic [2:0]                        stations_left;
  logic [2:0]                        pointer_even;
  logic [2:0]                        pointer_odd;
  logic [STATIONS-1:0][10:0]         current_projection;
  logic [STATIONS-1:0][WINDOW_W-1:0] current_window;
  logic [STATIONS-1:0][2:0]          current_address_even;
  logic [STATIONS-1:0][2:0]          current_address_odd;
  logic [STATIONS-1:0][2:0]          current_count_even;
  logic [STATIONS-1:0][2:0]          current_count_odd;
  logic [4:0]                        current_slot;
  logic [33:0]                       current_track;
  logic [4:0]                        finished_slot;
  logic [33:0]                       finished_track;
  logic [4:0]                        draining_slot;
  logic [33:0]                       draining_track;

  logic [2:0]          remaining_even;
  logic [2:0]          remaining_odd;
  logic [STATIONS-1:0] station_select;
  logic [1:0]          start_station;
  logic [1:0]          following_station;
  logic                own_slot;
  logic                station_done;
  logic                reads_done;
  logic                reads_surely_done;
  logic                finish;

  // The remaining word counts of the station are kept in their own registers
  // so that the path from request through arbiter and grant back into the
  // lane stays short.
  assign request_even = busy && (remaining_even != 3'd0);
  assign request_odd = busy && (remaining_odd != 3'd0);
  assign request_stations = busy ? station_select : '0;
  assign address_even = {current_address_even[station], pointer_even[1:0]};
  assign address_odd = {current_address_odd[station], pointer_odd[1:0]};

  assign station_done = ((remaining_even == 3'd0) || ((remaining_even == 3'd1) && grant_even)) &&
                        ((remaining_odd == 3'd0) || ((remaining_odd == 3'd1) && grant_odd));
  assign reads_done = !busy || (station_done && (stations_left == 3'd1));

  // In its own slot the lane is granted whenever it asks, which decides the
  // end of the track from registers alone and keeps the grants off the load path.
  assign own_slot = (station == window + 2'(LANE));
  assign reads_surely_done = !busy || ((stations_left == 3'd1) && (remaining_even <= 3'd1) && (remaining_odd <= 3'd1) &&
                                       (own_slot || ((remaining_even == 3'd0) && (remaining_odd == 3'd0))));

  // tracks end and start on the last cycle of a window
  assign finish = active && (phase == 2'd3) && reads_surely_done;
  assign load = (phase == 2'd3) && (!active || reads_surely_done) && (fetch_state == FETCH_READY);
  assign start_station = window + 2'd1 + 2'(LANE);
  assign following_station = station + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      busy <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
      busy <= 1'b1;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (reads_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station <= '0;
      station_select <= '0;
      stations_left <= '0;
      pointer_even <= '0;
      pointer_odd <= '0;
      remaining_even <= '0;
      remaining_odd <= '0;
    end else if (load) begin
      station <= start_station;
      station_select <= 4'b0001 << start_station;
      stations_left <= 3'd4;
      pointer_even <= '0;
      pointer_odd <= '0;
      remaining_even <= next_count_even[start_station];
      remaining_odd <= next_count_odd[start_station];
    end else if (busy && station_done) begin
      station <= following_station;
      station_select <= {station_select[2:0], station_select[3]};
      stations_left <= stations_left - 3'd1;
      pointer_even <= '0;
      pointer_odd <= '0;
      remaining_even <= current_count_even[following_station];
      remaining_odd <= current_count_odd[following_station];
    end else begin
      pointer_even <= pointer_even + {2'd0, grant_even};
      pointer_odd <= pointer_odd + {2'd0, grant_odd};
      remaining_even <= remaining_even - {2'd0, grant_even};
      remaining_odd <= remaining_odd - {2'd0, grant_odd};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_projection <= next_projection;
      current_window <= next_window;
      current_address_even <= next_address_even;
      current_address_odd <= next_address_odd;
      current_count_even <= next_count_even;
      current_count_odd <= next_count_odd;
      current_slot <= track_slot;
      current_track <= track_word[33:0];
    end
    if (finish) begin
      finished_slot <= current_slot;
      finished_track <= current_track;
    end
  end

  // read pipeline: grant, issue, memory, difference, best of four, merge

  // issue stage, while the arbiters hold the read addresses
  logic                 issued_even;
  logic                 issued_odd;
  logic                 issued_end;
  logic [1:0]           issued_station;
  logic [1:0]           issued_word_even;
  logic [1:0]           issued_word_odd;
  logic [2:0]           issued_bin_even;
  logic [2:0]           issued_bin_odd;
  logic [10:0]          issued_projection;
  logic [WINDOW_W-1:0]  issued_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_even <= 1'b0;
      issued_odd <= 1'b0;
      issued_end <= 1'b0;
    end else begin
      issued_even <= grant_even;
      issued_odd <= grant_odd;
      issued_end <= finish;
    end
  end

  always_ff @(posedge clk) begin
    issued_station <= station;
    issued_word_even <= pointer_even[1:0];
    issued_word_odd <= pointer_odd[1:0];
    issued_bin_even <= current_address_even[station];
    issued_bin_odd <= current_address_odd[station];
    issued_projection <= current_projection[station];
    issued_window <= current_window[station];
  end

  // memory stage, while the banks read
  logic                 memory_even;
  logic                 memory_odd;
  logic                 memory_end;
  logic [1:0]           memory_station;
  logic [1:0]           memory_word_even;
  logic [1:0]           memory_word_odd;
  logic [2:0]           memory_address_even;
  logic [2:0]           memory_address_odd;
  logic [10:0]          memory_projection;
  logic [WINDOW_W-1:0]  memory_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_even <= 1'b0;
      memory_odd <= 1'b0;
      memory_end <= 1'b0;
    end else begin
      memory_even <= issued_even;
      memory_odd <= issued_odd;
      memory_end <= issued_end;
    end
  end

  always_ff @(posedge clk) begin
    memory_station <= issued_station;
    memory_word_even <= issued_word_even;
    memory_word_odd <= issued_word_odd;
    memory_address_even <= issued_bin_even;
    memory_address_odd <= issued_bin_odd;
    memory_projection <= issued_projection;
    memory_window <= issued_window;
  end

  // bank data of the station, stubs A and B of the even and the odd word
  logic [3:0]                     read_valid;
  logic [3:0][4:0]                read_position;
  logic [3:0][7:0]                read_id;
  logic [3:0][STUB_INDEX_W-1:0]   read_index;
  logic [3:0][3:0]                read_bin;

  logic [1:0][31:0] even_word;
  logic [1:0][31:0] odd_word;

  assign even_word = even_data[memory_station];
  assign odd_word = odd_data[memory_station];

  for (genvar k = 0; k < 4; k++) begin : g_read
    logic [31:0] stub;

    if (k < 2) begin : g_even
      assign stub = even_word[k];
      assign read_valid[k] = stub[STUB_VALID] && memory_even;
      assign read_bin[k] = {memory_address_even, 1'b0};
      assign read_index[k] = {read_bin[k], memory_word_even, 1'(k % 2)};
    end else begin : g_odd
      assign stub = odd_word[k - 2];
      assign read_valid[k] = stub[STUB_VALID] && memory_odd;
      assign read_bin[k] = {memory_address_odd, 1'b1};
      assign read_index[k] = {read_bin[k], memory_word_odd, 1'(k % 2)};
    end

    assign read_position[k] = stub[STUB_POS_LSB +: 5];
    assign read_id[k] = stub[STUB_ID_LSB +: 8];
  end

  logic [3:0]                     compare_valid;
  logic [3:0][4:0]                compare_position;
  logic [3:0][7:0]                compare_id;
  logic [3:0][STUB_INDEX_W-1:0]   compare_index;
  logic                           compare_end;
  logic [1:0]                     compare_station;
  logic [10:0]                    compare_projection;
  logic [WINDOW_W-1:0]            compare_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_end <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_end <= memory_end;
    end
  end

  always_ff @(posedge clk) begin
    compare_position <= read_position;
    compare_id <= read_id;
    compare_index <= read_index;
    compare_station <= memory_station;
    compare_projection <= memory_projection;
    compare_window <= memory_window;
  end

  // phi difference and window test of each stub
  logic [3:0]                     match;
  logic [3:0][4:0]                distance;
  logic [3:0][5:0]                difference;

  for (genvar k = 0; k < 4; k++) begin : g_compare
    logic signed [11:0] stub_phi;
    logic signed [11:0] above;
    logic signed [11:0] below;
    logic        [11:0] magnitude;

    assign stub_phi = $signed({3'b000, compare_index[k][STUB_INDEX_W-1 -: 4], compare_position[k]});
    assign above = stub_phi - 12'($signed(compare_projection));
    assign below = 12'($signed(compare_projection)) - stub_phi;
    assign magnitude = above[11] ? below : above;
    assign match[k] = compare_valid[k] && (magnitude <= {7'd0, compare_window});
    assign distance[k] = magnitude[4:0];
    assign difference[k] = above[5:0];
  end

  logic [3:0]                     best_valid;
  logic [3:0][4:0]                best_distance;
  logic [3:0][5:0]                best_difference;
  logic [3:0][7:0]                best_id;
  logic [3:0][STUB_INDEX_W-1:0]   best_index;
  logic                           best_end;
  logic [1:0]                     best_station;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= '0;
      best_end <= 1'b0;
    end else begin
      best_valid <= match;
      best_end <= compare_end;
    end
  end

  always_ff @(posedge clk) begin
    best_distance <= distance;
    best_difference <= difference;
    best_id <= compare_id;
    best_index <= compare_index;
    best_station <= compare_station;
  end

  // best of four, smaller distance first, then lower stub index
  function automatic logic better(
    input logic                    a_valid,
    input logic [4:0]              a_distance,
    input logic [STUB_INDEX_W-1:0] a_index,
    input logic                    b_valid,
    input logic [4:0]              b_distance,
    input logic [STUB_INDEX_W-1:0] b_index
  );
    return a_valid && (!b_valid || ({a_distance, a_index} < {b_distance, b_index}));
  endfunction

  logic [1:0]                     pair_valid;
  logic [1:0][4:0]                pair_distance;
  logic [1:0][5:0]                pair_difference;
  logic [1:0][7:0]                pair_id;
  logic [1:0][STUB_INDEX_W-1:0]   pair_index;
  logic                           winner_valid;
  logic [4:0]                     winner_distance;
  logic [5:0]                     winner_difference;
  logic [7:0]                     winner_id;
  logic [STUB_INDEX_W-1:0]        winner_index;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic upper;

    assign upper = better(best_valid[2 * p + 1], best_distance[2 * p + 1], best_index[2 * p + 1],
                          best_valid[2 * p], best_distance[2 * p], best_index[2 * p]);
    assign pair_valid[p] = upper || best_valid[2 * p];
    assign pair_distance[p] = upper ? best_distance[2 * p + 1] : best_distance[2 * p];
    assign pair_difference[p] = upper ? best_difference[2 * p + 1] : best_difference[2 * p];
    assign pair_id[p] = upper ? best_id[2 * p + 1] : best_id[2 * p];
    assign pair_index[p] = upper ? best_index[2 * p + 1] : best_index[2 * p];
  end

  logic winner_upper;

  assign winner_upper = better(pair_valid[1], pair_distance[1], pair_index[1], pair_valid[0], pair_distance[0], pair_index[0]);
  assign winner_valid = winner_upper || pair_valid[0];
  assign winner_distance = winner_upper ? pair_distance[1] : pair_distance[0];
  assign winner_difference = winner_upper ? pair_difference[1] : pair_difference[0];
  assign winner_id = winner_upper ? pair_id[1] : pair_id[0];
  assign winner_index = winner_upper ? pair_index[1] : pair_index[0];

  logic                           merge_valid;
  logic [4:0]                     merge_distance;
  logic [5:0]                     merge_difference;
  logic [7:0]                     merge_id;
  logic [STUB_INDEX_W-1:0]        merge_index;
  logic                           merge_end;
  logic [1:0]                     merge_station;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_end <= 1'b0;
    end else begin
      merge_valid <= winner_valid;
      merge_end <= best_end;
    end
  end

  always_ff @(posedge clk) begin
    merge_distance <= winner_distance;
    merge_difference <= winner_difference;
    merge_id <= winner_id;
    merge_index <= winner_index;
    merge_station <= best_station;
  end

  // kept stub per station of the track
  logic [STATIONS-1:0]                     kept_valid;
  logic [STATIONS-1:0][4:0]                kept_distance;
  logic [STATIONS-1:0][5:0]                kept_difference;
  logic [STATIONS-1:0][7:0]                kept_id;
  logic [STATIONS-1:0][STUB_INDEX_W-1:0]   kept_index;
  logic [STATIONS-1:0]                     updated_valid;
  logic [STATIONS-1:0][4:0]                updated_distance;
  logic [STATIONS-1:0][5:0]                updated_difference;
  logic [STATIONS-1:0][7:0]                updated_id;
  logic [STATIONS-1:0][STUB_INDEX_W-1:0]   updated_index;

  for (genvar t = 0; t < STATIONS; t++) begin : g_kept
    logic replace;

    assign replace = (merge_station == 2'(t)) &&
                     better(merge_valid, merge_distance, merge_index, kept_valid[t], kept_distance[t], kept_index[t]);
    assign updated_valid[t] = replace || kept_valid[t];
    assign updated_distance[t] = replace ? merge_distance : kept_distance[t];
    assign updated_difference[t] = replace ? merge_difference : kept_difference[t];
    assign updated_id[t] = replace ? merge_id : kept_id[t];
    assign updated_index[t] = replace ? merge_index : kept_index[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (merge_end) begin
      kept_valid <= '0;
    end else begin
      kept_valid <= updated_valid;
    end
  end

  always_ff @(posedge clk) begin
    kept_distance <= updated_distance;
    kept_difference <= updated_difference;
    kept_id <= updated_id;
    kept_index <= updated_index;
  end

  // The read pipeline is five cycles long and a lane can finish a track every
  // four, so the finished track moves to a second register halfway along.
  always_ff @(posedge clk) begin
    if (memory_end) begin
      draining_slot <= finished_slot;
      draining_track <= finished_track;
    end
  end

  // result, taken by the cleaner in the lane's own cycle of the next window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (merge_end) begin
      result_valid <= 1'b1;
    end else if (phase == 2'(LANE + 1)) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_end) begin
      result_slot <= draining_slot;
      result_track <= draining_track;
      result_claim <= updated_valid;
      result_distance <= updated_distance;
      result_index <= updated_index;
      result_difference <= updated_difference;
      result_stub_id <= updated_id;
    end
  end

endmodule
