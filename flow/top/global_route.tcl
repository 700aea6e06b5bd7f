# tmc global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
source [file dirname [info script]]/slice_crossings.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
pin_access

# No net may cross a whole slice: it has no route inside its bounding box, and
# the extra iterations do not take it off the slice (slice_crossings.tcl).
check_slice_crossings

# FastRoute with its extra iterations. On top-r14 to top-r17 they took 100 s
# to 25 minutes each and had not converged after 70 minutes, with the first
# pass's routes along the slice-edge pin rows and across the slices; since the
# fixed buffers of top-r18 the first pass leaves 1,250 overflow, not 161,027.
# Detailed routing starts only from a global route without overflow: with any
# left, the stage writes its database under another name for diagnosis and
# stops.
set congestion $::env(REPORTS)/5_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose
if { [file exists $congestion] && [file size $congestion] > 0 } {
  write_db [file rootname $::env(OUTPUT)]_congested.odb
  utl::error FLW 30 "global route left overflow (see $congestion); no detailed routing from it"
}

check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
