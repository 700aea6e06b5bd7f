// Four-state reset check of the slice on its own
`timescale 1ns/1ps

module reset_sim_slice_tb;

  localparam realtime HALF_PERIOD = 0.499;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  logic         clk, rst_n, cfg_rst_n;
  logic         in_event_first, in_event_done, in_cfg_valid, res_ready;
  logic [3:0]   in_stub_valid;
  logic [255:0] in_stub_data;
  logic [1:0]   in_track_valid;
  logic [127:0] in_track_data;
  logic [15:0]  in_track_id;
  logic [7:0]   in_cfg_addr;
  logic [15:0]  in_cfg_data;
  logic         test_mode, scan_en;
  logic [3:0]   scan_in;
  wire          res_valid, res_end;
  wire  [127:0] res_data;
  wire  [3:0]   scan_out;

  tmc_slice dut (
    .clk (clk), .rst_n (rst_n), .cfg_rst_n (cfg_rst_n),
    .in_event_first (in_event_first), .in_event_done (in_event_done),
    .in_stub_valid (in_stub_valid), .in_stub_data (in_stub_data),
    .in_track_valid (in_track_valid), .in_track_data (in_track_data), .in_track_id (in_track_id),
    .in_cfg_valid (in_cfg_valid), .in_cfg_addr (in_cfg_addr), .in_cfg_data (in_cfg_data),
    .res_valid (res_valid), .res_end (res_end), .res_data (res_data), .res_ready (res_ready),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Idle trunk, and the merge stage asking in every cycle
  initial begin
    {in_event_first, in_event_done, in_cfg_valid} = '0;
    {in_stub_valid, in_stub_data, in_track_valid, in_track_data, in_track_id} = '0;
    {in_cfg_addr, in_cfg_data} = '0;
    {test_mode, scan_en, scan_in} = '0;
    res_ready = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  integer unknown_valid, unknown_end;

  initial begin
    unknown_valid = 0;
    unknown_end = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        if (unknown_valid == 0) $display("MISS res_valid is %b at cycle %0d after reset", res_valid, cycle);
        unknown_valid = unknown_valid + 1;
      end
      if (res_end !== 1'b0 && res_end !== 1'b1) begin
        if (unknown_end == 0) $display("MISS res_end is %b at cycle %0d after reset", res_end, cycle);
        unknown_end = unknown_end + 1;
      end
    end

    if (unknown_valid == 0) $display("PASS res_valid known in %0d cycles", CHECK_CYCLES);
    if (unknown_end == 0) $display("PASS res_end known in %0d cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
