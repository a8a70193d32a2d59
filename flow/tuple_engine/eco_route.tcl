################################################################################
# eco_route.tcl : route, repair and figures of the hash seed change
################################################################################

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/backend.tcl
source $flow_root/flow/lib/eco_layout.tcl
if {[info exists ::env(FLOW_ECO_HOOKS)] && $::env(FLOW_ECO_HOOKS) ne ""} {
  source $::env(FLOW_ECO_HOOKS)
}
source $flow_root/flow/tuple_engine/eco_setup.tcl

# A route trial (ECO_TRIAL) runs this stage with the trial's boxes and
# capacity cuts, and writes its figures, reports and database to
# trials/NAME in place of the stage's.
set trial [expr {[info exists ::env(ECO_TRIAL)] ? $::env(ECO_TRIAL) : ""}]
if {$trial ne ""} {
  if {![dict exists $route_trials $trial]} {
    error "eco: no route trial $trial; the trials are [dict keys $route_trials]"
  }
  set reroute_boxes     [dict get $route_trials $trial boxes]
  set route_adjustments [dict get $route_trials $trial adjust]
  set stage_dir   $report_dir
  set report_dir  $build_dir/trials/$trial
  set figure_file $report_dir/figures.txt
  file delete -force $report_dir
  file mkdir $report_dir
  eco_figures $figure_file [list trial $trial]
} else {
  set stage_dir $report_dir
}

# ------------------------------------------------------------------------------
# Placed change
# ------------------------------------------------------------------------------
read_corner_libraries
read_db $build_dir/placed.odb
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $frozen_dir/final.spef

set state    [eco_read_state $stage_dir/placed_state.tcl]
set places   [dict get $state places]
set area_box [dict get $state area_box]
set frozen   [eco_frozen_cells $places]
set touched  [eco_read_nets $stage_dir/touched_nets.txt]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The nets of the change lose their wires, and so do the frozen nets whose
# wires reach into the south band or the mouth of the channel beside it
# (eco_setup.tcl). Every other wire stays, and the global route, with its
# capacity cut where the router left markers in the trials, routes only the
# nets without wires. Frozen nets between some ports and their registers keep
# their wires there too, unless the change touches them (eco_setup.tcl).
eco_route_adjust $route_adjustments
global_route -start_incremental
eco_destroy_wires $touched
set rerouted [eco_nets_in_boxes $reroute_boxes]
set kept_port_nets 0
if {$keep_port_path_wires} {
  set port_nets [dict create]
  foreach net [eco_port_path_nets $kept_wire_inputs $kept_wire_outputs] {
    dict set port_nets [$net getName] 1
  }
  set boxed [llength $rerouted]
  set rerouted [lmap net $rerouted {
    if {[dict exists $port_nets [$net getName]]} { continue }
    set net
  }]
  set kept_port_nets [expr {$boxed - [llength $rerouted]}]
  puts "eco: [dict size $port_nets] nets on port paths, $kept_port_nets of them in the boxes keep their wires"
}
eco_destroy_wires $rerouted
puts "eco: [llength $touched] nets of the change and [llength $rerouted] frozen nets around it are routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set drc_file $report_dir/drc.rpt
if {$trial eq ""} {
  file mkdir $build_dir/reports/route
  set drc_file $build_dir/reports/route/drc.rpt
}
set incremental_markers [eco_detailed_route $drc_file]
set markers $incremental_markers
set route_mode incremental

if {$trial ne "" && $markers > 0} {
  eco_figures $figure_file [list nets_rerouted_frozen [llength $rerouted] router_markers $markers]
  write_db $report_dir/route.odb
  puts "eco: trial $trial left $markers markers"
  exit 0
}

# Last resorts, which no trial of the present settings needed: every signal
# wire taken off and the whole partition routed again along the guides, and
# then a new global route of the whole partition. Both move every frozen
# wire, so the figures name the route taken.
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
# or resize new ones, at the price that the placement stage set.
flow_hook eco_repair_settings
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

# ------------------------------------------------------------------------------
# Hold shares of the budgeted inputs
# ------------------------------------------------------------------------------
# Each budgeted input keeps its share of hold, counted as flat timing counts
# it, to the margin of its pattern at both corners (eco_setup.tcl). Endpoints
# short of it get delay cells in front, which are legalized and routed while
# every other cell and wire stays; the round repeats on the new extraction.
set share_rows [eco_input_hold_shares [dict keys $input_hold_margins] {slow fast}]
set short [eco_short_shares $share_rows $input_hold_margins]
set share_rounds 0
set ::eco_pad_cells {}
while {[dict size $short] > 0} {
  if {$share_rounds == $input_hold_rounds} {
    error "eco: [dict size $short] endpoints still short of their input hold share after $share_rounds rounds,\
      such as [lindex [dict keys $short] 0]"
  }
  incr share_rounds
  set before [llength $::eco_pad_cells]
  global_route -start_incremental
  set changed [eco_pad_endpoints $short $input_hold_cell $input_hold_cell_delay]
  eco_legalize_only [lmap cell [lrange $::eco_pad_cells $before end] {[block] findInst [get_full_name $cell]}]
  eco_destroy_wires [lmap name $changed {[block] findNet $name}]
  global_route -end_incremental -congestion_report_file $report_dir/congestion_shares.rpt
  set markers [eco_detailed_route $drc_file]
  if {$markers > 0} {
    set markers [eco_detailed_route $drc_file]
  }
  if {$markers > 0} {
    error "eco: the route of the delay cells for input hold shares left $markers markers"
  }
  set final [eco_extracted_timing $rcx_rules $report_dir/shares.spef $hash_stage]
  lassign $final final_wns final_hash_slack final_hold
  puts [format "eco: input hold shares, round %d, setup %.1f ps, hash stage %.1f ps, hold %.1f ps" \
    $share_rounds {*}$final]
  set share_rows [eco_input_hold_shares [dict keys $input_hold_margins] {slow fast}]
  set short [eco_short_shares $share_rows $input_hold_margins]
}
set share_file [open $report_dir/input_hold_shares.rpt w]
puts $share_file [format "%8s  %-6s %-24s %s" share corner port endpoint]
foreach row [lsort -real -index 0 $share_rows] {
  lassign $row share port end_pin scene
  puts $share_file [format "%8.1f  %-6s %-24s %s" $share $scene $port $end_pin]
}
close $share_file
set least_shares {}
foreach row [eco_least_shares $share_rows $input_hold_margins] {
  lassign $row pattern share port end_pin scene
  puts [format "eco: least input hold share of %s: %.1f ps at %s, %s" $pattern $share $port $scene]
  lappend least_shares "$pattern [format %.1f $share]"
}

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
  all_new_in_area       "$all_inside of [llength $all_new]" \
  nets_rerouted_frozen  [llength $rerouted] \
  port_nets_kept        $kept_port_nets \
  route_markers_first   $incremental_markers \
  route_mode            $route_mode \
  router_markers        $markers \
  repaired_after_route  $repaired \
  hash_slack_routed_ps  [format %.1f $routed_hash_slack] \
  hash_slack_final_ps   [format %.1f $final_hash_slack] \
  wns_routed_ps         [format %.1f $routed_wns] \
  wns_final_ps          [format %.1f $final_wns] \
  hold_final_ps         [format %.1f $final_hold] \
  input_hold_cells      [llength $::eco_pad_cells] \
  input_hold_rounds     $share_rounds \
  input_hold_least_ps   [join $least_shares {, }]]

if {$trial ne ""} {
  write_db $report_dir/route.odb
} else {
  save_stage route
}
