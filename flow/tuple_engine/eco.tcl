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

set frozen_dir  $::env(FLOW_FROZEN)
set report_dir  $build_dir/reports/eco
set figure_file $report_dir/figures.txt
file mkdir $report_dir
file delete -force $figure_file

# Stage A bucket and the bucket that command control keeps
set hash_stage {u_mask_hash.hash_bucket*/D u_command.kept_bucket*/D}

# Cells whose free area takes the change (specification, section 13)
set change_area {u_mask_hash.* u_registers.g_mask*}
set mask_gates  {u_registers.g_mask*u_icg}

# Setup margins of the hash stage. The route took 142 ps of it in a trial
# (19.4 ps placed, -122.3 ps routed), so repair on estimates aims at 100 ps
# and repair on extracted wires at 20 ps.
set placed_margin 100
set routed_margin 20

# The new global route moves frozen wires too, and the final extraction read
# a port path 11 ps worse than the repair before it (7.4 against -3.5 ps), so
# the repair holds every path to 10 ps.
set port_margin 10

# Seed clock: an ICGx4 gate and a BUFx4f leaf for every 12 registers at most
# that stand closer than 15 um to each other
set gate_master     ICGx4_ASAP7_75t_L
set leaf_buffer     BUFx4f_ASAP7_75t_L
set leaf_group_size 12
set leaf_gap        15.0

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
eco_place $frozen $place_density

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
eco_legalize $frozen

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
eco_legalize $frozen
set placed [eco_worst_setup $hash_stage]
puts [format "eco: placed, hash stage %.1f ps on estimates" $placed]

set moved [eco_moved_cells $places $frozen]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] frozen cells moved, such as [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set touched [eco_touched_nets $frozen_pins $places]
eco_destroy_wires $touched
global_route -end_incremental

file mkdir $build_dir/reports/route
set drc_file $build_dir/reports/route/drc.rpt
set incremental_markers [eco_detailed_route $drc_file]
set markers $incremental_markers
set route_mode incremental

# The new cones crowd the south band, and the router did not close the gaps
# that the frozen wires leave (6,154 to 10,153 markers in the trials). Every
# signal wire is then taken off and the whole partition routed again along
# the guides of the incremental route, with further calls going on from its
# wires while the count falls.
if {$markers > 0} {
  puts "eco: the incremental route left $markers markers, every signal wire is routed again along its guide"
  set route_mode guides
  eco_destroy_wires [eco_signal_nets]
  set markers [eco_detailed_route $drc_file]
  for {set call 0} {$call < 2 && $markers > 0} {incr call} {
    set before $markers
    set markers [eco_detailed_route $drc_file]
    if {$markers >= $before} {
      break
    }
  }
}

# The guides of an incremental route that still had overflow left 8,681 to
# 12,597 markers in the trials. A new global route of the whole partition
# closed every trial, and is the last resort. It goes beyond the agreed
# fallback and moves frozen wires too, so the figures name the route taken.
if {$markers > 0} {
  puts "eco: the route along the guides left $markers markers, the partition is routed globally again"
  set route_mode global
  eco_destroy_wires [eco_signal_nets]
  global_route -congestion_report_file $report_dir/congestion.rpt -verbose
  set markers [eco_detailed_route $drc_file]
}
if {$markers > 0} {
  error "eco: the detailed route left $markers markers"
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
# Timing sees the extraction only once it is read back from the SPEF.
set routed [eco_extracted_timing $rcx_rules $report_dir/routed.spef $hash_stage]
eco_hash_report $hash_stage $report_dir/hash_routed.rpt
puts [format "eco: routed, setup %.1f ps, hash stage %.1f ps, hold %.1f ps" {*}$routed]

# Frozen cells keep their places and sizes, so a repair may only add cells
# or resize new ones.
set repaired 0
set final $routed
lassign $routed routed_wns routed_hash_slack routed_hold
if {$routed_wns < $port_margin || $routed_hash_slack < $routed_margin || $routed_hold < 0} {
  set held [eco_hold_frozen $frozen]
  set released [port_paths released]
  if {[flow_hook routed_repair $rcx_rules $routed_margin $routed_hold_margin] eq ""} {
    error "eco: timing misses after the route, and the layout tool has no repair hook"
  }
  if {$released} {
    port_paths restored
    flow_hook routed_repair $rcx_rules $port_margin $routed_hold_margin
  }
  eco_release_frozen $held
  set repaired 1
  set final [eco_extracted_timing $rcx_rules $report_dir/repaired.spef $hash_stage]
  eco_hash_report $hash_stage $report_dir/hash_repaired.rpt
  puts [format "eco: repaired, setup %.1f ps, hash stage %.1f ps, hold %.1f ps" {*}$final]
}
lassign $final final_wns final_hash_slack final_hold

set moved [eco_moved_cells $places $frozen]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] frozen cells moved, such as [lindex $moved 0]"
}

set all_new [eco_new_cells $places]
set all_inside 0
foreach inst $all_new {
  incr all_inside [eco_inside $inst $area_box]
}
eco_write_names $report_dir/cells_added.txt [lmap inst $all_new {$inst getName}]
eco_figures $figure_file [list \
  cells_added           [llength $all_new] \
  cells_removed         [llength $removed] \
  new_cell_area_um2     [format %.1f $new_area] \
  free_area_um2         [format %.1f $free_area] \
  new_cells_in_area     "$inside of [llength $new_cells]" \
  all_new_in_area       "$all_inside of [llength $all_new]" \
  seed_scan_flops       [llength $seed_flops] \
  seed_chain_link       "$chain_previous $chain_next" \
  seed_clock_leaves     [join $leaf_counts /] \
  nets_patched          $patched_nets \
  nets_touched          [llength $touched] \
  incremental_markers   $incremental_markers \
  route_mode            $route_mode \
  router_markers        $markers \
  repaired_after_route  $repaired \
  hash_slack_frozen_ps  [format %.1f $frozen_hash_slack] \
  hash_slack_placed_ps  [format %.1f $placed] \
  hash_slack_routed_ps  [format %.1f $routed_hash_slack] \
  hash_slack_final_ps   [format %.1f $final_hash_slack] \
  wns_frozen_ps         [format %.1f $frozen_wns] \
  wns_routed_ps         [format %.1f $routed_wns] \
  wns_final_ps          [format %.1f $final_wns] \
  hold_final_ps         [format %.1f $final_hold]]

save_stage route
