# Constraints of one mode and corner, resolved on the top for the flat timing
#
# The SDC sets port budgets at the registers' mean clock arrival
# (at_mean_arrival). Over the flat design's 118,730 clock pins that took over
# 30 minutes in sta and in OpenROAD alike, where the top's own 8,962 take
# seconds in OpenROAD. The top's sign-off takes the mean over the top's
# registers, with each slice as a block, so OpenROAD reads the constraints
# here on the top alone (the slice as its abstract, without timing) and
# writes them out with each reference pin resolved, for the flat session.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design tmc
read_spef $::env(TOP_SPEF)
set ::clock_tree_built [expr {!$::env(ESTIMATE)}]
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(RESOLVED_SDC)
puts "constraints $::env(MODE) $::env(CORNER) resolved"
