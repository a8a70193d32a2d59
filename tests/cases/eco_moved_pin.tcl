################################################################################
# eco_moved_pin.tcl : one key pin moved a track along the south edge
################################################################################

# The check must then fail on slot_key[0] alone.
set moved_pin [[block] findBTerm {slot_key[0]}]
set moved_box [lindex [[lindex [$moved_pin getBPins] 0] getBoxes] 0]
set layer     [$moved_box getTechLayer]
set x [to_um [expr {([$moved_box xMin] + [$moved_box xMax]) / 2 + [$layer getPitch]}]]
set y [to_um [expr {([$moved_box yMin] + [$moved_box yMax]) / 2}]]
place_pin -pin_name {slot_key[0]} -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
