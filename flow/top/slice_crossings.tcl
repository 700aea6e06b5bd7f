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
# A net crosses a slice when all its pins lie within the slice's height and
# some lie on either side of it. Such a net gets a buffer above or below the
# slice (whichever edge is nearer the middle of its pins) at its driver's x,
# which drives all its loads, so that the driver's half runs along the
# channel and the loads' half along the band outside the slice; both then
# have a route inside their bounding boxes. All loads pass through the one
# buffer, so a clock leaf's registers stay together. Nets with a port or a
# slice pin are left alone and counted.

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

# Nets that cross a slice, each as {net driver driver_x box fixed}, for KIND
# clock, signal or all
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
    set xs {}
    set ys {}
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
      lappend xs $x
      lappend ys $y
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
        set driver_x $x
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      if { $y0 > [$box yMin] && $y1 < [$box yMax] && $x0 < [$box xMin] && $x1 > [$box xMax] } {
        lappend crossings [list $net $driver $driver_x $box [expr { $fixed || $driver eq "" }] \
          [expr { ($y0 + $y1) / 2 }]]
        break
      }
    }
  }
  return $crossings
}

# Gives each crossing net of KIND a buffer of MASTER_NAME outside the slice
# (see above); TAG starts the new instances' and nets' names. Returns the
# number of nets split; nets that cannot be split are reported.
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
    lassign $crossing net driver driver_x box fixed middle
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
    set buffer [odb::dbInst_create $block $master $name]
    set half [odb::dbNet_create $block ${name}_net]
    $half setSigType [$net getSigType]
    set loads 0
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        $iterm disconnect
        $iterm connect $half
        incr loads
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr { round($driver_x) }] [expr { round($y) }]
    $buffer setPlacementStatus PLACED
    puts [format "slice crossing %s (%d loads): %s at %.2f %.2f um" [$net getName] $loads $name \
      [expr { $driver_x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  puts "slice crossings ($kind): $split nets given a buffer outside the slice, $left left"
  return $split
}

# Fails the stage if any net still crosses a slice
proc check_slice_crossings { } {
  set crossings [slice_crossing_nets all]
  foreach crossing $crossings {
    puts "slice crossing: [[lindex $crossing 0] getName]"
  }
  if { [llength $crossings] > 0 } {
    utl::error FLW 41 "[llength $crossings] nets cross a slice and have no route in their bounding box"
  }
  puts "slice crossings: none"
}
