# Picture of the placed top: cells, macros and M7, with the upper grid hidden
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true

# Offscreen, the view has no extent of its own, so the die is given.
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(OUTPUT)
