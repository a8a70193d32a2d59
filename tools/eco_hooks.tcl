################################################################################
# eco_hooks.tcl : layout tool commands of a netlist change
################################################################################

# laypnr's update_netlist pairs registers, blocks and ports by name, proves
# which nets of the layout still carry the new netlist's signals, and adds
# only the gates that differ. Returns the count of nets with other pins.
proc hook_netlist_patch {netlist top} {
  return [update_netlist -top $top $netlist]
}

# Repair of the change's cells. At laypnr's default price of area for speed
# (-area_per_period 10), repair on the routed change stopped 209 ps short on
# the hash stage with 4,837 um2 free (RSZ-9933), so the new cells may buy
# speed at ten times that price, at high effort.
proc hook_eco_repair_settings {} {
  set_opt_config -area_per_period 100 -effort high
  return 1
}
