################################################################################
# floorplan_stray_cell.tcl : spoiled top for the floorplan check
################################################################################
# The floorplan check must fail on this case. It runs on the placed top after
# this script has taken one cell of the west column out of its group and
# moved it to the east strip beside the result port stage.

foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "west_column" && [is_flop $inst]} {
    $group removeInst $inst
    set die [$block getDieArea]
    $inst setLocation [expr {[$die xMax] - 10000}] [[$inst getBBox] yMin]
    break
  }
}
