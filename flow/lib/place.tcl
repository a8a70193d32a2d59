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

# Inputs that got a port buffer, with the buffer's master
proc port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    return ""
  }
  return [$master getName]
}

set port_buffers {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [port_buffer $net] ne ""} {
    lappend port_buffers [list [$bterm getName] [port_buffer $net]]
  }
}

# Setup repair may take a port buffer out as a gain in delay, and the port
# then meets logic directly, so a lost one is put back after each repair.
proc restore_port_buffers {} {
  set restored 0
  foreach entry $::port_buffers {
    lassign $entry port master
    set net [[[block] findBTerm $port] getNet]
    if {[port_buffer $net] ne ""} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $master
    incr restored
  }
  puts "place: $restored port buffers put back"
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Sizes and rebuffers the late paths on placement estimates, so the paths read
# at this stage show the design and not the first buffering. Hold waits for
# the clock tree.
repair_timing -setup -setup_margin 0 -skip_vt_swap
release_added_cells
restore_port_buffers

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement

# The first repair takes the far ends of the top's long wires for out of reach
# and sets them apart; on the legal placement a second pass closes most of them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_vt_swap
release_added_cells
restore_port_buffers
detailed_placement
check_placement -verbose

save_stage place
