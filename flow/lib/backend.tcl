################################################################################
# backend.tcl : corners and figures of the stages after placement
################################################################################

# Settings of the layout tool for these stages stand with the other hooks.
if {[info exists ::env(FLOW_BACKEND_HOOKS)] && $::env(FLOW_BACKEND_HOOKS) ne ""} {
  source $::env(FLOW_BACKEND_HOOKS)
}

# Another build's partition views, for the checks that take this flow's libraries
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set lef_files [string map [list $partition_views $::env(FLOW_PARTITION_VIEWS)] $lef_files]
  set lib_files [string map [list $partition_views $::env(FLOW_PARTITION_VIEWS)] $lib_files]
}

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------
# The partition's hash stage keeps the specification's 150 ps of setup slack
# for the late change. Repair holds every path of the partition to it, which
# touches only the hash and compare paths. Hold inside a partition reads a few
# ps worse in flat timing than alone, so every stage keeps 10 ps of hold. The
# top's repair on extracted wires keeps 16 ps, since sign-off read one slot
# input 11 ps worse at FF than that repair did (-1.4 ps into u_tuple4, run
# top-route-13). A margin of 20 ps from the tree on took 3,400 more buffers
# and overflowed the global route. The top's repair on extracted wires keeps
# 25 ps of setup, since sign-off read the top-route-16 layout up to 26 ps
# worse than the flow's last report (the credit into the slot arbiter's
# counter at -24.2 ps against the flow's worst slack of +1.7 ps); that repair
# touches only the paths that miss it and routes them again.
set setup_margins        {tuple_engine 150 megaflow_cache 0}
set setup_margin         [dict get $setup_margins $design]
set routed_setup_margins {tuple_engine 150 megaflow_cache 25}
set routed_setup_margin  [dict get $routed_setup_margins $design]
set hold_margin         10
set hold_uncertainty    8.0
set routed_hold_margins {tuple_engine 10 megaflow_cache 16}
set routed_hold_margin  [dict get $routed_hold_margins $design]

# The partition's slot and result ports have only their share of each
# crossing, which the hash stage's margin would put out of reach, and repair
# spent its passes on them and left the hash stage at 136 ps. It therefore
# leaves their paths out while it holds the margin, and holds them to zero
# after.
set margin_free_inputs  {tuple_engine {slot_*} megaflow_cache {}}
set margin_free_outputs {tuple_engine {lookup_* check_status} megaflow_cache {}}

proc port_paths {setting} {
  set inputs  [dict get $::margin_free_inputs $::design]
  set outputs [dict get $::margin_free_outputs $::design]
  if {$::setup_margin == 0 || [llength $inputs] + [llength $outputs] == 0} {
    return 0
  }
  set command [dict get {released set_false_path restored unset_path_exceptions} $setting]
  if {[llength $inputs] > 0} {
    $command -setup -from [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    $command -setup -to [get_ports $outputs]
  }
  return 1
}

# ------------------------------------------------------------------------------
# Hold of the crossings at the partitions' budgets
# ------------------------------------------------------------------------------
# The partition holds its side of each crossing and the top must hold its own
# with no help from the partition's delays. The top's repair sees only whole
# paths through the partition's timing view, so a level that lists
# budget_hold gets extra hold uncertainty on the clock pins that capture
# those crossings while hold is repaired: the top's registers behind the
# listed partition outputs, and the partitions' own clock pins for inputs.
proc budget_hold_pins {} {
  set pins {}
  foreach {kind patterns clock extra} $::budget_hold {
    set ports [get_pins -quiet [lmap pattern $patterns {string cat * / $pattern}]]
    if {[llength $ports] == 0} {
      error "budget hold: no pin matches $patterns"
    }
    set clock_pins {}
    if {$kind eq "outputs"} {
      foreach end [get_fanout -from $ports -endpoints_only -flat] {
        if {[llength [get_cells -quiet -of_objects $end]] == 0} {
          continue
        }
        set cell_name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $end]]]
        set clock_pin [get_pins -quiet $cell_name/$clock]
        if {$clock_pin ne ""} {
          lappend clock_pins $clock_pin
        }
      }
    } else {
      foreach cell [lsort -unique [lmap port $ports {get_full_name [get_cells -of_objects $port]}]] {
        lappend clock_pins [get_pins $cell/$clock]
      }
    }
    if {[llength $clock_pins] == 0} {
      error "budget hold: no clock pin captures $patterns"
    }
    lappend pins [list $clock_pins $extra]
  }
  return $pins
}

proc budget_hold {setting} {
  if {![info exists ::budget_hold]} {
    return
  }
  if {$setting eq "on"} {
    set ::budget_hold_set [budget_hold_pins]
    foreach entry $::budget_hold_set {
      lassign $entry clock_pins extra
      set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $clock_pins
    }
    puts "budget hold: [join [lmap entry $::budget_hold_set {format "%d clock pins +%.0f ps" [llength [lindex $entry 0]] [lindex $entry 1]}] {, }]"
  } else {
    foreach entry $::budget_hold_set {
      unset_clock_uncertainty -hold [lindex $entry 0]
    }
  }
}

proc repair_setup {{stage ""}} {
  set released [port_paths released]
  repair_setup_to $::setup_margin $stage
  if {$released} {
    port_paths restored
    repair_setup_to 0 $stage
  }
}

proc repair_setup_to {margin stage} {
  if {$stage eq "" || [flow_hook ${stage}_setup_repair $margin] eq ""} {
    repair_timing -setup -setup_margin $margin
  }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, so the stages from the
# clock tree on load the cells at SS and FF. Macros with a typical view only
# take that view at both corners; a partition view takes its own corner.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lef $::lef_files {
    read_lef $lef
  }
  set slow_cells [cell_libraries SS]
  set views [lrange $::lib_files [llength $slow_cells] end]
  foreach lib $slow_cells {
    read_liberty -corner slow $lib
  }
  foreach lib [cell_libraries FF] {
    read_liberty -corner fast $lib
  }
  foreach lib $views {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_ss.lib _ff.lib} $lib]
  }
}

# Clock wires are estimated as M5 wires, the layer of the trunks, in place of
# the platform's far more resistive average. Where the tool has extraction
# rules, these come back after it and price each wire by its own layer.
proc set_estimates {} {
  set_wire_rc -clock -layer M5
  flow_hook estimates
}

proc open_corner_stage {name} {
  read_corner_libraries
  read_db $::build_dir/$name.odb
  read_constraints
  set_estimates
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The SDC measures port budgets from the mean register arrival once the tree
# stands, so it is read again after every change of the tree.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_estimates
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Stage figures
# ------------------------------------------------------------------------------
# Setup at the slow corner, hold at both, and the clock arrivals of each
# clock's registers, written to reports/STAGE and printed as figures.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the flops of a clock; macros and clock gates are no sinks of
# the tree and are left out, as the SDC's mean arrival leaves them out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins scene clock} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}

# Mean clock arrival of the registers that launch each SRAM's inputs, less the
# SRAM's own clock arrival
proc macro_offsets {scene} {
  set offsets {}
  foreach inst [[block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[get_property $cell is_sequential]} {
        lappend launch [get_pins [get_full_name $cell]/CLK]
      }
    }
    set registers [lindex [mean_arrival $launch $scene clk] 0]
    set macro [clock_arrival [get_pins [$inst getName]/clk] $scene clk]
    lappend offsets [format %.1f [expr {$registers - $macro}]]
  }
  return $offsets
}

proc report_stage {stage} {
  set report_dir $::build_dir/reports/$stage
  file mkdir $report_dir
  foreach scene {slow fast} {
    report_checks -scene $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  report_clock_skew > $report_dir/skew.rpt

  set figures [list stage $stage \
    wns_ps       [format %.1f [worst_slack -scene slow -max]] \
    tns_ps       [format %.1f [total_negative_slack -scene slow -max]] \
    hold_slow_ps [format %.1f [worst_slack -scene slow -min]] \
    hold_fast_ps [format %.1f [worst_slack -scene fast -min]]]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    foreach scene {slow fast} {
      lassign [mean_arrival [flop_clock_pins $clock] $scene $clock] mean low high
      lappend figures ${clock}_${scene}_ps [format "%.1f %+.1f %+.1f" $mean $low $high]
    }
  }

  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
  }
  lappend figures clock_slew_ps [format %.1f $clock_slew]

  foreach scene {slow fast} {
    set offsets [macro_offsets $scene]
    if {[llength $offsets] > 0} {
      lappend figures macro_offset_${scene}_ps [join $offsets " "]
    }
  }

  set cells 0
  set buffers 0
  set slvt_cells 0
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  lappend figures cells $cells buffers $buffers \
    slvt_pct [format %.1f [expr {100.0 * $slvt_cells / max($cells, 1)}]] \
    cell_area [format %.1f $cell_area] \
    utilization [format %.2f [expr {100.0 * ($cell_area + [macro_area]) / $core_area}]]

  set figures_file [open $report_dir/figures.txt w]
  foreach {name value} $figures {
    puts $figures_file [format "%-18s %s" $name $value]
    puts [format "figure: %-18s %s" $name $value]
  }
  close $figures_file
}
