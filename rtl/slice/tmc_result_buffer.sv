// Result buffer. It takes the finished claim table of an event in one cycle
// and answers each request of the merge stage two cycles later, with the
// next candidate in slot order, then the end marker with the event's counts.
// The copy of the next event waits until the end marker has been sent.
module tmc_result_buffer
  import tmc_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             test_mode,
  input  logic                                             copy,
  input  logic [5:0]                                       track_total,
  input  logic [2:0]                                       min_stations,
  input  logic [15:0]                                      end_counts,
  input  logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0]        claim,
  input  logic [TRACKS_PER_SLICE-1:0][33:0]                track,
  input  logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][5:0]   difference,
  input  logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][7:0]   stub_id,
  output logic                                             free,
  input  logic                                             request,
  output logic                                             res_valid,
  output logic                                             res_end,
  output logic [127:0]                                     res_data
);

  // candidate: pt bin, curvature, phi, ID, station mask, stub ID and difference per station
  localparam int TRACK_LSB = STATIONS * 15;
  localparam int BUFFER_ENTRY_W = TRACK_LSB + TRACK_PT_W + TRACK_CURV_W + PHI_W + TRACK_ID_W;

  logic [TRACKS_PER_SLICE-1:0]              pending;
  logic [TRACKS_PER_SLICE-1:0]              candidate;
  logic [TRACKS_PER_SLICE-1:0][BUFFER_ENTRY_W-1:0] entry;
  logic [15:0]                              counts;
  logic                                     full;
  logic                                     buffer_clk;

  assign free = !full;

  tmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (copy),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    counts <= end_counts;
  end

  // an owned track with enough kept stations gives a candidate
  for (genvar i = 0; i < TRACKS_PER_SLICE; i++) begin : g_entry
    logic [2:0]                  kept;
    logic [BUFFER_ENTRY_W-1:0]   stored;
    logic [STATIONS-1:0][13:0]   station_fields;

    assign kept = {2'd0, claim[i][0]} + {2'd0, claim[i][1]} + {2'd0, claim[i][2]} + {2'd0, claim[i][3]};
    assign candidate[i] = (6'(i) < track_total) && track[i][8] && (kept >= min_stations);

    for (genvar s = 0; s < STATIONS; s++) begin : g_station
      assign station_fields[s] = claim[i][s] ? {stub_id[i][s], difference[i][s]} : 14'd0;
    end

    always_ff @(posedge buffer_clk) begin
      stored <= {track[i][33:9], track[i][7:0], claim[i], station_fields};
    end

    assign entry[i] = stored;
  end

  // pick the next candidate or the end marker
  logic       pick_valid;
  logic       pick_end;
  logic [4:0] pick_slot;
  logic       found;
  logic [4:0] first_slot;

  always_comb begin
    found = 1'b0;
    first_slot = '0;
    for (int i = TRACKS_PER_SLICE - 1; i >= 0; i--) begin
      if (pending[i]) begin
        found = 1'b1;
        first_slot = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      full <= 1'b0;
      pick_valid <= 1'b0;
      pick_end <= 1'b0;
    end else begin
      pick_valid <= request && full;
      pick_end <= request && full && !found;
      if (copy) begin
        pending <= candidate;
        full <= 1'b1;
      end else if (request && full) begin
        if (found) begin
          pending[first_slot] <= 1'b0;
        end else begin
          full <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= first_slot;
  end

  // output register
  logic [BUFFER_ENTRY_W-1:0] picked;
  logic [TRACK_ID_W-1:0]   picked_id;
  logic [PHI_W-1:0]        picked_phi;
  logic [TRACK_CURV_W-1:0] picked_curvature;
  logic [TRACK_PT_W-1:0]   picked_pt;
  logic [127:0]            candidate_word;

  assign picked = entry[pick_slot];
  assign {picked_pt, picked_curvature, picked_phi, picked_id} = picked[BUFFER_ENTRY_W-1:TRACK_LSB];

  assign candidate_word[127:126] = KIND_CANDIDATE;
  assign candidate_word[125:118] = picked_id;
  assign candidate_word[117:106] = picked_phi;
  assign candidate_word[105:96] = picked_curvature;
  assign candidate_word[95:93] = picked_pt;
  assign candidate_word[92:68] = '0;
  assign candidate_word[67:64] = picked[STATIONS * 14 +: STATIONS];

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    assign candidate_word[16 * s + 8 +: 8] = picked[14 * s + 6 +: 8];
    assign candidate_word[16 * s + 6 +: 2] = 2'd0;
    assign candidate_word[16 * s +: 6] = picked[14 * s +: 6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_end <= 1'b0;
    end else begin
      res_valid <= pick_valid;
      res_end <= pick_end;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= pick_end ? {112'd0, counts} : candidate_word;
  end

endmodule
