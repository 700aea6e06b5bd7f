# Flat timing of the top with its eight slices, one mode and one corner

# Liberty of the corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Both levels linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design tmc

# Parasitics of each level
read_spef $::env(TOP_SPEF)
for {set k 0} {$k < 8} {incr k} {
  read_spef -path u_slice_$k $::env(SLICE_SPEF)
}

# The estimated run has no clock tree yet, so its clocks stay ideal
set ::clock_tree_built [expr {!$::env(ESTIMATE)}]
read_sdc $::env(SDC)

# Every register clocked in this mode
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
  }
}
puts "unclocked registers $::env(MODE) $::env(CORNER) $unclocked"

proc picoseconds { seconds } {
  return [format %.1f [expr {$seconds * 1e12}]]
}

puts "setup $::env(MODE) $::env(CORNER) [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]]"
puts "hold $::env(MODE) $::env(CORNER) [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if { $::env(LATENCY) } {
  # Insertion delay from u_pll/clk_out to every register and SRAM clock pin
  # The latency of a pin is taken midway between its early and late arrival.
  set sinks [sta::all_registers -clock_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
    set name [get_full_name $sram]
    lappend sinks [get_pins $name/rclk] [get_pins $name/wclk]
  }
  set latencies {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if { $late == "NULL" || $early == "NULL" } {
      puts "no arrival at [get_full_name $pin]"
      continue
    }
    lappend latencies [list [expr {([$late arrival] + [$early arrival]) / 2}] [get_full_name $pin]]
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] shortest first_pin
  lassign [lindex $latencies end] longest last_pin
  puts "latency [llength $latencies] [picoseconds $shortest] [picoseconds $longest] $first_pin $last_pin"
}
