# TMC slice, function mode (ps and fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 998 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
# The PLL's 12 ps period jitter is part of the 30 ps setup uncertainty.
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# Function mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every port is registered at both levels, and the top gets 600 ps of each 968 ps path.
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 [all_outputs]
set_output_delay {*}$core -min -20 [all_outputs]
