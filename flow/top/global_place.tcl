# tmc global placement, scan chains by location, port buffers and electrical repair
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
open_stage

global_placement -timing_driven -routability_driven -density $::env(TOP_DENSITY)

# The regions only guide global placement. Repair and clock buffers join no group,
# and a region keeps every other cell out of its box, so the regions go before the
# first buffer is added.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set first $::env(TOP_SCAN_FIRST)
set last [expr {$first + $::env(TOP_CHAINS) - 1}]
stitch_scan_chains [bits scan_in $first $last] [bits scan_out $first $last]

# The top's scan pins move to the south edge below the ends of their chains, clear
# of the PLL's keep-out and of the pins already on that edge.
proc chain_end_x {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {SI QN}} {
      return [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  error "$port reaches no scan flop"
}

set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.192 * $dbu)}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_offset [lindex [$m5_grid getGridPatternX 0] 0]
set m5_pitch [lindex [$m5_grid getGridPatternX 0] 2]
set pll_box [[lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tmc_pll" ? $inst : [continue]}
}] 0] getBBox]
set keepout [expr {round(4.0 * $dbu)}]
set taken [list [list [expr {[$pll_box xMin] - $keepout}] [expr {[$pll_box xMax] + $keepout}] PLL]]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    lappend taken [list [$box xMin] [$box xMax] [$bterm getName]]
  }
}
foreach port [concat [bits scan_in $first $last] [bits scan_out $first $last]] {
  set box [[$block findBTerm $port] getBBox]
  set width [$box dx]
  set x [chain_end_x $block $port]
  set clash 1
  while {$clash} {
    set clash 0
    foreach pin $taken {
      lassign $pin x0 x1 name
      if {$name ne $port && $x < $x1 + $pitch && $x + $width > $x0 - $pitch} {
        set x [expr {$x1 + $pitch}]
        set clash 1
      }
    }
  }
  # The pin's centre on an M5 track of the top, and the pin inside the die
  set centre [expr {$x + $width / 2}]
  set centre [expr {$m5_offset + round(($centre - $m5_offset) / double($m5_pitch)) * $m5_pitch}]
  place_pin -pin_name $port -layer M5 \
    -location [list [expr {$centre / double($dbu)}] [expr {[$box dy] / 2.0 / $dbu}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  set box [[$block findBTerm $port] getBBox]
  lappend taken [list [$box xMin] [$box xMax] $port]
  puts [format "%s at x %.2f" $port [expr {[$box xMin] / double($dbu)}]]
}

buffer_ports
estimate_parasitics -placement
repair_design

connect_supplies
report_cell_mix
write_stage
