# tmc_slice floorplan: die, stub banks, track buffer, pins and taps
source $::env(FLOW_COMMON)/util.tcl
open_stage
report_cell_mix

# Die and core
set margin $::env(SLICE_CORE_MARGIN)
set core_width $::env(SLICE_CORE_WIDTH)
set core_height $::env(SLICE_CORE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set row_height 0.27

# Stub banks
# Stations 0 and 1 stand along the west edge and 2 and 3 along the east edge,
# even bin below odd, station by station from the south, spread over the full
# height. The macro's pins are on its west side, so the west column is
# mirrored to face them inward.
set sram [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [expr { [$sram getWidth] / double($dbu) }]
set sram_height [expr { [$sram getHeight] / double($dbu) }]
set bank_pitch [expr { floor(($core_height - $sram_height) / 3 / $row_height) * $row_height }]
set banks 0
set track_buffers 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $sram } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_bank_s([0-3])_(even|odd)} $name -> station parity] } {
    set slot [expr { 2 * ($station % 2) + ($parity == "odd") }]
    set y [expr { $core_bottom + $slot * $bank_pitch }]
    if { $station < 2 } {
      place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr { $core_right - $sram_width }] $y] \
        -orientation R0
    }
    incr banks
  } elseif { [regexp {u_track_buffer} $name] } {
    # Track buffer south of the lanes, above the track queue
    set x [expr { ($core_left + $core_right - $sram_width) / 2 }]
    set y [expr { $core_bottom + $::env(SLICE_TRACK_BUFFER_Y) }]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr track_buffers
  } else {
    utl::error FLW 10 "SRAM $name belongs to no bank"
  }
}
if { $banks != 8 || $track_buffers != 1 } {
  utl::error FLW 11 "found $banks stub banks and $track_buffers track buffers, expected 8 and 1"
}
check_macros

# Claim table region
# The cleaner matches, compares and updates its claim table in one cycle, so
# all of its cells are held together north of the lanes. The result buffer
# takes a copy of the whole table (about 3,000 bits) in one cycle, and with
# the region's edge between them those wires overflowed M3 and M5 along it,
# so the result buffer joins the region too. Synthesis keeps both modules.
# The region spans the space between the bank columns and is sized for their
# cells, with scan flops, at the density given.
set scan_growth 1.25
set table_area 0.0
set table {}
foreach inst [$block getInsts] {
  if { ![string match u_cleaner/* [$inst getName]] && ![string match u_result_buffer/* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isSequential] } {
    set area [expr { $area * $scan_growth }]
  }
  lappend table $inst
  set table_area [expr { $table_area + $area }]
}
if { [llength $table] == 0 } {
  utl::error FLW 14 "no cells of u_cleaner or u_result_buffer in the netlist"
}
set region_left [expr { $core_left + $sram_width + 10 }]
set region_right [expr { $core_right - $sram_width - 10 }]
set region_height [expr { $table_area / $::env(SLICE_CLEANER_DENSITY) / ($region_right - $region_left) }]
set region_bottom [expr { $core_bottom + $::env(SLICE_CLEANER_Y) - $region_height / 2 }]
set region [odb::dbRegion_create $block claim_table]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($region_left * $dbu) }] [expr { round($region_bottom * $dbu) }] \
  [expr { round($region_right * $dbu) }] [expr { round(($region_bottom + $region_height) * $dbu) }]
set group [odb::dbGroup_create $region claim_table]
foreach inst $table {
  $group addInst $inst
}
puts [format "Claim table: %d cells, %.0f um2 with scan flops, region %.1f x %.1f um" \
  [llength $table] $table_area [expr { $region_right - $region_left }] $region_height]

# Pins
# Inputs come from the trunk on the south (outer) edge, in the order of the
# banks and the track buffer above them. Results, clock and controls leave on
# the north (inner) edge, with the ends of each scan chain above its quarter
# of the slice. The resets reach every unit, so they enter at the middle next
# to the clock. Pins keep clear of the bank columns.
proc place_edge { pins y left right } {
  set track 0.048
  set pitch [expr { floor(($right - $left) / [llength $pins] / $track) * $track }]
  if { $pitch < $::env(SLICE_PIN_PITCH) } {
    utl::error FLW 12 "[llength $pins] pins do not fit between $left and $right um"
  }
  set start [expr { $left + ($right - $left - $pitch * ([llength $pins] - 1)) / 2 }]
  set x [expr { 0.012 + round(($start - 0.012) / $track) * $track }]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    set x [expr { $x + $pitch }]
  }
}

set south [concat \
  [bits in_stub_data 0 127] [bits in_stub_valid 0 1] \
  in_event_first in_event_done in_cfg_valid [bits in_cfg_addr 0 7] [bits in_cfg_data 0 15] \
  [bits in_track_data 0 63] [bits in_track_id 0 7] in_track_valid\[0\] \
  [bits in_track_data 64 127] [bits in_track_id 8 15] in_track_valid\[1\] \
  [bits in_stub_valid 2 3] [bits in_stub_data 128 255]]
set north [concat \
  test_mode scan_en res_ready res_valid res_end \
  scan_in\[0\] scan_out\[0\] [bits res_data 0 31] scan_in\[1\] scan_out\[1\] [bits res_data 32 63] \
  rst_n clk cfg_rst_n [bits res_data 64 95] scan_in\[2\] scan_out\[2\] [bits res_data 96 127] \
  scan_in\[3\] scan_out\[3\]]

set keepout [expr { $sram_width + $::env(SLICE_MACRO_HALO) }]
set pin_left [expr { $core_left + $keepout }]
set pin_right [expr { $core_right - $keepout }]
set die_top [expr { [[$block getDieArea] yMax] / double($dbu) }]
place_edge $south 0.096 $pin_left $pin_right
place_edge $north [expr { $die_top - 0.096 }] $pin_left $pin_right

set unplaced [lmap bterm [$block getBTerms] {
  expr { [$bterm getFirstPinPlacementStatus] == "NONE" ? [$bterm getName] : [continue] }
}]
if { [llength $unplaced] > 0 } {
  utl::error FLW 13 "ports without a pin: $unplaced"
}

# Taps by the platform's rules, with the rows cut around the macros
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $::env(SLICE_MACRO_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(SLICE_MACRO_HALO)
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Constant drivers next to their loads
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -max_fanout 8 $library/$cell/$port
}

check_constraints
write_stage
