# tmc global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
pin_access

# The global route of this first pass is CUGR's, with the overflow it leaves.
# FastRoute's extra iterations, which must move the first pass's routes off the
# slices (the slice-edge pin rows and the links between merge stages), took
# 100 s to 25 minutes each and had not converged after 70 minutes in any run
# (top-r14 to top-r17). CUGR took 2 minutes on top-r17's routing view. The
# overflow that remains goes to detailed routing and is reported at sign-off.
global_route -use_cugr -allow_congestion -congestion_report_file $::env(REPORTS)/5_congestion.rpt -verbose

check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
