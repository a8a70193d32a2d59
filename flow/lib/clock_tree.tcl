################################################################################
# clock_tree.tcl : clock trees and timing repair at both corners
################################################################################

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

open_corner_stage place
note_group_members

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
source $flow_root/flow/$design/clock.tcl

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
read_constraints_after_tree
estimate_parasitics -placement
report_stage cts_built

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in the functional mode, and the tool may
# leave such a net alone; its hook asks for a buffer tree on it like on any
# other net. Hold is repaired at both corners with a margin for the flat
# timing of the top.
flow_hook place_settings
set_max_fanout $max_fanout [current_design]
repair_design {*}[flow_hook design_repair_options]
repair_setup
budget_hold on
if {[flow_hook hold_repair $hold_margin] eq ""} {
  repair_timing -hold -hold_margin $hold_margin
}
budget_hold off
release_added_cells

detailed_placement
check_placement -verbose

# A level whose trees are balanced against views balances them again once
# repair has moved its registers.
if {[llength [info procs clock_after_repair]] > 0} {
  clock_after_repair
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
report_stage cts

save_stage cts
