# Constraints of one mode and corner, resolved on the top for the flat timing
#
# The SDC sets port budgets at the registers' mean clock arrival
# (at_mean_arrival). Over the flat design's 118,730 clock pins that took over
# 30 minutes in sta and in OpenROAD alike, where the top's own 8,962 take
# seconds in OpenROAD. The top's sign-off takes the mean over the top's
# registers, with each slice as a block, so OpenROAD reads the constraints
# here on the top alone (the slice as its abstract, without timing) and
# writes them out with each reference pin resolved, for the flat session.

# The top comes from its database where there is one. From the Verilog
# netlist of top-r15's repaired database, with the same SPEF, reading the SDC
# had not ended after 6 minutes, and from the database it took 25 s.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if { [info exists ::env(TOP_DB)] } {
  read_db $::env(TOP_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(TOP_NETLIST)
  link_design tmc
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built [expr {!$::env(ESTIMATE)}]
read_sdc $::env(SDC)

# Forwarded clocks left out
# The clocks generated on the forwarded clock ports, and the port delays that
# refer to them, are left out of the flat session. With them, sta's first
# timing update of the flat design had not ended after 50 minutes, and 2.3
# minutes without them. They time only the top's own ports and port
# registers, which the top's sign-off covers.
set forwarded {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    if { [llength [get_ports -quiet [get_full_name $source]]] } {
      lappend forwarded [get_property $clock name]
      break
    }
  }
}
set written $::env(RESOLVED_SDC).full
write_sdc -no_timestamp $written
set in [open $written]
set out [open $::env(RESOLVED_SDC) w]
set dropped 0
foreach line [split [read $in] \n] {
  set keep 1
  foreach name $forwarded {
    if { [string first "\{$name\}" $line] >= 0 || [string first "-name $name " $line] >= 0
         || [regexp "(^| )$name\$" $line] } {
      set keep 0
    }
  }
  if { $keep } {
    puts $out $line
  } else {
    incr dropped
  }
}
close $in
close $out
puts "forwarded clocks $::env(MODE) $::env(CORNER) [llength $forwarded] left out with $dropped constraint lines: $forwarded"
puts "constraints $::env(MODE) $::env(CORNER) resolved"
