################################################################################
# floorplan_bad_partition.tcl : spoiled partition for the floorplan check
################################################################################
# The floorplan check must fail on this case. It runs on the placed partition
# after this script has raised the utilization target in the settings,
# turned way 0 low to R0, moved a ring pin to the south edge and cut the
# first scan chain after its first flop. Each shows as a failed item.

set target_utilization 0.60

foreach inst [$block getInsts] {
  if {[string match *u_way0_low* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

place_pin -pin_name ring_in_valid -layer M5 -location {20.0 0.0} -force_to_die_boundary

set first [next_on_chain [[$block findBTerm {scan_in[0]}] getNet]]
set second [next_on_chain [[$first findITerm QN] getNet]]
[$second findITerm SI] disconnect
