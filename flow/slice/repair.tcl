# tmc_slice setup and hold repair on the built clock tree, at both corners
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The flow leaves the test controls free, so that repair buffers their nets
# and fixes hold on the shift paths. Their setup belongs to the 10 ns shift
# mode alone. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]
report_clock_arrivals clk_core $::env(REPORTS)/4_repair_clock.txt

# The SRAM inputs need about 50 ps of hold at every corner, which takes most
# of the hold buffers.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
connect_supplies
check_supplies
report_cell_mix
report_corner_timing $::env(REPORTS)/4_repair_timing.txt
write_stage
