# tmc_slice global placement, scan chains by location, port buffers and
# electrical repair
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
open_stage

# The flow leaves the test controls free, so that repair buffers their nets
# and fixes hold on the shift paths. Their setup belongs to the 10 ns shift
# mode alone. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]

# The CI variant places without timing and repairs nothing, to stay quick.
set quick $::env(SLICE_CI)
if { $quick } {
  global_placement -routability_driven -density $::env(SLICE_DENSITY)
} else {
  global_placement -timing_driven -routability_driven -density $::env(SLICE_DENSITY)
}

set chains $::env(SLICE_CHAINS)
set last [expr { $chains - 1 }]
stitch_scan_chains [bits scan_in 0 $last] [bits scan_out 0 $last]

buffer_ports
if { !$quick } {
  estimate_parasitics -placement
  repair_design
}

connect_supplies
check_supplies
check_constraints
report_cell_mix
write_stage
