# Procedures shared by the stages of every level

# Technology, cells and macros, then Liberty for each analysis corner
proc read_views { } {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Views, the stage's input and its constraints. Once the clock tree is built,
# the SDC measures the clock arrival at the registers, so the parasitics
# (the script given) come before it.
proc open_stage { { parasitics {} } } {
  read_views
  if { [file extension $::env(INPUT)] == ".v" } {
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(INPUT)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  uplevel #0 $parasitics
  read_constraints $::env(SDC)
  set_dont_use $::env(DONT_USE_CELLS)
}

# A constraint that matches nothing only warns in OpenSTA, so we stop on any
# warning while the constraints are read.
proc read_constraints { sdc } {
  tee -variable messages [list read_sdc $sdc]
  if { [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages] } {
    utl::error FLW 1 "$sdc does not read clean"
  }
}

# Unclocked registers, unconstrained endpoints, loops and clock faults stop the
# stage.
proc check_constraints { } {
  tee -variable findings { check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks }
  if { [string trim $findings] != "" } {
    utl::error FLW 2 "check_setup found faults in the constraints"
  }
}

# Supply pins of cells added since the last stage
proc connect_supplies { } {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance must sit on a supply net
proc check_supplies { } {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || ![$net isSpecial] } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  puts "Unconnected supply pins: $open"
  if { $open > 0 } {
    utl::error FLW 3 "$open supply pins are not connected"
  }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    expr { [[$inst getMaster] isBlock] ? $inst : [continue] }
  }]
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro $name lies outside the core"
      incr faults
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "macro $name is not fixed"
      incr faults
    }
    foreach other $macros {
      set next [$other getBBox]
      if { [$other getId] > [$macro getId]
        && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax] } {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  puts "Macros: [llength $macros], faults: $faults"
  if { $faults > 0 } {
    utl::error FLW 4 "$faults macro placement faults"
  }
}

# Cells, flops and the share of each Vt
proc report_cell_mix { } {
  set cells 0
  set flops 0
  set area 0.0
  array set vt {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} } {
      continue
    }
    incr cells
    set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
    set name [$master getName]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
      incr flops
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag] } {
      incr vt($tag)
    }
  }
  puts [format "Cells: %d, flops: %d, cell area: %.1f um2" $cells $flops $area]
  foreach tag {R L SL} {
    puts [format "  %sVT cells: %d (%.1f%%)" $tag $vt($tag) \
      [expr { $cells ? 100.0 * $vt($tag) / $cells : 0 }]]
  }
}

# Slack, the worst paths, and the failing paths counted by the units that they
# start and end in (the first level of the instance names)
proc report_placed_timing { file } {
  set units [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    set ends {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      set unit (top)
      regexp {^([^/.]+)\.} [get_full_name $point] -> unit
      lappend ends $unit
    }
    set key [join $ends " to "]
    set slack [get_property $path slack]
    if { ![dict exists $units $key] } {
      dict set units $key [list 0 $slack]
    }
    lassign [dict get $units $key] count worst
    dict set units $key [list [expr { $count + 1 }] [expr { min($worst, $slack) }]]
  }

  set out [open $file w]
  puts $out "WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  puts $out "Failing endpoints by start and end unit:"
  foreach {key figures} [lsort -stride 2 -real -index {1 1} $units] {
    puts $out [format "  %-44s %6d  worst %8.1f ps" $key {*}$figures]
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 1 >> $file
  puts [exec head -n [expr { [dict size $units] + 2 }] $file]
}

# Port bits from first to last
proc bits { port first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc write_stage { } {
  write_db $::env(OUTPUT)
}
