# tmc_slice scan flop replacement (the slice has no synchronizer)
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_replace.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
open_stage

replace_scan_flops scan_en {}
report_cell_mix

# Chains in name order until placement gives them their order
set chains $::env(SLICE_CHAINS)
set last [expr { $chains - 1 }]
stitch_scan_chains [bits scan_in 0 $last] [bits scan_out 0 $last]

check_supplies
check_constraints
write_stage
