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
# out the electrical repair here with groute_design_repair 0.
if {![info exists groute_design_repair] || $groute_design_repair} {
  repair_design
}
repair_setup
if {[flow_hook hold_repair $hold_margin] eq ""} {
  repair_timing -hold -hold_margin $hold_margin
}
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
if {[flow_hook routed_repair $rcx_rules $setup_margin $hold_margin] eq ""} {
  puts "route: no repair on extracted wires"
}
if {$released} {
  port_paths restored
  flow_hook routed_repair $rcx_rules 0 $hold_margin
}

save_stage route
