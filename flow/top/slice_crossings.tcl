# Trial, not yet a stage of the flow: nets drawn across a whole slice
#
# Repair and the tree builder put repeaters on the straight line from driver
# to load, so some nets join two vertical channels (or a channel and a strip)
# at a height inside a slice. Over a slice no horizontal layer is free, so
# such a net has no route inside its bounding box, and FastRoute's later
# passes, which search a box around the net widened step by step, do not
# reach the detour through the central channel or a trunk band (top-r22).
# Each such net gets a buffer above its driver in the nearer channel, so
# that both halves have a route inside their boxes. Nets with a port or a
# slice pin are left alone and counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tmc_slice" } {
    lappend slices [$inst getBBox]
  }
}
set master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set split 0
set left 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set iterms [$net getITerms]
  set xs {}
  set ys {}
  set driver ""
  set fixed [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set fixed 1
    }
    lassign [$iterm getAvgXY] ok x y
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
  foreach box $slices {
    if { $y0 > [$box yMin] && $y1 < [$box yMax] && $x0 < [$box xMin] && $x1 > [$box xMax] } {
      if { $fixed || $driver eq "" } {
        incr left
        puts "slice crossing left: [$net getName]"
        break
      }
      set middle [expr { ($y0 + $y1) / 2 }]
      if { $middle - [$box yMin] > [$box yMax] - $middle } {
        set y [expr { [$box yMax] + round(1.2 * $dbu) }]
      } else {
        set y [expr { [$box yMin] - round(1.5 * $dbu) }]
      }
      incr split
      set buffer [odb::dbInst_create $block $master slice_crossing_$split]
      set half [odb::dbNet_create $block slice_crossing_${split}_net]
      $half setSigType [$net getSigType]
      foreach iterm $iterms {
        if { $iterm ne $driver } {
          $iterm disconnect
          $iterm connect $half
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $half
      $buffer setLocation [expr { round($driver_x) }] [expr { round($y) }]
      $buffer setPlacementStatus PLACED
      puts [format "slice crossing %s (%d pins): buffer at %.2f %.2f um" [$net getName] \
        [llength $iterms] [expr { $driver_x / double($dbu) }] [expr { $y / double($dbu) }]]
      break
    }
  }
}
puts "slice crossings: $split nets given a channel buffer, $left left"
