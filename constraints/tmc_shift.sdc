# TMC core, scan shift mode (ps and fF)

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name clk_test -period 10000 [get_ports test_clk]

# Reference clock
# clk_ref only reaches the PLL, so no register is clocked by it and no path starts from it.
create_clock -name clk_ref -period 24950 [get_ports ref_clk]

# Forwarded clocks
# The forwarded ports carry the muxed clock, which is clk_test in this mode.
create_generated_clock -name clk_fwd_west -source [get_ports test_clk] -master_clock clk_test -divide_by 1 [get_ports clk_out_west]
create_generated_clock -name clk_fwd_east -source [get_ports test_clk] -master_clock clk_test -divide_by 1 [get_ports clk_out_east]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# Shift mode runs the whole tree from test_clk through the clock mux and shifts every chain, with both synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# West inputs
set west_inputs [get_ports {stub* track*}]
set_input_delay -clock clk_fwd_west -max 4000 $west_inputs
set_input_delay -clock clk_fwd_west -min 0 $west_inputs

# East outputs
set east_outputs [get_ports cand*]
set_output_delay -clock clk_fwd_east -max 4000 $east_outputs
set_output_delay -clock clk_fwd_east -min 0 $east_outputs

# South ports on the test clock
set test [at_mean_arrival clk_test]
set_input_delay {*}$test -max 4000 [get_ports {rst_n scan_in*}]
set_input_delay {*}$test -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$test -max 4000 [get_ports {pll_locked scan_out*}]
set_output_delay {*}$test -min 0 [get_ports {pll_locked scan_out*}]

# Asynchronous inputs
# pll_rst_n is asynchronous, so its delay counts from the port, and it gets a one-period bound in place of a budget and no hold check.
# It reaches the lock synchronizer through the PLL's lock, the route that a loss of lock also takes.
set async_inputs [get_ports pll_rst_n]
set_input_delay {*}$test 0 $async_inputs
set_max_delay -ignore_clock_latency -from $async_inputs 998
set_false_path -hold -from $async_inputs
