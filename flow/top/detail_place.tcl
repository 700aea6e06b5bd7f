# tmc detailed placement, placement and supply checks, placed timing
source $::env(FLOW_COMMON)/util.tcl
source [file dirname [info script]]/checks.tcl
open_stage

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_macros
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net
}

report_cell_mix
check_top_constraints
report_placed_timing $::env(REPORTS)/3_place_timing.txt
write_stage
