# Netlist and placement-estimated parasitics of one placed level
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
