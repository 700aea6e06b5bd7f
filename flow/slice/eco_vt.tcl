# tmc_slice threshold-voltage ECO on the routed database
#
# After the routing ECO, a few read-select paths of the result buffer still
# missed setup at SS (the nets that its slew repair buffered on placement
# estimates came out longer once routed). A cell of ASAP7 and its lower-Vt twin
# share outline, pins and obstructions (only the Vt marker layer differs), so
# swapping a cell one Vt down changes no wire: the routed database stays
# routed and the route's own extracted parasitics stay valid.
#
# Drivers of nets over the slew limit go one Vt down first. Then each round
# times the slice on the routing ECO's extraction and moves every
# combinational cell on the worst failing paths one Vt down (RVT to LVT, LVT to
# SLVT), until setup at SS has the margin or nothing is left to swap. In these
# rounds registers, clock gates and the clock tree are left alone. Hold at FF
# is checked after the swaps.
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
set ::clock_tree_built 1
open_stage

# The routing ECO's closing extraction is the parasitics of this database. It
# is read, not extracted again, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLICE_ECO_SPEF)
}
report_corner_timing $::env(REPORTS)/5_eco_vt_before_timing.txt

set margin $::env(SLICE_ECO_VT_SETUP_MARGIN)
set max_rounds $::env(SLICE_ECO_VT_ROUNDS)
set paths_per_round $::env(SLICE_ECO_VT_PATHS)

proc lower_vt { master } {
  if { [regexp {^(.*)_ASAP7_75t_R$} $master -> base] } {
    return ${base}_ASAP7_75t_L
  }
  if { [regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc dont_use { master } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# Registers, latches, clock gates and fill stay as they are.
proc swappable { master } {
  return [expr { ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $master] }]
}

set block [ord::get_db_block]
set swaps {}

# Slew first: the driver of each net with a pin over its slew limit, at
# either corner, moves one Vt down, registers too, while nets still miss.
# In slice-r14 one register (SDFHx1, RVT) drove a routed net of four loads
# at 346 ps against 320; its LVT twin drives it at 285 ps. Clock nets are left
# to the tree.
proc slew_violators { file } {
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $in
  return [lsort -unique $pins]
}
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set pins [slew_violators $::env(REPORTS)/5_eco_vt_slew_round.txt]
  puts "ECO Vt slew round $round: [llength $pins] pins over the slew limit"
  if { [llength $pins] == 0 } {
    break
  }
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      utl::error FLW 21 "Vt ECO: pin $name of the slew report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] eq "CLOCK" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if { [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master] } {
      continue
    }
    # The scan flops are kept from synthesis by the don't-use list, so a twin
    # is refused only where its cell is refused and the cell in place is not.
    set twin [lower_vt $master]
    if { $twin eq "" || ([dont_use $twin] && ![dont_use $master]) || [get_lib_cells -quiet */$twin] eq "" } {
      continue
    }
    replace_cell $name $twin
    lappend swaps [list $name $master $twin]
    incr round_swaps
  }
  puts "ECO Vt slew round $round: $round_swaps drivers one Vt down"
  if { $round_swaps == 0 } {
    break
  }
}
file delete $::env(REPORTS)/5_eco_vt_slew_round.txt

for { set round 1 } { $round <= $max_rounds } { incr round } {
  set worst [worst_slack -corner slow -max]
  puts [format "ECO Vt round %d: SS setup WNS %.1f ps" $round $worst]
  if { $worst >= $margin } {
    break
  }
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $paths_per_round \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set round_swaps 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if { $inst eq "NULL" || $inst eq "" } {
        continue
      }
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { ![swappable $master] } {
        continue
      }
      set twin [lower_vt $master]
      if { $twin eq "" || [dont_use $twin] || [get_lib_cells -quiet */$twin] eq "" } {
        continue
      }
      replace_cell $name $twin
      lappend swaps [list $name $master $twin]
      incr round_swaps
    }
  }
  puts "ECO Vt round $round: $round_swaps cells one Vt down"
  if { $round_swaps == 0 } {
    break
  }
}

set out [open $::env(REPORTS)/5_eco_vt_swaps.txt w]
puts $out "# Cells moved one Vt down by the Vt ECO (flow/slice/eco_vt.tcl): instance, from, to"
foreach swap $swaps {
  puts $out [join $swap "  "]
}
close $out
puts "ECO Vt: [llength $swaps] swaps"

# Every swapped cell keeps its place and its wires.
check_placement -verbose
connect_supplies
check_supplies
write_stage

report_cell_mix
report_corner_timing $::env(REPORTS)/5_eco_vt_timing.txt
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
if { $setup < 0 || $hold < 0 } {
  utl::warn FLW 20 [format "Vt ECO leaves setup %.1f ps at SS and hold %.1f ps at FF" $setup $hold]
}
