// Four-state reset check of the top level
`timescale 1ns/1ps

module reset_sim_tb;

  localparam realtime REF_HALF_PERIOD = 12.475;
  localparam int WARM_RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic [63:0]  stub_data [4];
  logic [3:0]   stub_valid, stub_first, stub_last;
  logic [63:0]  track_data [2];
  logic [1:0]   track_valid, track_first, track_last;
  logic         ref_clk, pll_rst_n, rst_n, test_clk, test_mode, scan_en;
  logic [35:0]  scan_in;
  wire  [127:0] cand_data;
  wire  [35:0]  scan_out;
  wire          cand_valid, cand_first, cand_last, pll_locked, clk_out_west, clk_out_east;

  tmc dut (
    .stub0_data (stub_data[0]), .stub0_valid (stub_valid[0]), .stub0_first (stub_first[0]), .stub0_last (stub_last[0]),
    .stub1_data (stub_data[1]), .stub1_valid (stub_valid[1]), .stub1_first (stub_first[1]), .stub1_last (stub_last[1]),
    .stub2_data (stub_data[2]), .stub2_valid (stub_valid[2]), .stub2_first (stub_first[2]), .stub2_last (stub_last[2]),
    .stub3_data (stub_data[3]), .stub3_valid (stub_valid[3]), .stub3_first (stub_first[3]), .stub3_last (stub_last[3]),
    .track0_data (track_data[0]), .track0_valid (track_valid[0]), .track0_first (track_first[0]), .track0_last (track_last[0]),
    .track1_data (track_data[1]), .track1_valid (track_valid[1]), .track1_first (track_first[1]), .track1_last (track_last[1]),
    .clk_out_west (clk_out_west),
    .cand_data (cand_data), .cand_valid (cand_valid), .cand_first (cand_first), .cand_last (cand_last),
    .clk_out_east (clk_out_east),
    .ref_clk (ref_clk), .pll_rst_n (pll_rst_n), .rst_n (rst_n), .pll_locked (pll_locked),
    .test_clk (test_clk), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  // Control outputs, the slices' result controls included
  wire [19:0] controls = {
    cand_valid, cand_first, cand_last, pll_locked,
    dut.u_slice_0.res_valid, dut.u_slice_0.res_end, dut.u_slice_1.res_valid, dut.u_slice_1.res_end,
    dut.u_slice_2.res_valid, dut.u_slice_2.res_end, dut.u_slice_3.res_valid, dut.u_slice_3.res_end,
    dut.u_slice_4.res_valid, dut.u_slice_4.res_end, dut.u_slice_5.res_valid, dut.u_slice_5.res_end,
    dut.u_slice_6.res_valid, dut.u_slice_6.res_end, dut.u_slice_7.res_valid, dut.u_slice_7.res_end
  };
  string names [20] = '{
    "cand_valid", "cand_first", "cand_last", "pll_locked",
    "u_slice_0.res_valid", "u_slice_0.res_end", "u_slice_1.res_valid", "u_slice_1.res_end",
    "u_slice_2.res_valid", "u_slice_2.res_end", "u_slice_3.res_valid", "u_slice_3.res_end",
    "u_slice_4.res_valid", "u_slice_4.res_end", "u_slice_5.res_valid", "u_slice_5.res_end",
    "u_slice_6.res_valid", "u_slice_6.res_end", "u_slice_7.res_valid", "u_slice_7.res_end"
  };

  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF_PERIOD) ref_clk = ~ref_clk;
  end

  // Idle links, function mode
  initial begin
    for (int s = 0; s < 4; s++) stub_data[s] = '0;
    for (int t = 0; t < 2; t++) track_data[t] = '0;
    {stub_valid, stub_first, stub_last} = '0;
    {track_valid, track_first, track_last} = '0;
    {test_clk, test_mode, scan_en, scan_in} = '0;
    pll_rst_n = 1'b0;
    rst_n = 1'b0;
  end

  integer unknown [20];
  integer cycle;

  initial begin
    for (int i = 0; i < 20; i++) unknown[i] = 0;

    // Cold reset, then warm reset once the clock runs
    repeat (4) @(posedge ref_clk);
    pll_rst_n = 1'b1;
    wait (dut.u_pll.lock === 1'b1);
    repeat (WARM_RESET_CYCLES) @(posedge dut.u_pll.clk_out);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge dut.u_pll.clk_out);

    // Every control output known in every cycle
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge dut.u_pll.clk_out);
      for (int i = 0; i < 20; i++) begin
        if (controls[19 - i] !== 1'b0 && controls[19 - i] !== 1'b1) begin
          if (unknown[i] == 0) $display("MISS %s is %b at cycle %0d after reset", names[i], controls[19 - i], cycle);
          unknown[i] = unknown[i] + 1;
        end
      end
    end

    for (int i = 0; i < 20; i++) begin
      if (unknown[i] == 0) $display("PASS %s known in %0d cycles", names[i], CHECK_CYCLES);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("MISS watchdog: the core clock never ran");
    $finish;
  end

endmodule
