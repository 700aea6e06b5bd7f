// Cleaner with the claim table of the event's tracks. Each lane result is
// matched against the table at every station in one cycle. When another
// track already holds the stub, the smaller distance keeps it, then the lower
// slot, and the other track loses that station for good. Slots are given in
// arrival order, so the lower slot is also the lower track ID.
module tmc_cleaner
  import tmc_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  test_mode,
  input  logic                                                  result_valid,
  input  logic [4:0]                                            result_slot,
  input  logic [33:0]                                           result_track,
  input  logic [STATIONS-1:0]                                   result_claim,
  input  logic [STATIONS-1:0][4:0]                              result_distance,
  input  logic [STATIONS-1:0][STUB_INDEX_W-1:0]                 result_index,
  input  logic [STATIONS-1:0][5:0]                              result_difference,
  input  logic [STATIONS-1:0][7:0]                              result_stub_id,
  input  logic                                                  clear,
  output logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0]             claim,
  output logic [TRACKS_PER_SLICE-1:0][33:0]                     track,
  output logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][5:0]        difference,
  output logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][7:0]        stub_id
);

  logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][4:0]               distance;
  logic [TRACKS_PER_SLICE-1:0][STATIONS-1:0][STUB_INDEX_W-1:0]  index;
  logic [STATIONS-1:0]                                          keep;
  logic [STATIONS-1:0][TRACKS_PER_SLICE-1:0]                    lose;

  // match, compare and decide per station
  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic [TRACKS_PER_SLICE-1:0] hit;
    logic [TRACKS_PER_SLICE-1:0] holder_better;

    for (genvar i = 0; i < TRACKS_PER_SLICE; i++) begin : g_holder
      assign hit[i] = claim[i][s] && (index[i][s] == result_index[s]);
      /* verilator lint_off CMPCONST */
      assign holder_better[i] = (distance[i][s] < result_distance[s]) ||
                                ((distance[i][s] == result_distance[s]) && (5'(i) < result_slot));
      /* verilator lint_on CMPCONST */
    end

    assign keep[s] = result_claim[s] && ((hit & holder_better) == '0);
    assign lose[s] = result_claim[s] ? (hit & ~holder_better) : '0;
  end

  // table entries, data written once per event through the entry's clock gate
  for (genvar i = 0; i < TRACKS_PER_SLICE; i++) begin : g_entry
    logic                                   entry_clk;
    logic [STATIONS-1:0]                    entry_claim;
    logic [STATIONS-1:0]                    entry_lost;
    logic [33:0]                            entry_track;
    logic [STATIONS-1:0][4:0]               entry_distance;
    logic [STATIONS-1:0][STUB_INDEX_W-1:0]  entry_index;
    logic [STATIONS-1:0][5:0]               entry_difference;
    logic [STATIONS-1:0][7:0]               entry_stub_id;

    for (genvar s = 0; s < STATIONS; s++) begin : g_lost
      assign entry_lost[s] = lose[s][i];
    end

    // claim bits
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        entry_claim <= '0;
      end else if (result_valid && (result_slot == 5'(i))) begin
        entry_claim <= keep;
      end else if (result_valid) begin
        entry_claim <= entry_claim & ~entry_lost;
      end
    end

    assign claim[i] = entry_claim;

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid && (result_slot == 5'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_track <= result_track;
      entry_distance <= result_distance;
      entry_index <= result_index;
      entry_difference <= result_difference;
      entry_stub_id <= result_stub_id;
    end

    assign track[i] = entry_track;
    assign distance[i] = entry_distance;
    assign index[i] = entry_index;
    assign difference[i] = entry_difference;
    assign stub_id[i] = entry_stub_id;
  end

endmodule
