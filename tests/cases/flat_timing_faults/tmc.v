// Top for the flat timing check: the clock of u_late reaches it through a
// string of buffers, which gives a hold violation and too much skew. The test
// clock reaches no register, so shift mode finds every register unclocked.
module tmc (ref_clk, pll_rst_n, rst_n, test_clk, test_mode, scan_en, stub0_data, scan_in,
            cand_data, clk_out_west, clk_out_east, pll_locked, scan_out);
 input ref_clk;
 input pll_rst_n;
 input rst_n;
 input test_clk;
 input test_mode;
 input scan_en;
 input stub0_data;
 input scan_in;
 output cand_data;
 output clk_out_west;
 output clk_out_east;
 output pll_locked;
 output scan_out;

 wire pll_clk, lock, clk, q_early, d_late;
 wire c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;
 wire [7:0] valid;

 tmc_pll u_pll (.ref_clk(ref_clk), .reset_n(pll_rst_n), .clk_out(pll_clk), .lock(lock));
 BUFx4_ASAP7_75t_R clock_root (.A(pll_clk), .Y(clk));
 BUFx4_ASAP7_75t_R west (.A(clk), .Y(clk_out_west));
 BUFx4_ASAP7_75t_R east (.A(clk), .Y(clk_out_east));
 BUFx2_ASAP7_75t_R locked (.A(q_early), .Y(pll_locked));
 BUFx2_ASAP7_75t_R scan (.A(scan_in), .Y(scan_out));

 DFFHQNx1_ASAP7_75t_R u_early (.CLK(clk), .D(stub0_data), .QN(q_early));
 BUFx2_ASAP7_75t_R d1 (.A(clk), .Y(c1));
 BUFx2_ASAP7_75t_R d2 (.A(c1), .Y(c2));
 BUFx2_ASAP7_75t_R d3 (.A(c2), .Y(c3));
 BUFx2_ASAP7_75t_R d4 (.A(c3), .Y(c4));
 BUFx2_ASAP7_75t_R d5 (.A(c4), .Y(c5));
 BUFx2_ASAP7_75t_R d6 (.A(c5), .Y(c6));
 BUFx2_ASAP7_75t_R d7 (.A(c6), .Y(c7));
 BUFx2_ASAP7_75t_R d8 (.A(c7), .Y(c8));
 BUFx2_ASAP7_75t_R d9 (.A(c8), .Y(c9));
 BUFx2_ASAP7_75t_R d10 (.A(c9), .Y(c10));
 DFFHQNx1_ASAP7_75t_R u_late (.CLK(c10), .D(q_early), .QN(d_late));
 BUFx2_ASAP7_75t_R out (.A(valid[0]), .Y(cand_data));

 tmc_slice u_slice_0 (.clk(clk), .in_event_first(d_late), .res_valid(valid[0]));
 tmc_slice u_slice_1 (.clk(clk), .in_event_first(d_late), .res_valid(valid[1]));
 tmc_slice u_slice_2 (.clk(clk), .in_event_first(d_late), .res_valid(valid[2]));
 tmc_slice u_slice_3 (.clk(clk), .in_event_first(d_late), .res_valid(valid[3]));
 tmc_slice u_slice_4 (.clk(clk), .in_event_first(d_late), .res_valid(valid[4]));
 tmc_slice u_slice_5 (.clk(clk), .in_event_first(d_late), .res_valid(valid[5]));
 tmc_slice u_slice_6 (.clk(clk), .in_event_first(d_late), .res_valid(valid[6]));
 tmc_slice u_slice_7 (.clk(clk), .in_event_first(d_late), .res_valid(valid[7]));
endmodule
