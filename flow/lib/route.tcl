################################################################################
# route.tcl : global route, repair on its wires and detailed route
################################################################################

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

open_corner_stage cts
read_constraints_after_tree
note_group_members

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The M6 band of the top level is an obstruction of the floorplan, so no
# signal wire of this level enters it. The route is judged here, before the
# detailed route: no overflow, and timing close to met on its wires.
set report_dir $build_dir/reports/groute
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The repaired placement is routed again in full, so the route that the
# detailed router follows is judged by the same report. A level may leave
# out the electrical repair here with groute_design_repair 0, and the setup
# repair with groute_setup_repair 0.
if {![info exists groute_design_repair] || $groute_design_repair} {
  repair_design
}
if {![info exists groute_setup_repair] || $groute_setup_repair} {
  repair_setup groute
}
budget_hold on
if {[flow_hook hold_repair $hold_margin] eq ""} {
  repair_timing -hold -hold_margin $hold_margin
}
budget_hold off
release_added_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_repaired

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file mkdir $build_dir/reports/route
detailed_route -output_drc $build_dir/reports/route/drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
set released [port_paths released]
budget_hold on
if {[flow_hook routed_repair $rcx_rules $routed_setup_margin $routed_hold_margin] eq ""} {
  puts "route: no repair on extracted wires"
}
if {$released} {
  port_paths restored
  flow_hook routed_repair $rcx_rules 0 $routed_hold_margin
}
budget_hold off

# ------------------------------------------------------------------------------
# Held nets over the slew limit
# ------------------------------------------------------------------------------
# Repair may not touch a level's held trunk nets, and the router laid some of
# them on M2 and M3 for most of a pitch, whose resistance gave edges of up to
# 417 ps at SS (run top-route-04). Those whose loads see an edge over the
# level's limit are routed again on the upper layers. Binding all of them
# there from the start crowded the channel between the rows (run
# top-route-02), but the few that need it fit.
if {[info exists held_slew_limit]} {
  extract_parasitics -ext_model_file $rcx_rules
  set slow_nets {}
  foreach net [[block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $held_slew_limit} {
          lappend slow_nets $net
          break
        }
      }
    }
  }
  puts [format "route: %d held nets with an edge over %.0f ps, routed again on %s" \
    [llength $slow_nets] $held_slew_limit $held_slew_layers]
  if {[llength $slow_nets] > 0} {
    flow_hook held_reroute $held_slew_layers [lmap net $slow_nets {$net getName}] \
      $build_dir/reports/route/drc_held.rpt
  }
}

save_stage route
