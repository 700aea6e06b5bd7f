# tmc scan flop replacement
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_replace.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
source [file dirname [info script]]/checks.tcl
open_stage

# Synchronizer stages stay plain flops. The output controls keep their asynchronous
# clear, so they have no scan twin and stay out as well.
replace_scan_flops scan_en {*u_sync_*/*}
report_cell_mix

# The top's own chains come after the slices' 32; they follow names until placement.
set first $::env(TOP_SCAN_FIRST)
set last [expr {$first + $::env(TOP_CHAINS) - 1}]
stitch_scan_chains [bits scan_in $first $last] [bits scan_out $first $last]

check_supplies
check_top_constraints
write_stage
