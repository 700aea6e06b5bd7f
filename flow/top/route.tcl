# tmc detailed route
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
# One iteration bounds the detailed route of a global route that still has
# overflow, so that the first pass reaches fill, GDS and sign-off. The first
# iteration had reached 30% after 15 minutes, with 53,030 markers (top-r17).
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -droute_end_iter 1 -verbose 1

check_antennas -report_file $::env(REPORTS)/5_route_antennas.txt
report_route_violations $::env(REPORTS)/5_route_drc.rpt
write_stage
