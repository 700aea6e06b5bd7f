// Two-source event merge: the first source up to its end marker, then the second
// The first source's end marker is absorbed, and its counts are added into
// the second source's end marker. In the cycle that absorbs it, the second
// source can already give an entry, so the hand-over costs no cycle.
module tmc_merge_select
  import tmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               room,
  input  logic               first_valid,
  input  logic               first_end,
  input  logic [ENTRY_W-1:0] first_entry,
  output logic               first_ready,
  input  logic               second_valid,
  input  logic               second_end,
  input  logic [ENTRY_W-1:0] second_entry,
  output logic               second_take,
  output logic               out_valid,
  output logic               out_end,
  output logic [ENTRY_W-1:0] out_entry
);

  function automatic logic [COUNT_W-1:0] add_saturated(input logic [COUNT_W-1:0] a, input logic [COUNT_W-1:0] b);
    logic [COUNT_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  logic                   second_turn;
  logic                   first_take;
  logic [2*COUNT_W-1:0]   held_counts;
  logic [2*COUNT_W-1:0]   first_counts;
  logic                   first_end_taken;
  logic                   second_allowed;
  logic [2*COUNT_W-1:0]   end_counts;

  assign first_ready = !second_turn && room;
  assign first_take = first_ready && first_valid;
  assign first_end_taken = first_take && first_end;
  assign second_allowed = second_turn || first_end_taken;
  assign second_take = second_allowed && room && second_valid;

  // end marker counts
  assign first_counts = first_end_taken ? first_entry[2*COUNT_W-1:0] : held_counts;
  assign end_counts[COUNT_W-1:0] = add_saturated(first_counts[COUNT_W-1:0], second_entry[COUNT_W-1:0]);
  assign end_counts[2*COUNT_W-1:COUNT_W] = add_saturated(first_counts[2*COUNT_W-1:COUNT_W], second_entry[2*COUNT_W-1:COUNT_W]);

  // output entry
  assign out_valid = (first_take && !first_end) || second_take;
  assign out_end = second_take && second_end;

  always_comb begin
    out_entry = first_entry;
    if (second_take) begin
      out_entry = second_end ? {{(ENTRY_W - 2 * COUNT_W){1'b0}}, end_counts} : second_entry;
    end
  end

  // source state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_turn <= 1'b0;
    end else if (second_take && second_end) begin
      second_turn <= 1'b0;
    end else if (first_end_taken) begin
      second_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_end_taken) begin
      held_counts <= first_entry[2*COUNT_W-1:0];
    end
  end

endmodule
