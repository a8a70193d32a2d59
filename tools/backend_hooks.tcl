################################################################################
# backend_hooks.tcl : layout tool settings after placement
################################################################################

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc hook_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# laypnr's repair_design leaves the nets of ports under case analysis, such
# as scan_en, with all their loads unless -case_ports is given.
proc hook_design_repair_options {} {
  return [list -case_ports]
}

# Hold repair pads only the ends that miss the margin. Without
# -hold_missed_only laypnr also pads ends that meet it, and put some 480
# buffers on SRAM read data with 100 ps of hold in hand.
# A level that names hold cells lets laypnr use them here alone, since the
# dont-use list bars every xp67 cell, delay cells among them.
proc hook_hold_repair {margin} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
  return 1
}

# Setup repair on global routes. laypnr's repair_timing sizes every cell
# together before the detailed route and, in its finish, buffers wires over
# hardened blocks for sharper edges. At the top that inserted 11,011 buffers
# and left the route with overflow on 4,181 gcell edges (run top-route-07).
# -few_cells changes only the cells of failing paths, and -skip_last_gasp
# leaves out the finish.
proc hook_groute_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_last_gasp
  return 1
}

# Repair on extracted wires after the detailed route. laypnr's
# repair_routed_timing extracts, repairs, routes again and undoes a round that
# loses. Estimates price the clock trees some 40 ps slower than extraction,
# so hold repaired on global routes does not hold on the extracted tree.
# A level's routed_slew_margin (percent) goes to repair_design inside it.
proc hook_routed_repair {rules setup_margin hold_margin} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  set options [list -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only}]
  if {[info exists ::routed_slew_margin]} {
    lappend options -design_args [list -slew_margin $::routed_slew_margin]
  }
  repair_routed_timing {*}$options
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
  return 1
}

# Held nets routed again on other layers, as a trial: laypnr's begin_trial
# and end_trial take the whole attempt back, wires and all, if the detailed
# route leaves violations. In run top-route-12 the router gave up on 95 such
# nets in the channel between the rows with 7,171 violations.
proc hook_held_reroute {layers nets drc_file} {
  begin_trial
  set_net_routing -layers $layers $nets
  global_route -start_incremental
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1
  set report [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$markers > 0} {
    end_trial -undo
    puts "route: the new routes left $markers violations and were taken back"
    return 0
  }
  end_trial -keep
  return 1
}
