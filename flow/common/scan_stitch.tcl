# Scan chain stitching by location
#
# The scan flops are cut into one vertical strip per chain, and each chain
# serves the strip below its scan input pin. A chain runs down the west half
# of its strip and back up the east half, in bands of eight rows that it
# crosses alternately east and west, so it ends near where it starts. Every
# link is the previous flop's QN, so the chains invert. Before placement all
# flops sit at the origin and the chains follow instance names. A second call
# on a placed design takes the old chains apart first.
proc stitch_scan_chains { in_ports out_ports } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr { 8 * 0.27 * $dbu }]

  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [$inst getName]]
    }
  }
  set flops [lsort -integer -index 1 [lsort -index 3 $flops]]

  # Old links
  foreach flop $flops {
    set scan_in [[lindex $flop 0] findITerm SI]
    if { [$scan_in getNet] != "NULL" } {
      $scan_in disconnect
    }
  }
  foreach port $out_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if { $net != "NULL" } {
      $bterm disconnect
      remove_dead_driver $net
    }
  }

  # Chains in the order of their scan input pins from west to east
  set chains [llength $in_ports]
  set pins {}
  foreach in_port $in_ports out_port $out_ports {
    set bterm [$block findBTerm $in_port]
    set box [$bterm getBBox]
    lappend pins [list $in_port $out_port [expr { [$box xMin] + [$box xMax] }]]
  }
  set pins [lsort -integer -index 2 $pins]

  set count [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $count * $chain / $chains }]
    set last [expr { $count * ($chain + 1) / $chains - 1 }]
    set strip [lrange $flops $first $last]
    set middle [expr { [llength $strip] / 2 }]
    set order [concat \
      [order_bands [lrange $strip 0 [expr { $middle - 1 }]] $band down] \
      [order_bands [lrange $strip $middle end] $band up]]
    lassign [lindex $pins $chain] in_port out_port

    set bterm [$block findBTerm $in_port]
    set net [$bterm getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $in_port]
      $bterm connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
    }
    [$block findBTerm $out_port] connect $net
    puts "Scan chain $in_port to $out_port: [llength $order] flops"
  }
}

# Flops of a half strip in bands, north to south (down) or south to north
# (up), and in alternate directions across each band
proc order_bands { flops band direction } {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr { int($y / $band) }] [list $inst $x]
  }
  set keys [lsort -integer [dict keys $rows]]
  if { $direction == "down" } {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { !$east } {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 0]
    }
    set east [expr { !$east }]
  }
  return $order
}

# A scan output that was tied low leaves its tie cell without a load, often
# behind the port buffer that the flow put in front of the port. Both go, or
# the written netlist drives the port from the old net as well.
proc remove_dead_driver { net } {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if { [regexp {^TIE(LO|HI)} $master] } {
      odb::dbInst_destroy $inst
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
