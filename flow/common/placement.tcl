# Placement helpers of the stages after global placement

# Cells that the tree builder or repair put inside a region join its group,
# because detailed placement keeps every other cell out of a region and the
# nearest place outside can lie tens of microns away.
proc join_region_groups { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if { $group == "" } {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" || [$inst getGroup] != "NULL" } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    foreach box $boxes {
      lassign $box group left bottom right top
      if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Cells that joined a region: $joined"
}
