# tmc_slice abstract for the top, checked against the ports of the netlist
source $::env(FLOW_COMMON)/util.tcl
read_views
read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

# Pins and directions of the abstract
set pins [dict create]
set layers [dict create]
set in [open $::env(OUTPUT)]
set pin ""
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    dict set pins $pin ""
  } elseif { $pin != "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction] } {
    dict set pins $pin [string tolower $direction]
  } elseif { $pin != "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    dict lappend layers $pin $layer
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
    set pin ""
  }
}
close $in

# Ports of the synthesized netlist, bit by bit, as the RTL declares them
set ports [dict create]
set in [open $::env(SLICE_NETLIST)]
set inside 0
while { [gets $in line] >= 0 } {
  if { [regexp "^module $::env(DESIGN)\\\\(" $line] } {
    set inside 1
  } elseif { $inside && [regexp {^endmodule} $line] } {
    break
  } elseif { $inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name] } {
    if { $high == "" } {
      dict set ports $name $direction
    } else {
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $in

set faults 0
dict for {port direction} $ports {
  if { ![dict exists $pins $port] } {
    puts "port $port has no pin in the abstract"
    incr faults
  } elseif { [dict get $pins $port] != $direction } {
    puts "pin $port is [dict get $pins $port], the port is $direction"
    incr faults
  }
}
dict for {pin direction} $pins {
  if { $pin in {VDD VSS} } {
    if { [lsort -unique [dict get $layers $pin]] != "M6" } {
      puts "supply pin $pin lies on [lsort -unique [dict get $layers $pin]], not M6 alone"
      incr faults
    }
  } elseif { ![dict exists $ports $pin] } {
    puts "pin $pin is no port of the netlist"
    incr faults
  }
}
puts "Abstract: [dict size $pins] pins for [dict size $ports] ports, faults: $faults"
if { $faults > 0 } {
  file delete $::env(OUTPUT)
  utl::error FLW 7 "the abstract does not match the netlist's ports"
}
