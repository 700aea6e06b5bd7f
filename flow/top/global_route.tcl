# tmc global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
pin_access

# Routing stops here on any overflow left after its iterations. The first pass
# lays many routes across the slices, and the extra iterations move them out at
# about 55,000 overflow an iteration (ten iterations took top-r16's placement
# from 907,242 to 341,557), so the stage gets 100 rather than the default 50.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_congestion.rpt -verbose

check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
