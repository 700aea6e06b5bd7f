# tmc_slice global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_LAYERS) $::env(SLICE_LAYER_ADJUSTMENT)
pin_access

# Routing stops here on any overflow that is left after its iterations. The
# design is repaired before this stage: incremental routing after repair on
# global-route parasitics ran for over 40 minutes in the router's maze stage.
global_route -congestion_report_file $::env(REPORTS)/5_congestion.rpt -verbose

# ASAP7 has no antenna rules, so this reports and repairs nothing.
check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
