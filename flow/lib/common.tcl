################################################################################
# common.tcl : shared settings and procedures of the flow
################################################################################

set design     $::env(FLOW_DESIGN)
set flow_root  $::env(FLOW_ROOT)
set build_dir  $::env(FLOW_BUILD)
set platform   $::env(PLATFORM_DIR)
set sdc_file   $::env(FLOW_SDC)
set netlist    $build_dir/synth/$design.v
set seed       [expr {[info exists ::env(FLOW_SEED)] ? $::env(FLOW_SEED) : 1}]

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
proc cell_libraries {corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

source $flow_root/flow/$design/setup.tcl

# ------------------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------------------
# Settings that only the layout tool knows are kept with the tools; a step
# whose hook is missing runs with OpenROAD's defaults.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc flow_hook {name args} {
  if {[llength [info procs hook_$name]] == 0} {
    return ""
  }
  return [hook_$name {*}$args]
}

# ------------------------------------------------------------------------------
# Libraries and constraints of a session
# ------------------------------------------------------------------------------
proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

# The cells' Liberty is in ps, so the SDC and every time here are in ps.
# Lines of the SDC that name nothing are kept for the stage checks.
proc read_constraints {} {
  tee -variable ::sdc_log [list read_sdc $::sdc_file]
  set ::sdc_unmatched {}
  foreach line [split $::sdc_log "\n"] {
    if {[regexp {not found\.|does nothing} $line]} {
      lappend ::sdc_unmatched $line
    }
  }
  source $::rc_file
  flow_hook estimates
  set_dont_use $::dont_use_cells
  set_timing_margins
}

# Slow-corner margins of the specification: 5% OCV on cells and nets, 10% on
# the macros that have a typical view only, 30 ps setup and 8 ps hold
# uncertainty. They equal the SDC's and are set again so every stage times alike.
proc set_timing_margins {} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set macros [get_lib_cells -quiet */fakeram*]
  if {[llength $macros] > 0} {
    set_timing_derate -cell_delay -early 0.90 $macros
    set_timing_derate -cell_delay -late  1.10 $macros
  }
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold  8  [all_clocks]
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# ------------------------------------------------------------------------------
# Placement groups
# ------------------------------------------------------------------------------
# Buffers that repair puts on a net join the group of its driver. Repeaters of
# a net that leaves a region must stand along the net, so every cell that was
# not in a group when the stage began is taken out of it again.
proc note_group_members {} {
  set ::group_members [dict create]
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      dict set ::group_members [$inst getName] 1
    }
  }
}

proc release_added_cells {} {
  set released 0
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      if {![dict exists $::group_members [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  if {$released > 0} {
    puts "placement: $released added cells taken out of their groups"
  }
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "site $name is in no library"
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Macros are found by instance name, wherever synthesis put them in the hierarchy
proc find_macro {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] instances match, 1 expected"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n>; both have QN only, so a chain inverts at each flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Standard-cell area with every flop counted as its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Bus bits in index order, so each bus keeps its order along the edge
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads the named ports evenly over one edge segment; place_pin puts each on
# the nearest free track of its layer.
proc place_edge_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set pitch [to_um [$tech_layer getPitch]]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set die [[block] getDieArea]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $position [to_um [$die yMin]]] }
      north { set location [list $position [to_um [$die yMax]]] }
      west  { set location [list [to_um [$die xMin]] $position] }
      east  { set location [list [to_um [$die xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# M6 tracks
# ------------------------------------------------------------------------------
# A track is taken by a strap when a minimum-width wire on it would come
# closer than the minimum spacing to the strap.
proc m6_strap_spans {} {
  set layer [[[ord::get_db] getTech] findLayer M6]
  set spans {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && ![$box isVia]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc m6_free_tracks {} {
  set layer  [[[ord::get_db] getTech] findLayer M6]
  set keep   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans  [m6_strap_spans]
  set free   {}
  foreach y [lsort -integer [[[block] findTrackGrid $layer] getGridY]] {
    set taken 0
    foreach span $spans {
      if {$y > [lindex $span 0] - $keep && $y < [lindex $span 1] + $keep} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $y
    }
  }
  return $free
}

proc m6_track_count {} {
  set layer [[[ord::get_db] getTech] findLayer M6]
  return [llength [[[block] findTrackGrid $layer] getGridY]]
}

# Top of the band from the south edge that holds this share of all M6 tracks
# as tracks free of straps
proc m6_band_top {share} {
  set layer [[[ord::get_db] getTech] findLayer M6]
  set needed [expr {int(ceil($share * [m6_track_count]))}]
  set free [m6_free_tracks]
  if {[llength $free] < $needed} {
    error "only [llength $free] free M6 tracks, $needed needed for the top level"
  }
  set last [lindex $free [expr {$needed - 1}]]
  return [to_um [expr {$last + [$layer getPitch] / 2}]]
}
