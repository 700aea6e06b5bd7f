# Picture of the routed slice, without the supply grid and the fill
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 1
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 640 -area [list \
  [expr { [$die xMin] / $dbu - $margin }] [expr { [$die yMin] / $dbu - $margin }] \
  [expr { [$die xMax] / $dbu + $margin }] [expr { [$die yMax] / $dbu + $margin }]] \
  $::env(OUTPUT)
