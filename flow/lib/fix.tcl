################################################################################
# fix.tcl : last slew and hold fixes on the routed database
################################################################################

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

open_corner_stage route
read_constraints_after_tree
note_group_members

set report_dir $build_dir/reports/fix
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::report_dir/$name.spef
  read_spef $::report_dir/$name.spef
}

read_extracted route
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# The repair on extracted wires left a few pins over the library's 320 ps at
# SS (367 ps at most in top-route-19), behind buffers that it had strung up
# itself. Each driver of a pin over fix_slew_limit that the flow may change is
# made larger, within its own kind.
set fix_slew_limit 300.0
set larger_cells {
  BUFx2 BUFx4f  BUFx3 BUFx4f  BUFx4 BUFx6f  BUFx4f BUFx6f  BUFx5 BUFx6f  BUFx6f BUFx8
  HB1xp67 BUFx4f  HB2xp67 BUFx4f  HB3xp67 BUFx4f  HB4xp67 BUFx4f
  INVx1 INVx3  INVx2 INVx3  INVx3 INVx5  INVx4 INVx6  INVx5 INVx8  INVx6 INVx8
}

# Sign-off counts the edges of nets held by case analysis too (the scan_en
# tree read 367 ps behind a delay cell in top-route-19, 39 ps with the case
# set), so the constants are lifted while the edges are read.
set case_ports [get_ports -quiet scan_en]
if {[llength $case_ports] > 0} {
  unset_case_analysis $case_ports
}
set slow_pins 0
set drivers [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $fix_slew_limit} {
    incr slow_pins
    if {$driver ne "" && ![$driver isDoNotTouch]} {
      dict set drivers [$driver getName] $driver
    }
  }
}

set resized 0
dict for {name inst} $drivers {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavour]} {
    continue
  }
  if {![dict exists $larger_cells $kind]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $larger_cells $kind]$flavour]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr resized
  }
}
puts [format "fix: %d nets with a pin over %.0f ps, %d drivers made larger" $slow_pins $fix_slew_limit $resized]
if {[llength $case_ports] > 0} {
  read_constraints_after_tree
  read_spef $report_dir/route.spef
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Ends that miss hold on the extracted wires get delay cells, and only those.
# Sign-off read hold 1.5 ps short at FF on result_ready (top-route-19), where
# the flow's repair on extracted wires had read +6.4 ps.
set fix_hold_margin 10
set hold_before [worst_slack -scene fast -min]
budget_hold on
# The registers behind result_ready take 6 ps more: sign-off read that input
# 12 ps worse at FF than the flow (-1.5 ps against +10.8 ps, top-route-19
# with its fix stage). 15 ps on all of the result port's registers took 435
# delay cells and left 680 router markers in the port.
set fix_hold_inputs [dict create megaflow_cache {result_ready 6}]
set clock_pins {}
if {[dict exists $fix_hold_inputs $design]} {
  lassign [dict get $fix_hold_inputs $design] port extra
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[llength [get_cells -quiet -of_objects $end]] == 0} {
      continue
    }
    set cell_name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $end]]]
    lappend clock_pins {*}[get_pins -quiet $cell_name/CLK]
  }
  if {[llength $clock_pins] == 0} {
    error "fix: no register behind $port"
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock_pins
  puts [format "fix: %d registers behind %s with %.0f ps more hold" [llength $clock_pins] $port $extra]
}
if {[flow_hook hold_repair $fix_hold_margin] eq ""} {
  repair_timing -hold -hold_margin $fix_hold_margin
}
if {[llength $clock_pins] > 0} {
  unset_clock_uncertainty -hold $clock_pins
}
budget_hold off
release_added_cells

# ------------------------------------------------------------------------------
# Placement of the changed cells
# ------------------------------------------------------------------------------
# Cells that kept their master stay where they are.
set changed_nets [dict create]
set changed_cells 0
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set report [open $report_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts [format "fix: %d cells changed or added, %d nets routed again, %d router markers" \
  $changed_cells [dict size $changed_nets] $markers]
if {$markers > 0} {
  error "the routes of the fixed nets leave $markers router markers"
}

read_extracted fix
puts [format "fix: hold at the fast corner %.1f ps before, %.1f ps after" $hold_before [worst_slack -scene fast -min]]

save_stage fix
