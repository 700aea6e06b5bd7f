# tmc electrical repair after routing, on the extracted parasitics of both corners
#
# Placement's estimate misses long routed wires: on top-r26, 667 pins were
# over the slew limit at SS after routing (387 of them behind the fixed link
# and trunk buffers, 248 on tie nets), where the placed database had met it.
# This stage repairs slew, capacitance and fanout on the routed database in
# one incremental round, and routes again only the nets that it changed.
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage
# The requirements' slew limit on every pin, the slices' inputs too (top.mk)
set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]
foreach {corner tag} {slow SS fast FF} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$tag.spef
}

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach item [split $::env(TOP_LAYER_ADJUSTMENT) ,] {
  lassign [split $item :] layers adjustment
  set_global_routing_layer_adjustment $layers $adjustment
}

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS)/5_route_repair_before.rpt

# Cells and places before the round
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TOP_DR_ECO_END_ITERATION)
report_route_violations $::env(REPORTS)/5_route_repair_drc.rpt

filler_placement $::env(TOP_FILL_CELLS)
check_rows_filled
connect_supplies
check_supplies
check_antennas -report_file $::env(REPORTS)/5_route_repair_antennas.txt
write_stage
