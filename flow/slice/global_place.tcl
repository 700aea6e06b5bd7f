# tmc_slice global placement, scan chains by location, port buffers and
# electrical repair
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
open_stage

global_placement -timing_driven -routability_driven -density $::env(SLICE_DENSITY)

set chains $::env(SLICE_CHAINS)
set last [expr { $chains - 1 }]
stitch_scan_chains [bits scan_in 0 $last] [bits scan_out 0 $last]

buffer_ports
estimate_parasitics -placement
repair_design

connect_supplies
report_cell_mix
write_stage
