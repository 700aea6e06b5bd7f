// Core clock selection and the reset and lock synchronizers
module tmc_clock_reset (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic out_clear_n,
  output logic pll_locked
);

  logic warm_rst_n;
  logic cold_rst_n;

  tmc_clock_mux u_clock_mux (
    .clk_func  (pll_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // warm reset, synchronous in both directions
  tmc_sync u_sync_warm (
    .clk (clk),
    .d   (rst_n),
    .q   (warm_rst_n)
  );

  // lock, cleared at once when it falls
  tmc_sync_clear u_sync_lock (
    .clk     (clk),
    .clear_n (pll_lock),
    .d       (1'b1),
    .q       (pll_locked)
  );

  // cold reset
  // Two stages after pll_locked hold the core in reset until the third edge
  // after pll_locked rises. They clear together with pll_locked, so the cold
  // reset still asserts without a clock edge.
  tmc_sync_clear #(
    .STAGES (2)
  ) u_sync_cold (
    .clk     (clk),
    .clear_n (pll_locked),
    .d       (1'b1),
    .q       (cold_rst_n)
  );

  // test mode bypasses the synchronizers
  assign core_rst_n = test_mode ? rst_n : (warm_rst_n && cold_rst_n);
  assign cfg_rst_n = test_mode ? rst_n : cold_rst_n;
  assign out_clear_n = test_mode || cold_rst_n;

endmodule
