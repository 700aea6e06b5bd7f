# tmc_slice setup and hold repair on the built clock tree, at both corners
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/placement.tcl
set ::clock_tree_built 1
open_stage {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The flow leaves the test controls free, so that repair buffers their nets,
# but it repairs no timing from them, because each is constant in both
# sign-off modes. The scan chains themselves are timed in every mode.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
report_clock_arrivals clk_core $::env(REPORTS)/4_repair_clock.txt

# Slew and load of the new clock gate enables and the rest, then setup, then
# hold. The SRAM inputs need about 50 ps of hold at every corner. Routing
# adds wire and coupling that placement parasitics don't show (slice-r7 lost
# 37 ps of setup, and its clock gate clones' scan enables ended 10 ps over the
# slew limit), so slew, load and setup are repaired with margins here.
# The fanout limit holds in the flow only: sign-off judges slew and load.
set_max_fanout $::env(SLICE_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN) -cap_margin $::env(SLICE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
join_region_groups
detailed_placement -max_displacement {2000 400}
check_placement -verbose

estimate_parasitics -placement
connect_supplies
check_supplies
report_cell_mix
report_corner_timing $::env(REPORTS)/4_repair_timing.txt
write_stage
