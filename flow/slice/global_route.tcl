# tmc_slice global route, repair on its parasitics, and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The flow leaves the test controls free, so that repair buffers their nets
# and fixes hold on the shift paths. Their setup belongs to the 10 ns shift
# mode alone. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -setup -from [get_ports {test_mode scan_en}]

set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_LAYERS) $::env(SLICE_LAYER_ADJUSTMENT)
pin_access

# Routing stops here on any overflow that is left after its iterations.
global_route -congestion_report_file $::env(REPORTS)/5_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_congestion_repair_timing.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this reports and repairs nothing.
check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
connect_supplies
check_supplies
report_cell_mix
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
