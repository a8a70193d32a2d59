################################################################################
# eco.tcl : hash seed change on the routed partition
################################################################################

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/backend.tcl
source $flow_root/flow/lib/eco_netlist.tcl
source $flow_root/flow/lib/eco_layout.tcl
source $flow_root/flow/lib/eco_scan.tcl
if {[info exists ::env(FLOW_ECO_HOOKS)] && $::env(FLOW_ECO_HOOKS) ne ""} {
  source $::env(FLOW_ECO_HOOKS)
}

source $flow_root/flow/tuple_engine/eco_setup.tcl
file delete -force $figure_file

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
read_corner_libraries
read_db $frozen_dir/route.odb
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $frozen_dir/final.spef

set frozen_hash_slack [eco_worst_setup $hash_stage]
set frozen_wns        [worst_slack -scene slow -max]
eco_hash_report $hash_stage $report_dir/hash_frozen.rpt
set frozen_pins       [eco_net_pins]
set places            [eco_cell_places]

set area_box  [eco_cells_box $change_area]
set free_area [eco_free_area $area_box]
puts [format "eco: %.1f um2 free beside mask and hash, %s" $free_area [eco_box_um $area_box]]

# ------------------------------------------------------------------------------
# New netlist
# ------------------------------------------------------------------------------
# The new netlist gets the frozen chains first. The layout tool then pairs
# registers by name and copies in the gates of the cones that changed.
eco_write_scan_netlist $netlist $build_dir/eco_netlist.v

# Incremental global routing follows the patch from here, as it did when the
# route was part of this stage, so that the placement stays as it was; the
# route stage starts its own.
global_route -start_incremental
set patched_nets [flow_hook netlist_patch $build_dir/eco_netlist.v $top_module]
if {$patched_nets eq ""} {
  error "eco: the layout tool has no netlist patch hook"
}

set frozen    [eco_frozen_cells $places]
set new_cells [eco_new_cells $places]
set removed   [eco_removed_cells $places]
eco_write_names $report_dir/cells_removed.txt $removed
set new_area 0.0
foreach inst $new_cells {
  set new_area [expr {$new_area + [master_area [$inst getMaster]]}]
}
puts [format "eco: %d cells added (%.1f um2), %d removed" [llength $new_cells] $new_area [llength $removed]]
if {$new_area > $free_area} {
  error [format "eco: the new cells take %.1f um2, and only %.1f um2 is free beside mask and hash" $new_area $free_area]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------
set seed_flops [eco_swap_flops $new_cells]
set new_cells  [eco_new_cells $places]
puts "eco: [llength $seed_flops] new flops swapped for scan flops"

set frozen_gates {}
foreach pattern $mask_gates {
  foreach inst $frozen {
    if {[string match $pattern [$inst getName]]} {
      lappend frozen_gates $inst
    }
  }
}
foreach gate [eco_gate_clocks $new_cells $frozen_gates] {
  lassign $gate name before after
  puts "eco: clock gate $name moved from $before to the leaf $after"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
eco_place $frozen $place_density $eco_padding

set inside 0
foreach inst $new_cells {
  incr inside [eco_inside $inst $area_box]
}
puts "eco: $inside of [llength $new_cells] new cells stand beside mask and hash"

# Seed clock leaves and the chain, by the places the flops took
set leaf_counts {}
foreach inst [eco_new_cells $places] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_counts {*}[eco_gate_leaves $inst $gate_master $leaf_buffer $leaf_group_size $leaf_gap]
  }
}
puts "eco: seed clock leaves drive [join $leaf_counts {, }] registers"
eco_legalize $frozen $eco_padding

set chain_flops [eco_chain_flops $frozen clk]
eco_scan_enables $seed_flops $chain_flops
lassign [eco_stitch $seed_flops $chain_flops] chain_previous chain_next chain_added
puts [format "eco: %d seed flops go into the clk chain between %s and %s, %.1f um of chain added" \
  [llength $seed_flops] $chain_previous $chain_next $chain_added]

# Frozen wires keep their extracted parasitics and new ones are estimated, so
# the new cells can be sized and buffered ahead of the route. The port paths
# have only their share of each crossing and are left out of the margin, as
# in the frozen flow's repair.
flow_hook eco_repair_settings
set held [eco_hold_frozen $frozen]
repair_design {*}[flow_hook design_repair_options]
set released [port_paths released]
repair_timing -setup -setup_margin $placed_margin
if {$released} {
  port_paths restored
}
eco_release_frozen $held
eco_legalize $frozen $eco_padding
set placed [eco_worst_setup $hash_stage]
puts [format "eco: placed, hash stage %.1f ps on estimates" $placed]

set moved [eco_moved_cells $places $frozen]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] frozen cells moved, such as [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
# Placed change
# ------------------------------------------------------------------------------
# The route is a stage of its own (eco_route.tcl). It starts from this
# database, with the frozen places, the change's area and the nets that the
# change touches.
set touched [eco_touched_nets $frozen_pins $places]
eco_write_names $report_dir/touched_nets.txt [lmap net $touched {$net getName}]
eco_write_state $report_dir/placed_state.tcl [list places $places area_box $area_box]

eco_figures $figure_file [list \
  cells_patched         [llength $new_cells] \
  cells_removed         [llength $removed] \
  new_cell_area_um2     [format %.1f $new_area] \
  free_area_um2         [format %.1f $free_area] \
  new_cells_in_area     "$inside of [llength $new_cells]" \
  seed_scan_flops       [llength $seed_flops] \
  seed_chain_link       "$chain_previous $chain_next" \
  seed_clock_leaves     [join $leaf_counts /] \
  nets_patched          $patched_nets \
  nets_touched          [llength $touched] \
  hash_slack_frozen_ps  [format %.1f $frozen_hash_slack] \
  hash_slack_placed_ps  [format %.1f $placed] \
  wns_frozen_ps         [format %.1f $frozen_wns]]

save_stage placed
