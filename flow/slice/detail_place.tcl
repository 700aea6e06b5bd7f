# tmc_slice detailed placement, placement and supply checks, placed timing
source $::env(FLOW_COMMON)/util.tcl
open_stage

# The flow leaves the test controls free, so that repair buffers their nets
# and fixes hold on the shift paths. Their setup belongs to the 10 ns shift
# mode alone. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]

# Global placement without timing (the CI variant) can leave a cell inside
# the claim-table region that belongs outside it, farther away than the
# default search reaches.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# The CI variant legalizes only.
if { !$::env(SLICE_CI) } {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement -verbose
}

connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_cell_mix
check_constraints
report_placed_timing $::env(REPORTS)/3_place_timing.txt
write_stage
