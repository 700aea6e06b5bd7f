# Constraint check of the top

# check_setup lists the forwarded clock ports as unconstrained endpoints,
# because no output delay is set on them. They are the sources of clk_fwd_west
# and clk_fwd_east, and the link blocks time our data against them, so an
# output delay would only stand in for a check that does not exist. We leave
# exactly those ports out and stop on any other finding.
proc check_top_constraints { } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }

  tee -variable findings { check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks }
  set kept {}
  foreach line [split $findings "\n"] {
    set name [string trim $line]
    if { $name eq "" || $name in $sources
      || [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $name] } {
      continue
    }
    lappend kept $line
  }
  if { [llength $kept] > 0 } {
    puts "Other findings of check_setup:"
    puts [join $kept "\n"]
    utl::error FLW 21 "check_setup found faults in the constraints"
  }
}
