# tmc global route and the congestion check
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
source [file dirname [info script]]/slice_crossings.tcl
set ::clock_tree_built 1
open_stage
set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
# Layers and their adjustments, as M2-M3:0.25,M4-M7:0.10 (top.mk)
foreach item [split $::env(TOP_LAYER_ADJUSTMENT) ,] {
  lassign [split $item :] layers adjustment
  set_global_routing_layer_adjustment $layers $adjustment
}
# The hold stages add buffers and legalize after the repair stage split the
# slice crossings, and can make new ones: on top-r36 legalization put the
# driver of the slices' rst_n 0.3 um inside the lower slices' height, east
# of u_slice_1, with u_slice_0's pin west of it. Such nets get their buffer
# outside the slice here, as in the repair stage.
# A net that joins a slice's pin is not split (split_slice_crossings leaves
# it); where its driver is a movable cell beside a slice within its height,
# the driver moves out of that height at the nearer edge, as the split's
# buffer would stand.
proc move_crossing_drivers { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach crossing [slice_crossing_nets signal] {
    lassign $crossing net driver driver_x box fixed middle near far
    if { $driver eq "" || !$fixed } {
      continue
    }
    set inst [$driver getInst]
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if { $y + $height / 2 - [$box yMin] > [$box yMax] - $y - $height / 2 } {
      set to [expr { [$box yMax] + round(1.2 * $dbu) }]
    } else {
      set to [expr { [$box yMin] - round(1.5 * $dbu) - $height }]
    }
    $inst setLocation $x $to
    puts [format "slice crossing %s: driver %s moved from y %.3f to %.3f um" [$net getName] [$inst getName] \
      [expr { $y / double($dbu) }] [expr { $to / double($dbu) }]]
    incr moved
  }
  return $moved
}
set crossing_changes [split_slice_crossings signal $::env(TOP_CROSSING_BUFFER) slice_crossing_routed]
incr crossing_changes [move_crossing_drivers]
if { $crossing_changes > 0 } {
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
}
pin_access

# No global routing inside the slices
# The slice abstract leaves some capacity inside the slice on M5 (windows at
# its pins) and M7, which the 2D route counted as a way straight across. On
# top-r36 the eight slices' scan_in nets, each driven from the south edge
# below its slice to a pin on its inner edge, ran up the slice's west side
# in routing cells without M7 capacity: 436 overflow after ten extra
# iterations. With every layer's capacity taken out of each slice, 2 um in
# from its edge so that the pins at the edge keep their cells, the same
# route leaves none (scratch session on top-r36's routing view, 1,714,122 um
# against 1,712,053 um).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach box [slice_boxes [ord::get_db_block]] {
  set inset [expr { round(2.0 * $dbu) }]
  set region [lmap value [list [expr { [$box xMin] + $inset }] [expr { [$box yMin] + $inset }] \
    [expr { [$box xMax] - $inset }] [expr { [$box yMax] - $inset }]] { expr { $value / double($dbu) } }]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# No net may have pins on both sides of a slice within its height: its
# Steiner tree runs straight across the slice, and the extra iterations do
# not take it off (slice_crossings.tcl; seen to fail on top-r22's and
# top-r23's routing views, with 13 and 6 nets).
check_slice_crossings

# FastRoute with a bounded number of extra iterations. On top-r14 to top-r17
# they took 100 s to 25 minutes each and had not converged after 70 minutes;
# top-r21's were stopped at 32 of 50 after 2 h 40 min, and top-r23's after 27
# of 50 at about four minutes each, while ten passes alone had taken its first
# pass from 2,390 to 108, most of the rest in routing cells without capacity
# beside the slices' pins. Overflow left after them is not a pass: the stage
# writes it to 5_global_route_overflow.rpt and says so, the README and
# signoff/pending list it as a miss, and detailed routing starts from it.
set congestion $::env(REPORTS)/5_congestion.rpt
set overflow_report $::env(REPORTS)/5_global_route_overflow.rpt
file delete -force $congestion $overflow_report $::env(REPORTS)/5_global_route_repair_congestion.rpt \
  $::env(REPORTS)/5_global_route_repair_overflow.rpt
global_route -allow_congestion -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $congestion -verbose
if { [file exists $congestion] && [file size $congestion] > 0 } {
  file copy -force $congestion $overflow_report
  utl::warn FLW 30 "global route left overflow after $::env(TOP_ROUTE_ITERATIONS) extra iterations\
    (see $overflow_report); a listed miss, and detailed routing starts from it"
}

# Repair on the global route's parasitics, at SS alone (the stage loads one
# corner: with both in one session hold read -195.5 ps at SS where the SS
# session read +24.6 ps, top-r37). The placement estimate runs a net straight
# over a slice, where the route goes round it: on top-r37's global route the
# scan_in nets of the middle slices, from the south edge to each slice's
# inner edge, had 267 ps of wire and 802 ps of slew, and 320 endpoints missed
# setup at SS (-63.8 ps), where placement had met it. Slew, load and setup
# are repaired as in the flow's other stages; the resizer reroutes the nets
# it changes, and only the moved cells' nets are routed again after
# legalization. Unchanged cells are locked through it.
report_corner_timing $::env(REPORTS)/5_global_route_before_timing.txt
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -skip_buffer_removal
# Repair buffers may again join both sides of a slice; they are split or
# moved as before the route, and the crossing check below still fails the
# stage on any left.
global_route -start_incremental
set crossing_changes [split_slice_crossings signal $::env(TOP_CROSSING_BUFFER) slice_crossing_repair]
incr crossing_changes [move_crossing_drivers]
# Fixed buffers that repair resized are released to legalization, as in the
# hold stages (DPL-0033 on two link buffers otherwise).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr { [dict exists $before $name]
    && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] }]
  if { $same && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { !$same && [$inst getPlacementStatus] in {FIRM FIXED} && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
# The incremental route ends with congestion left only as a warning
# (GRT-0115), and writes no congestion report: its output is read for it.
# Without -allow_congestion it stopped with GRT-0232 (top-r37, with the slew
# limit on the slices' inputs).
set repair_congestion $::env(REPORTS)/5_global_route_repair_congestion.rpt
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $repair_congestion
set incremental_log [utl::teeStringEnd]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { [string match "*GRT-0115*" $incremental_log]
  || ([file exists $repair_congestion] && [file size $repair_congestion] > 0) } {
  set out [open $::env(REPORTS)/5_global_route_repair_overflow.rpt w]
  puts $out $incremental_log
  close $out
  utl::warn FLW 31 "the global route after repair ends with congestion\
    (5_global_route_repair_overflow.rpt); a listed miss, and detailed routing starts from it"
}
check_placement -verbose
puts "global route repair: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added,\
  $crossing_changes slice crossings split or moved"
check_slice_crossings
connect_supplies
check_supplies

check_antennas -report_file $::env(REPORTS)/5_global_route_antennas.txt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/5_global_route_timing.txt
write_guides [file rootname $::env(OUTPUT)].guide
write_stage
