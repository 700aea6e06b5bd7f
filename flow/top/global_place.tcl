# tmc global placement, scan chains by location, port buffers and electrical repair
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
open_stage

global_placement -timing_driven -routability_driven -density $::env(TOP_DENSITY)

set first $::env(TOP_SCAN_FIRST)
set last [expr {$first + $::env(TOP_CHAINS) - 1}]
stitch_scan_chains [bits scan_in $first $last] [bits scan_out $first $last]

buffer_ports
estimate_parasitics -placement
repair_design

connect_supplies
report_cell_mix
write_stage
