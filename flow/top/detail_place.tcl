# tmc detailed placement, placement and supply checks, placed timing
source $::env(FLOW_COMMON)/util.tcl
open_stage

# Repair buffers join no station region, and a few land deep inside one, more
# than the default 27 um from a legal site outside it.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {60 60}
check_placement -verbose

connect_supplies
check_supplies
check_macros
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net
}

report_cell_mix
check_constraints
report_placed_timing $::env(REPORTS)/3_place_timing.txt
write_stage
