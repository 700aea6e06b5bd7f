# tmc detailed route
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS)/5_route_antennas.txt
report_route_violations $::env(REPORTS)/5_route_drc.rpt
write_stage
