// Merge stage of one slice in a result chain
// Per event the stage passes upstream entries until upstream's end marker,
// then its own slice's entries up to and including the slice's end marker.
// Requests to the slice run ahead into a five-entry buffer, which covers the
// four-cycle request loop, so the stage can switch to its slice and keep one
// entry per cycle. The output is a two-entry skid buffer whose ready is
// registered, so no ready path runs along the chain.
module tmc_merge
  import tmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               up_valid,
  input  logic               up_end,
  input  logic [ENTRY_W-1:0] up_entry,
  output logic               up_ready,
  output logic               res_ready,
  input  logic               res_valid,
  input  logic               res_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               down_valid,
  output logic               down_end,
  output logic [ENTRY_W-1:0] down_entry,
  input  logic               down_ready
);

  localparam int SLICE_DEPTH = 5;

  logic               req_d1;
  logic               req_d2;
  logic               req_d3;
  logic               request;
  logic [3:0]         committed;
  logic               slice_empty;
  logic [2:0]         slice_count;
  logic               slice_end;
  logic [ENTRY_W-1:0] slice_entry;
  logic               slice_take;
  logic               out_full;
  logic               out_empty;
  logic               merged_valid;
  logic               merged_end;
  logic [ENTRY_W-1:0] merged_entry;

  // slice requests
  // A request may go out when the buffer has room for every answer still
  // owed, counting the entry that leaves this cycle.
  assign committed = 4'(slice_count) - 4'(slice_take) + 4'(res_ready) + 4'(req_d1) + 4'(req_d2) + 4'(req_d3);
  assign request = (committed < 4'(SLICE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
      req_d1 <= 1'b0;
      req_d2 <= 1'b0;
      req_d3 <= 1'b0;
    end else begin
      res_ready <= request;
      req_d1 <= res_ready;
      req_d2 <= req_d1;
      req_d3 <= req_d2;
    end
  end

  // slice answers
  // The candidate keeps its defined fields only. The constant ones, the two
  // zero bits of each station field among them, are put back at the east end:
  // the slice drives them from tie cells, so a flop here would have no timed
  // path into it.
  tmc_flop_fifo #(
    .WIDTH   (ENTRY_W + 1),
    .DEPTH   (SLICE_DEPTH),
    .PTR_W   (3),
    .COUNT_W (3)
  ) u_slice_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (res_valid),
    .push_data ({res_end, res_data[125:93], res_data[67:56], res_data[53:40], res_data[37:24], res_data[21:0]}),
    .pop       (slice_take),
    .head      ({slice_end, slice_entry}),
    .empty     (slice_empty),
    .full      (),
    .count     (slice_count)
  );

  // source selection
  tmc_merge_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .room         (!out_full),
    .first_valid  (up_valid),
    .first_end    (up_end),
    .first_entry  (up_entry),
    .first_ready  (up_ready),
    .second_valid (!slice_empty),
    .second_end   (slice_end),
    .second_entry (slice_entry),
    .second_take  (slice_take),
    .out_valid    (merged_valid),
    .out_end      (merged_end),
    .out_entry    (merged_entry)
  );

  // output skid buffer
  tmc_flop_fifo #(
    .WIDTH   (ENTRY_W + 1),
    .DEPTH   (2),
    .PTR_W   (1),
    .COUNT_W (2)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (merged_valid),
    .push_data ({merged_end, merged_entry}),
    .pop       (down_ready),
    .head      ({down_end, down_entry}),
    .empty     (out_empty),
    .full      (out_full),
    .count     ()
  );

  assign down_valid = !out_empty;

endmodule
