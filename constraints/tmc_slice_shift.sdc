# TMC slice, scan shift mode (ps and fF)

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name clk_test -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# Shift mode holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester gets 4 ns of each 10 ns cycle on every port.
set test [at_mean_arrival clk_test]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 4000 [all_outputs]
set_output_delay {*}$test -min -20 [all_outputs]
