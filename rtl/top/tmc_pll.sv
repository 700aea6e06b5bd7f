// PLL black box, ports only
module tmc_pll (
  input  ref_clk,
  input  reset_n,
  output clk_out,
  output lock
);
endmodule
