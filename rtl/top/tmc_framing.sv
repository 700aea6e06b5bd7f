// Event framing on the six west streams
// An event opens on a common first, a cycle in which all six streams show a
// beat with first set, and closes when every stream has shown its last. Any
// other first closes an open event with the beats it already has and is a
// framing error, and beats are then discarded until the next common first.
module tmc_framing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] beat_valid,
  input  logic [5:0] beat_first,
  input  logic [5:0] beat_last,
  output logic [5:0] accept,
  output logic       event_first,
  output logic       event_done,
  output logic [2:0] error_count
);

  logic       open;
  logic [5:0] done;
  logic [5:0] firsts;
  logic       any_first;
  logic       common_first;
  logic [5:0] continuing;
  logic [5:0] done_after;
  logic [5:0] stray;

  assign firsts = beat_valid & beat_first;
  assign any_first = |firsts;
  assign common_first = &firsts;

  // beats of the open event
  assign continuing = (open && !any_first) ? (beat_valid & ~done) : 6'b0;
  assign done_after = done | (continuing & beat_last);

  assign accept = common_first ? beat_valid : continuing;
  assign event_first = common_first;
  assign event_done = open && (any_first || (&done_after));

  // errors
  // A common first that closes an incomplete event counts once. Otherwise
  // every stray first and every beat after its stream's last counts.
  assign stray = common_first ? 6'b0 : (firsts | (open ? (beat_valid & done) : 6'b0));

  always_comb begin
    error_count = 3'(open && common_first && !(&done));
    for (int s = 0; s < 6; s++) begin
      error_count = error_count + 3'(stray[s]);
    end
  end

  // event state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      done <= '0;
    end else if (common_first) begin
      open <= 1'b1;
      done <= beat_last;
    end else if (event_done) begin
      open <= 1'b0;
      done <= '0;
    end else begin
      done <= done_after;
    end
  end

endmodule
