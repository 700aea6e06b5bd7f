# tmc global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
pin_access

# Routing stops here on any overflow left after its iterations.
global_route -congestion_report_file $::env(REPORTS)/5_congestion.rpt -verbose

check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
