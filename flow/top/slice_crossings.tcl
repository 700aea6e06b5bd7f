# Nets drawn across a whole slice
#
# Repair and the tree builder put repeaters on the straight line from driver
# to load, so some nets join two vertical channels (or a channel and a strip)
# at a height inside a slice. Over a slice no horizontal layer is free, so
# such a net has no route inside its bounding box, and FastRoute's later
# passes, which search a box around the net widened step by step, do not
# reach the detour through the central channel or a trunk band: on top-r22,
# 13 such nets held 3,276 of the first pass's 3,947 routing cells without
# capacity, and after five extra passes eight of them still lay across their
# slices, moved only to other heights.
#
# A net crosses a slice when its pins within the slice's height lie on both
# sides of it: the Steiner tree then joins the two sides straight across.
# top-r23 took only nets with every pin within that height, and its global
# route left 252 of its 302 overflow on one buffer's half whose buffer stood
# in the band above the slice and whose loads stood on both sides
# (runs/top-r23-slice-crossings.rst). The loads on the far side get a buffer
# above or below the slice at the driver's x, so that its net runs along the
# band and down the far channel. A clock net's other loads get a second
# buffer beside the first, so that its registers stay one buffer from the
# driver. Nets with a port or a slice pin are left alone and counted.

# Bounding boxes of the slice instances
proc slice_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match tmc_slice* [$master getName]] } {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# Nets that cross a slice, each as {net driver driver_x box fixed middle near
# far}, for KIND clock, signal or all. A net crosses a slice when its pins
# within the slice's height lie on both sides of it: a Steiner tree then joins
# the two sides straight across, whatever the net's other pins. NEAR holds the
# loads within that height on the driver's side, FAR those on the other.
proc slice_crossing_nets { kind } {
  set block [ord::get_db_block]
  set boxes [slice_boxes $block]
  set crossings {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set is_clock [expr { [$net getSigType] eq "CLOCK" }]
    if { ($kind eq "clock" && !$is_clock) || ($kind eq "signal" && $is_clock) } {
      continue
    }
    set pins {}
    set driver ""
    set driver_x 0
    set fixed [expr { [llength [$net getBTerms]] > 0 }]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set fixed 1
      }
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        continue
      }
      lappend pins [list $iterm $x $y]
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
        set driver_x $x
      }
    }
    if { [llength $pins] < 2 } {
      continue
    }
    foreach box $boxes {
      set west {}
      set east {}
      set ys {}
      foreach pin $pins {
        lassign $pin iterm x y
        if { $y > [$box yMin] && $y < [$box yMax] } {
          if { $x < [$box xMin] } {
            lappend west $iterm
            lappend ys $y
          } elseif { $x > [$box xMax] } {
            lappend east $iterm
            lappend ys $y
          }
        }
      }
      if { [llength $west] == 0 || [llength $east] == 0 } {
        continue
      }
      # The driver's side; a driver above or below the slice takes the side
      # with more pins as its own.
      if { $driver_x < [$box xMin] || ($driver_x <= [$box xMax] && [llength $west] >= [llength $east]) } {
        set near $west
        set far $east
      } else {
        set near $east
        set far $west
      }
      set near [lsearch -all -inline -not -exact $near $driver]
      set middle [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
      lappend crossings [list $net $driver $driver_x $box [expr { $fixed || $driver eq "" }] $middle $near $far]
      break
    }
  }
  return $crossings
}

# Moves ITERMS from their net to a new net driven by a new cell NAME of
# MASTER at X Y: a buffer whose input joins NET, or a tie cell of its own
# when NET's driver is one (OUTPUT names the new cell's output pin).
proc slice_crossing_buffer { block master net iterms name x y output } {
  set buffer [odb::dbInst_create $block $master $name]
  set half [odb::dbNet_create $block ${name}_net]
  $half setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $half
  }
  if { $output eq "Y" } {
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm $output] connect $half
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
}

# Gives each crossing net of KIND a buffer of MASTER_NAME above or below the
# slice (whichever edge is nearer the middle of its pins within the slice's
# height) at its driver's x, which drives the loads on the far side (a tie
# cell's net gets a tie cell there instead); the
# driver's half then runs along its channel and the buffer's along the band
# outside the slice and down the far channel. A clock net gets a second
# buffer beside the first for its other loads, so that all its registers
# stay one buffer from the driver. TAG starts the new instances' and nets'
# names. Returns the number of nets split; nets with a port or a slice pin
# are reported and left.
proc split_slice_crossings { kind master_name tag } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 40 "no master $master_name for the slice crossings"
  }
  set split 0
  set left 0
  foreach crossing [slice_crossing_nets $kind] {
    lassign $crossing net driver driver_x box fixed middle near far
    if { $fixed } {
      incr left
      puts "slice crossing left: [$net getName] (port, slice pin or no driver)"
      continue
    }
    if { $middle - [$box yMin] > [$box yMax] - $middle } {
      set y [expr { [$box yMax] + round(1.2 * $dbu) }]
    } else {
      set y [expr { [$box yMin] - round(1.5 * $dbu) }]
    }
    incr split
    set name ${tag}_$split
    set others {}
    if { [$net getSigType] eq "CLOCK" } {
      foreach iterm [$net getITerms] {
        if { $iterm ne $driver && [lsearch -exact $far $iterm] < 0 } {
          lappend others $iterm
        }
      }
    }
    # A tie cell's loads across the slice get a tie cell of their own.
    set driver_master [[$driver getInst] getMaster]
    if { [string match TIE* [$driver_master getName]] } {
      slice_crossing_buffer $block $driver_master $net $far $name $driver_x $y [[$driver getMTerm] getName]
    } else {
      slice_crossing_buffer $block $master $net $far $name $driver_x $y Y
    }
    if { [llength $others] > 0 } {
      slice_crossing_buffer $block $master $net $others ${name}_near $driver_x $y Y
    }
    puts [format "slice crossing %s: %s at %.2f %.2f um for %d loads across the slice%s" [$net getName] \
      $name [expr { $driver_x / double($dbu) }] [expr { $y / double($dbu) }] [llength $far] \
      [expr { [llength $others] > 0 ? ", ${name}_near beside it for the other [llength $others]" : "" }]]
  }
  puts "slice crossings ($kind): $split nets given a buffer outside the slice, $left left"
  return $split
}

# Fails the stage if any net still crosses a slice
proc check_slice_crossings { } {
  set crossings [slice_crossing_nets all]
  foreach crossing $crossings {
    lassign $crossing net driver driver_x box fixed middle near far
    puts "slice crossing: [$net getName] ([llength $near] and [llength $far] pins on either side)"
  }
  if { [llength $crossings] > 0 } {
    utl::error FLW 41 "[llength $crossings] nets have pins on both sides of a slice within its height"
  }
  puts "slice crossings: none"
}
