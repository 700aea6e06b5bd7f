# Net names for the written netlist

# Every port's net takes the port's name. Scan stitching moves a scan output
# port onto a new net, and a net that kept the port's name is written to the
# netlist as a second driver of the port.
proc restore_port_net_names { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if { $net == "NULL" || [$net getName] == $name } {
      continue
    }
    set other [$block findNet $name]
    if { $other != "NULL" } {
      $other rename [string map {[ _ ] {}} $name]_internal
    }
    $net rename $name
    incr renamed
  }
  puts "Port nets renamed: $renamed"
}
