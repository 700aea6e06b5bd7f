# tmc_slice Liberty view of one corner, from the routed slice
#
# The view is written from the function SDC without its set_driving_cell,
# because write_timing_model would count the input driver into every arc and
# the top then reads hold about 23 ps better than flat timing does.
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set view_sdc [file rootname $::env(OUTPUT)].sdc
set in [open $::env(SDC)]
set out [open $view_sdc w]
while { [gets $in line] >= 0 } {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $out $line
  }
}
close $in
close $out
set ::env(SDC) $view_sdc

set ::clock_tree_built 1
open_stage {
  read_spef $::env(SLICE_SPEF)
}

# The model carries the tree's insertion delay, with no source latency.
set_clock_latency -source 0 [all_clocks]
set corner [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $corner -cell_name $::env(DESIGN) $::env(OUTPUT)
report_corner_timing $::env(REPORTS)/[file tail [file rootname $::env(OUTPUT)]]_timing.txt
