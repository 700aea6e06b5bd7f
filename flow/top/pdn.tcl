# Top power grid: rails to M9, slice and PLL connections, and the bump array
source $::env(FLOW_COMMON)/util.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Supplies
# VDDA reaches only the PLL, and VSS is shared.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern .* -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Bump array
# Each rail has its bumps on a 40 um square lattice, VSS offset by half a pitch in
# both directions. We expect up to 2 W/mm2 over the die. A mesh to M9 dropped 1.3% at
# 1.6 W/mm2 with 50 um per rail, and the drop grows with the power density and the
# square of the pitch, so 40 um gives 1.3 x (2.0/1.6) x (40/50)^2 = 1.0%, inside the
# top's 1.4%. The M9 straps run under the bump columns, 20 um apart.
set bump_pitch 40.0
set bump_size 10.0
set strap_pitch [expr {$bump_pitch / 2}]
set pll [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tmc_pll" ? $inst : [continue]}
}] 0]
set pll_box [$pll getBBox]
set pll_center [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]

# The columns sit half a strap pitch either side of the PLL's center line, so
# that the VDDA straps over the PLL fall between two of them.
set column0 [expr {fmod($pll_center - $strap_pitch / 2, $bump_pitch)}]

# Standard cell grid, as the platform's up to M6
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 crosses the slices and meets their M6 pins, M8 and M9 carry the bump current.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 1.0 \
  -nets {VDD VSS} -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch - 1.6}] \
  -pitch $bump_pitch -offset [expr {$column0 - 0.8}] -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via pitches that keep the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name slice -voltage_domains CORE -macro -cells tmc_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLL: VDDA and VSS straps on M8 and M9 over it, fed by the two VDDA bumps
define_pdn_grid -name pll -voltage_domains CORE -macro -instances [$pll getName] \
  -halo {4.0 4.0 4.0 4.0} -grid_over_boundary
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -nets {VDDA VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 6.4 -nets {VDDA VSS}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Bumps as M9 block pins on the straps of their net
proc add_bump {block net x y size} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M9]
  set name "${net}_bump_[llength [$net getBTerms]]"
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  set half [expr {$size / 2}]
  odb::dbBox_create $pin $layer [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  $pin setPlacementStatus FIRM
}

# Each rail's bumps on its own straps, VDD rows and VSS rows alternating every
# half pitch, and one VDDA bump on each of the PLL's two VDDA straps
set row0 [expr {$bump_pitch / 2}]
set rails {}
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend rails [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
foreach rail $rails {
  lassign $rail net x y0 y1
  if {[$net getName] eq "VDDA"} {
    add_bump $block $net $x [expr {($y0 + $y1) / 2}] $bump_size
    continue
  }
  set first [expr {$row0 + ([$net getName] eq "VSS" ? $strap_pitch : 0)}]
  for {set y $first} {$y < $die_h} {set y [expr {$y + $bump_pitch}]} {
    if {$y - $bump_size / 2 >= $y0 && $y + $bump_size / 2 <= $y1} {
      add_bump $block $net $x $y $bump_size
    }
  }
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdda [$block findNet VDDA]
puts "bumps: [llength [$vdd getBTerms]] VDD, [llength [$vss getBTerms]] VSS, [llength [$vdda getBTerms]] VDDA"

write_stage
