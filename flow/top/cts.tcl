# tmc clock tree from the clock select to the registers, the slices and the forwarded clock ports
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/clock_tree.tcl
source $::env(FLOW_COMMON)/placement.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/slice_crossings.tcl
open_stage

set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Buffers on the clock network
# Placement's electrical repair buffered the clock select's output and long
# clock nets as signals (run top-r11: five buffers, 185 ps, ahead of the
# root, and chains of up to seven below the leaves). They are removed before
# the tree is built.
proc clock_network_buffers { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { [regexp {^BUF} $master] } {
        lappend found [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

set pll_clock [[[$block findInst u_pll] findITerm clk_out] getNet]
foreach iterm [$pll_clock getITerms] {
  if { [$iterm getIoType] == "INPUT" } {
    set select_output [[[$iterm getInst] findITerm Y] getNet]
  }
}
set clock_buffers [clock_network_buffers $select_output]
puts "Buffers removed from the clock network: [llength $clock_buffers]"
if { [llength $clock_buffers] > 0 } {
  remove_buffers {*}$clock_buffers
}

# Clock gates of the flop FIFOs
split_clock_gates $::env(TOP_GATE_SINKS) $::env(TOP_GATE_SPAN) $::env(TOP_CLOCK_GATE)

# Forwarded clock ports off the core clock net
# Synthesis drives the ports from the clock select, and placement put port
# buffers in front of them. Both ports get a net of their own here, and the
# buffers that fed them are removed. The ports are hung on the register tree
# once it is built.
set dbu_select [$block getDbUnitsPerMicron]
set pll_net [[[$block findInst u_pll] findITerm clk_out] getNet]
set select ""
foreach iterm [$pll_net getITerms] {
  if { [$iterm getIoType] == "INPUT" } {
    set select [$iterm getInst]
  }
}
# The clock select beside the PLL's clock output, just clear of its keep-out.
# Global placement had put it 170 um west of the PLL (run top-r14), and the
# tree builder's repair then buffered the PLL's own output net, after which
# the timer found the clock at no register.
set pll_inst [$block findInst u_pll]
set pin_box [[$pll_inst findITerm clk_out] getBBox]
set select_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$select getMaster] getWidth] / 2 }]
set select_y [expr { [[$pll_inst getBBox] yMax] + round(5.0 * $dbu_select) }]
$select setLocation $select_x $select_y
$select setPlacementStatus PLACED
puts "Clock select [$select getName] placed at [$select getLocation], beside u_pll/clk_out"
set core_net ""
foreach iterm [$select getITerms] {
  if { [$iterm getIoType] == "OUTPUT" } {
    set core_net [$iterm getNet]
  }
}
foreach port {clk_out_west clk_out_east} {
  set bterm [$block findBTerm $port]
  if { [$bterm getNet] == $core_net } {
    $bterm disconnect
  } else {
    set old [$bterm getNet]
    $bterm disconnect
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set port_net [odb::dbNet_create $block ${port}_port]
  $port_net setSigType CLOCK
  $bterm connect $port_net
}
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "Core clock net [$core_net getName], driven by [$select getName]"

# Slices off the core clock net. They get a tree of their own below, since the
# tree builder puts them on one macro tree with the clock gates, in clusters
# up to 289 um wide (run top-r11: 487 to 895 ps at the registers).
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tmc_slice" } {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend slice_pins $pin
  }
}

# Root buffer after the clock select, which is a small AO21
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT)] clk_core_root]
set tree [odb::dbNet_create $block clk_core_tree]
$tree setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if { [$iterm getIoType] != "OUTPUT" } {
    $iterm disconnect
    $iterm connect $tree
  }
}
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $tree
lassign [$select getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED

# Leaf nets of the tree below NET_NAME that reach registers through buffers
# alone, each with the output pin that drives it
proc ungated_clock_leaves_from { net_name } {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set leaves {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      } elseif { [regexp {^BUF} [$master getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && $driver != "" } {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

# Register tree, with the clock gates as leaves
# The tree builder clusters the clock gates as macros, by default over up to
# 289 um on this die. Buffers every 80 um and clear of the slices gave the
# least spread of the trees tried (run top-r11).
clock_tree_synthesis -clk_nets [$tree getName] \
  -root_buf $::env(TOP_CLOCK_ROOT) -buf_list $::env(TOP_CLOCK_BUFFERS) \
  -sink_clustering_enable -macro_clustering_max_diameter $::env(TOP_GATE_SPAN) \
  -macro_clustering_size 8 -obstruction_aware -balance_levels \
  -distance_between_buffers $::env(TOP_CLOCK_BUFFER_DISTANCE) \
  -repair_clock_nets -dont_use_dummy_load
# Clock nets that the tree builder drew across a whole slice (four leaf nets
# and one of its repeater nets on top-r22) get a buffer outside the slice
# (slice_crossings.tcl) before the balancing below, which then sees its delay.
split_slice_crossings clock $::env(TOP_SLICE_DELAY_BUFFER) slice_crossing_clock
# The clock gates stay on the leaves of their tree. Lifted to the net above
# their leaf buffers (lift_clock_gates, as in the slice), up to 65 gates hung
# on one net of 216 fF across a merge stage, whose wire delay to the far gate
# (about 200 ps) hardly shrinks at FF while the free registers' buffers do:
# gated registers balanced at SS came 90 to 130 ps after their free neighbours
# at FF, and hold repair put about 12,500 buffers into the merge stages
# (top-r19b, top-r20).

# Slice tree
# The slices' clock pins stand in four pairs across the central channel, at
# the middle of each slice's inner edge, so a tree with one branch point per
# level is balanced by its shape: a trunk from the clock select to the middle
# of the channel, two buffers at the middles of the row halves, and one
# buffer at each pair. A second clock_tree_synthesis in the session stops in
# its characterization (CTS-0065), so the tree is built here.
# Each net takes the name of its driver with _clock added, since Verilator
# rejects an instance and a net of one name.
proc add_clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr { round($x * $dbu) - [[$buffer getMaster] getWidth] / 2 }] \
    [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set pairs [dict create]
set pin_y 0.0
foreach pin $slice_pins {
  set box [$pin getBBox]
  set pin_x [expr { round(([$box xMin] + [$box xMax]) / 2.0 / $dbu) }]
  set pin_y [expr { $pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $slice_pins] }]
  dict lappend pairs $pin_x $pin
}
if { [dict size $pairs] != 4 } {
  utl::error FLW 32 "slice clock pins in [dict size $pairs] columns, not 4"
}
set columns [lsort -real [dict keys $pairs]]
set west [expr { ([lindex $columns 0] + [lindex $columns 1]) / 2.0 }]
set east [expr { ([lindex $columns 2] + [lindex $columns 3]) / 2.0 }]
set trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT)]
lassign [$select getLocation] x y
set slice_root [odb::dbInst_create $block $trunk_master clk_slice_root]
set root_net [odb::dbNet_create $block clk_slice_root_clock]
$root_net setSigType CLOCK
[$slice_root findITerm A] connect $core_net
[$slice_root findITerm Y] connect $root_net
$slice_root setLocation $x $y
$slice_root setPlacementStatus PLACED
set trunk [add_clock_buffer clk_slice_trunk $trunk_master $root_net [expr { ($west + $east) / 2 }] $pin_y]
foreach {half middle} [list west $west east $east] {
  set branch [add_clock_buffer clk_slice_$half $trunk_master $trunk $middle $pin_y]
  foreach column $columns {
    if { abs($column - $middle) < abs($east - $west) / 2 } {
      set leaf [add_clock_buffer clk_slice_[expr { int($column) }] $trunk_master $branch $column $pin_y]
      foreach pin [dict get $pairs $column] {
        $pin connect $leaf
      }
    }
  }
}

# Each forwarded clock port gets a buffer beside the leaf of the register
# tree nearest to its pin, fed like that leaf, so that the port's clock and
# the port registers' clock arrive together.
proc hang_port_on_register_tree { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach {net driver} [ungated_clock_leaves_from [[$block findNet clk_core_tree] getName]] {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf [$best getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$port]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect [$bterm getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "%s driven by %s, fed like %s, %.1f um from the pin" $port [$buffer getName] \
    [$leaf getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}


foreach port {clk_out_west clk_out_east} {
  hang_port_on_register_tree $port
}

# Gate tree delay
# The tree builder gives the clock gates a tree of their own beside the
# registers' and does not balance the two (run top-r11: gated registers at
# 454 to 654 ps, free ones at 604 to 841). Buffers go in at the root of the
# gates' tree until the two means are within half a buffer.
proc register_means { } {
  lassign [::clock_arrival::measure clk_core] name pins means
  set gated {}
  set free {}
  dict for {pin corners} $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set time [dict get $corners slow]
    if { [regexp {^ICG} [get_property [get_cells -of_objects $driver] ref_name]] } {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  puts "registers measured: [dict size $pins], behind a clock gate: [llength $gated], free: [llength $free]"
  if { [llength $gated] == 0 || [llength $free] == 0 } {
    # Nothing to balance: one mean stands for both (the loop below then stops).
    utl::warn FLW 34 "no [expr { [llength $gated] ? {free} : {gated} }] registers measured on clk_core"
    set all [concat $gated $free]
    if { [llength $all] == 0 } {
      utl::error FLW 35 "no register of clk_core measured"
    }
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    return [list $mean $mean]
  }
  return [list [expr { [tcl::mathop::+ {*}$gated] / [llength $gated] }] \
    [expr { [tcl::mathop::+ {*}$free] / [llength $free] }]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_loads {}
foreach iterm [$tree getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  set output [[[$iterm getInst] findITerm Y] getNet]
  if { $output == "NULL" || ![string match *_regs [$output getName]] } {
    lappend gate_loads $iterm
  }
}
set delay_master [[ord::get_db] findMaster $::env(TOP_SLICE_DELAY_BUFFER)]
set gate_input $tree
lassign [$root getLocation] root_x root_y
set added 0
while { $added < 40 && [llength $gate_loads] > 0 } {
  lassign [register_means] gated free
  puts [format "gated registers at %.1f ps, free ones at %.1f ps" [expr { $gated * 1e12 }] [expr { $free * 1e12 }]]
  if { $gated > $free - 10e-12 } {
    break
  }
  incr added
  set net [add_clock_buffer clk_gate_delay_$added $delay_master $gate_input \
    [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }]]
  foreach iterm $gate_loads {
    $iterm disconnect
    $iterm connect $net
  }
  set gate_input $net
  estimate_parasitics -placement
}
puts "Gate tree delay buffers: $added"

# Slice tree delay
# The slices' registers should see the clock at the mean arrival of the top's
# registers, so the slice clock pins are due that much earlier than the mean
# by the slice's own insertion delay (midway between the minimum and maximum
# clock tree paths of its slow view). Buffers go in at the slice tree's root
# until its pins are within half a buffer of that time.
proc slice_insertion_delay { } {
  foreach lib $::env(SLOW_LIBS) {
    if { [regexp {tmc_slice[^/]*\.lib$} $lib] } {
      set in [open $lib]
      set text [read $in]
      close $in
      regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin
      regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> low
      regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> high
      return [expr { ($low + $high) / 2 * 1e-12 }]
    }
  }
  utl::error FLW 31 "no slow Liberty view of tmc_slice"
}

proc slice_pin_arrival { pins } {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set name [[$pin getInst] getName]/clk
    set vertex [lindex [[get_pins $name] vertices] 0]
    set total [expr { $total + [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] }]
  }
  return [expr { $total / [llength $pins] }]
}

set register_mean [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]
set target [expr { $register_mean - [slice_insertion_delay] }]
set delay_master [[ord::get_db] findMaster $::env(TOP_SLICE_DELAY_BUFFER)]
set added 0
while { $added < 40 } {
  set arrival [slice_pin_arrival $slice_pins]
  puts [format "slice clock pins at %.1f ps, due at %.1f ps" [expr { $arrival * 1e12 }] [expr { $target * 1e12 }]]
  if { $arrival > $target - 10e-12 } {
    break
  }
  incr added
  set buffer [odb::dbInst_create $block $delay_master clk_slice_delay_$added]
  set net [odb::dbNet_create $block clk_slice_delay_${added}_clock]
  $net setSigType CLOCK
  [$slice_root findITerm A] disconnect
  [$slice_root findITerm A] connect $net
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts "Slice tree delay buffers: $added"

# Local balance of gated and free registers
# The gate tree delay above matches the means of all gated and all free
# registers, but inside one merge stage its few free registers (pointers and
# input registers) stood about 115 ps before its gated FIFO entries (top-r19:
# u_merge_4 free at 520 ps, gated at 635 ps at SS), and the stage's own hold
# then missed by up to 156 ps at FF. Module by module, the free registers of a
# module whose gated ones are later by more than half a buffer get a delay
# buffer on each of their leaf nets, one level a round.
proc register_groups { } {
  lassign [::clock_arrival::measure clk_core] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set inst [get_cells -of_objects $pin]
    regexp {^([^/.]+)} [get_full_name $inst] -> module
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set kind [expr { [regexp {^ICG} [get_property [get_cells -of_objects $driver] ref_name]] ? "gated" : "free" }]
    set entry [list [sta::sta_to_db_inst $inst] [dict get $corners slow]]
    if { [dict exists $groups $module $kind] } {
      dict set groups $module $kind [linsert [dict get $groups $module $kind] end $entry]
    } else {
      dict set groups $module $kind [list $entry]
    }
  }
  return $groups
}

proc group_mean { entries } {
  if { [llength $entries] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries] }]
}

# Puts a buffer of MASTER between each leaf net and the clock pins of INSTS
# that it drives, beside those registers.
proc delay_register_clocks { insts master tag } {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net_name iterms} $by_net {
    incr count
    set name clk_local_${tag}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    $buffer setLocation [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
  }
  return $count
}

set local_master [[ord::get_db] findMaster $::env(TOP_SLICE_DELAY_BUFFER)]
set local_step 20e-12
for { set round 1 } { $round <= 10 } { incr round } {
  set moved 0
  estimate_parasitics -placement
  dict for {module kinds} [register_groups] {
    if { ![dict exists $kinds gated] || ![dict exists $kinds free] } {
      continue
    }
    set gated [group_mean [dict get $kinds gated]]
    set free [group_mean [dict get $kinds free]]
    if { $gated - $free > $local_step / 2 } {
      set insts [lmap entry [dict get $kinds free] { lindex $entry 0 }]
      set buffers [delay_register_clocks $insts $local_master ${module}_$round]
      puts [format "round %d: %s gated at %.1f ps, free at %.1f ps: %d delay buffers for %d free registers" \
        $round $module [expr { $gated * 1e12 }] [expr { $free * 1e12 }] $buffers [llength $insts]]
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
}

# Forwarded clock ports against their port registers
# Each forwarded clock port is due at the mean clock arrival of the registers
# that its ports serve: clk_out_west at those that capture the west inputs,
# clk_out_east at those that launch the candidate outputs. Fed like the
# nearest leaf, clk_out_west came 180 ps before its registers at FF and
# clk_out_east after its registers, and the port paths missed hold by up to
# 254 ps (top-r19). A port that is early gets a delay buffer ahead of its own
# buffer; one that is late is fed from the net above, a round at a time.
proc port_arrival { port } {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if { [dict exists $corners slow] } {
      return [dict get $corners slow]
    }
  }
  utl::error FLW 36 "no clock arrival at $port"
}

proc registers_mean { insts } {
  lassign [::clock_arrival::measure clk_core] clock pins means
  set by_inst [dict create]
  dict for {pin corners} $pins {
    if { [dict exists $corners slow] } {
      dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
    }
  }
  set total 0.0
  set count 0
  foreach name $insts {
    if { [dict exists $by_inst $name] } {
      set total [expr { $total + [dict get $by_inst $name] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 37 "no measured register among the port registers"
  }
  return [expr { $total / $count }]
}

# Registers reached from the ports named by PATTERNS through combinational
# cells and buffers alone, forward from inputs or backward from outputs
proc port_registers { patterns direction } {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
        lappend queue [list [$bterm getNet] 0]
      }
    }
  }
  set seen [dict create]
  set found [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net depth
    if { [dict exists $seen [$net getName]] || $depth > 12 } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if { ($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT") } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        if { ![regexp {^ICG} [$master getName]] } {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        set other_io [$other getIoType]
        set other_net [$other getNet]
        if { $other_net eq "NULL" || [$other_net isSpecial] } {
          continue
        }
        if { ($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "backward" && $other_io eq "INPUT") } {
          lappend queue [list $other_net [expr { $depth + 1 }]]
        }
      }
    }
  }
  return [lmap {name inst} $found { set name }]
}

set port_registers [dict create \
  clk_out_west [port_registers {stub* track*} forward] \
  clk_out_east [port_registers {cand*} backward]]
dict for {port insts} $port_registers {
  set buffer [$block findInst clkbuf_$port]
  set target [registers_mean $insts]
  set delays 0
  set lifts 0
  for { set round 1 } { $round <= 40 } { incr round } {
    estimate_parasitics -placement
    set arrival [port_arrival $port]
    puts [format "%s at %.1f ps, its %d registers at %.1f ps" $port [expr { $arrival * 1e12 }] \
      [llength $insts] [expr { $target * 1e12 }]]
    set input [[$buffer findITerm A] getNet]
    if { $arrival > $target + $local_step / 2 } {
      # Fed from the net above the buffer that drives its input
      set above ""
      foreach iterm [$input getITerms] {
        if { [$iterm getIoType] == "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
          set above [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if { $above eq "" } {
        break
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      incr lifts
    } elseif { $arrival < $target - $local_step / 2 } {
      incr delays
      set name clk_port_delay_${port}_$delays
      set delay [odb::dbInst_create $block $local_master $name]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      lassign [$buffer getLocation] bx by
      $delay setLocation $bx $by
      $delay setPlacementStatus PLACED
    } else {
      break
    }
  }
  puts "$port: fed $lifts levels higher, $delays delay buffers"
}

detailed_placement -max_displacement {2000 400}
# Legalization moves a repeater that the tree builder put over a slice to the
# channel on one side or the other, which makes new crossings (clknet_5_4 and
# clknet_5_5 on top-r22); they get their buffers here and are legalized again.
if { [split_slice_crossings clock $::env(TOP_SLICE_DELAY_BUFFER) slice_crossing_clock_placed] > 0 } {
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
write_stage

estimate_parasitics -placement
report_top_clock clk_core $::env(REPORTS)/4_cts_clock.txt
