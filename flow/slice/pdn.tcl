# tmc_slice power grid
#
# Rails on M1 and M2 follow the rows, M5 runs north to south over the cells
# and M6 runs east to west as the block's supply pins. The top reaches the M6
# straps from M7. Each bank has M5 straps of its own over its M4 supply bars.
source $::env(FLOW_COMMON)/util.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells
# The 18 nm rails reach M5 only through the via stacks under its straps, so
# the M5 pitch sets the drop under the large clock buffers. On the placement
# of slice-r3 it is 4.2 mV at a pitch of 5.4 um and 2.6 mV at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# A 54th pair would straddle the core's north edge, where pdngen drops it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 \
  -number_of_straps 53
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# Each bank draws 7.5 mW in the analysis (5.5 mW from its Liberty plus the
# 2 mW added for every SRAM), and most of its drop was in the vias onto its M4
# bars and along them. Wide straps every 1.8 um give each bar five vias per
# net, where the cell grid gave one or two.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.2 -pitch 1.8 -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Standard cells are not placed yet, so only macros and taps are held to the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies
write_stage
