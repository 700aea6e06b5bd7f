// Miniature top and slice netlists. cand_first has no reset, and cand_valid
// gates it with a constant 0, which must give a known 0.
module tmc(stub0_data, stub0_valid, stub0_first, stub0_last, stub1_data, stub1_valid, stub1_first, stub1_last,
  stub2_data, stub2_valid, stub2_first, stub2_last, stub3_data, stub3_valid, stub3_first, stub3_last,
  track0_data, track0_valid, track0_first, track0_last, track1_data, track1_valid, track1_first, track1_last,
  clk_out_west, cand_data, cand_valid, cand_first, cand_last, clk_out_east,
  ref_clk, pll_rst_n, rst_n, pll_locked, test_clk, test_mode, scan_en, scan_in, scan_out);
  input [63:0] stub0_data;
  input stub0_valid;
  input stub0_first;
  input stub0_last;
  input [63:0] stub1_data;
  input stub1_valid;
  input stub1_first;
  input stub1_last;
  input [63:0] stub2_data;
  input stub2_valid;
  input stub2_first;
  input stub2_last;
  input [63:0] stub3_data;
  input stub3_valid;
  input stub3_first;
  input stub3_last;
  input [63:0] track0_data;
  input track0_valid;
  input track0_first;
  input track0_last;
  input [63:0] track1_data;
  input track1_valid;
  input track1_first;
  input track1_last;
  output clk_out_west;
  output [127:0] cand_data;
  output cand_valid;
  output cand_first;
  output cand_last;
  output clk_out_east;
  input ref_clk;
  input pll_rst_n;
  input rst_n;
  output pll_locked;
  input test_clk;
  input test_mode;
  input scan_en;
  input [35:0] scan_in;
  output [35:0] scan_out;
  wire lock;
  wire zero;
  wire first_n;
  wire last_n;
  wire last_next;

  tmc_pll u_pll (
    .clk_out(clk_out_east),
    .lock(lock),
    .ref_clk(ref_clk),
    .reset_n(pll_rst_n)
  );
  BUFx2_ASAP7_75t_R lock_buffer (
    .A(lock),
    .Y(pll_locked)
  );
  BUFx2_ASAP7_75t_R west_buffer (
    .A(clk_out_east),
    .Y(clk_out_west)
  );
  TIELOx1_ASAP7_75t_R tie_low (
    .L(zero)
  );
  DFFHQNx1_ASAP7_75t_R first_reg (
    .CLK(clk_out_east),
    .D(cand_first),
    .QN(first_n)
  );
  INVx1_ASAP7_75t_R first_inverter (
    .A(first_n),
    .Y(cand_first)
  );
  AND2x2_ASAP7_75t_R valid_gate (
    .A(cand_first),
    .B(zero),
    .Y(cand_valid)
  );
  AND2x2_ASAP7_75t_R last_reset (
    .A(rst_n),
    .B(cand_last),
    .Y(last_next)
  );
  DFFHQNx1_ASAP7_75t_R last_reg (
    .CLK(clk_out_east),
    .D(last_next),
    .QN(last_n)
  );
  INVx1_ASAP7_75t_R last_inverter (
    .A(last_n),
    .Y(cand_last)
  );
  tmc_slice u_slice_0 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_1 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_2 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_3 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_4 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_5 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_6 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
  tmc_slice u_slice_7 (
    .clk(clk_out_east),
    .rst_n(rst_n)
  );
endmodule

module tmc_slice(clk, rst_n, res_valid, res_end);
  input clk;
  input rst_n;
  output res_valid;
  output res_end;
  wire one;
  wire valid_n;
  wire valid_next;
  wire hold;
  wire hold_n;

  TIEHIx1_ASAP7_75t_R tie_high (
    .H(one)
  );
  AND2x2_ASAP7_75t_R valid_reset (
    .A(rst_n),
    .B(res_valid),
    .Y(valid_next)
  );
  DFFHQNx1_ASAP7_75t_R valid_reg (
    .CLK(clk),
    .D(valid_next),
    .QN(valid_n)
  );
  INVx1_ASAP7_75t_R valid_inverter (
    .A(valid_n),
    .Y(res_valid)
  );
  DFFHQNx1_ASAP7_75t_R hold_reg (
    .CLK(clk),
    .D(hold),
    .QN(hold_n)
  );
  INVx1_ASAP7_75t_R hold_inverter (
    .A(hold_n),
    .Y(hold)
  );
  OR2x2_ASAP7_75t_R end_gate (
    .A(hold),
    .B(one),
    .Y(res_end)
  );
endmodule
