################################################################################
# place.tcl : timing-driven global placement and legalization
################################################################################

source [file join [file dirname [info script]] common.tcl]

open_stage stitch
note_group_members

flow_hook place_settings

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Goes on from the first placement, now with the chains stitched. A level
# whose wires crowd asks for room for routes as well.
set placement_options [list -incremental -timing_driven -density $place_density -random_seed $seed]
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------
# The fan-out bound is the flow's own, so that wide enables and resets get
# buffer trees; the SDC sets no limit.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Sizes and rebuffers the late paths on placement estimates, so the paths read
# at this stage show the design and not the first buffering. Hold waits for
# the clock tree.
repair_timing -setup -setup_margin 0 -skip_vt_swap
release_added_cells

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement

# The first repair takes the far ends of the top's long wires for out of reach
# and sets them apart; on the legal placement a second pass closes most of them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_vt_swap
release_added_cells
detailed_placement
check_placement -verbose

save_stage place
