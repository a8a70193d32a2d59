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
# Buffers that repair left in series
# ------------------------------------------------------------------------------
# The repair on extracted wires buffers nets into or over the partitions for
# sharper edges, and in each of its rounds it put one more buffer ahead of the
# last one on the same spot: top-route-19 has chains of up to 17 of them,
# about 20 ps each at SS, which took the top's part of the results of
# u_tuple6 to 825 ps and of a slot wire into u_tuple7 to 766 ps against 700
# (flat timing). Its setup repair also took the hold cells as plain buffers
# (83 ps for one HB2xp67 on a slot wire into u_tuple3). A buffer that repair
# added, whose only load is another buffer within series_distance, is taken
# out, and each hold cell that repair used as a buffer takes the buffer of
# its strength. Clock buffers, hold padding, port buffers and held cells and
# nets stay as they are.
set series_distance 5.0
set series_patterns {load_slew* rebuffer* fanout* split* wire*}
set plain_buffers   {HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4}
set rerouted_nets   [dict create]

proc repair_buffer {inst} {
  if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $::series_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set series_removed 0
set removing 1
while {$removing} {
  set removing 0
  foreach inst [[block] getInsts] {
    if {![repair_buffer $inst]} {
      continue
    }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net isDoNotTouch] || [$out_net isDoNotTouch] ||
        [llength [$out_net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {[$load isDoNotTouch] || ![regexp {^BUF} [[$load getMaster] getName]] || [string match hold* [$load getName]]} {
      continue
    }
    lassign [inst_centre $inst] x0 y0
    lassign [inst_centre $load] x1 y1
    if {abs($x0 - $x1) + abs($y0 - $y1) > $series_distance} {
      continue
    }
    set load_iterm [lindex $loads 0]
    $load_iterm disconnect
    odb::dbInst_destroy $inst
    $load_iterm connect $in_net
    odb::dbNet_destroy $out_net
    dict set rerouted_nets [$in_net getName] 1
    incr series_removed
    set removing 1
  }
}

set delay_cells_swapped 0
foreach inst [[block] getInsts] {
  if {[string match hold* [$inst getName]] || [$inst isDoNotTouch] ||
      ![regexp {^(HB[0-9]xp67)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavour] ||
      ![dict exists $plain_buffers $kind]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $plain_buffers $kind]$flavour]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr delay_cells_swapped
  }
}
puts [format "fix: %d buffers in series taken out, %d hold cells used as buffers made plain buffers" \
  $series_removed $delay_cells_swapped]

# ------------------------------------------------------------------------------
# Partition input pins with slow edges
# ------------------------------------------------------------------------------
# The partition's budget assumes a BUFx4 driving each of its input pins.
# Where a repeated slot wire drops to its pin over a long stub, the edge
# there comes slow, and the partition's input buffer took 70 to 75 ps at SS
# behind it (80 ps of wire from slot_repeater4258 into u_tuple5), so the
# partition's part of the crossings into u_tuple5 and u_tuple6 came to 248
# and 243 ps against its 241 in flat timing (trials of this stage on
# top-route-19). Each partition input pin of fix_pin_ports whose edge at SS
# is over fix_pin_slew gets a buffer of its own beside it.
set pin_buffers 0
set slow_pins {}
foreach partition [[block] getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [[$iterm getMTerm] getName]
    set listed 0
    foreach pattern $fix_pin_ports {
      if {[string match $pattern $port]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$partition getName]/$port]]
    if {[get_property $pin slew_max] > $fix_pin_slew} {
      lappend slow_pins [list $iterm $pin]
    }
  }
}
foreach entry $slow_pins {
  lassign $entry iterm pin
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set box [$iterm getBBox]
  set part_box [[$iterm getInst] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y - [to_um [$part_box yMin]] < [to_um [$part_box yMax]] - $y ? $y - 2.0 : $y + 2.0}]
  insert_buffer -buffer_cell $fix_pin_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name pin_buffer -net_name pin_buffer_net
  if {$held} {
    $net setDoNotTouch 1
  }
  dict set rerouted_nets [$net getName] 1
  incr pin_buffers
}
puts [format "fix: %d partition input pins with an edge over %.0f ps at SS, %d buffers beside them" \
  [llength $slow_pins] $fix_pin_slew $pin_buffers]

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
# Ends that miss hold on the extracted wires get delay cells, and only those,
# with three allowances on top of the margin:
# - the crossings with the partitions take the fix stage's own budget
#   extras (fix_budget_hold), as in the stages before, sized from the
#   partition's part of each crossing in flat timing;
# - the inputs' driver: with both corners loaded, the SDC's driving cell
#   keeps the slow library's delay at FF too, so an input arrives later in
#   the flow than in sign-off, which times each corner with its own
#   library. Sign-off read result_ready into the result port 12 ps worse
#   than the flow did (top-route-19). Hold is repaired with the fast
#   library's driver (fix_fast_driver);
# - the clk outputs take fix_output_hold more, for flat timing, whose
#   reference is the mean over the registers of both levels (cmd_ready
#   -7.4 ps at FF there, +47.7 ps in the top's sign-off, top-route-19);
# - the registers behind each input of fix_extraction_hold take the hold
#   that the layout tool's extraction reads there over sign-off's
#   (runs/top-hold-gap.rst). Repair keeps setup, so it pads these ends only
#   as far as their setup slack allows.
# The trunk nets into the partitions are held from repair, and released for
# this repair alone, so that a near partition's pin gets its padding on its
# own branch.
set fix_hold_margin 10
set hold_before [worst_slack -scene fast -min]
if {[info exists fix_budget_hold]} {
  set budget_hold $fix_budget_hold
}
budget_hold on

lassign $fix_fast_driver driver_cell driver_library
set_driving_cell -lib_cell $driver_cell -library $driver_library -pin Y [all_inputs]
set output_ports [get_ports -quiet $fix_hold_outputs]
if {[llength $output_ports] == 0} {
  error "fix: no clk output matches $fix_hold_outputs"
}
set_output_delay -min [expr {-$fix_output_hold}] {*}[at_mean_arrival clk] $output_ports
puts [format "fix: inputs driven by %s of %s, %d clk outputs take %.1f ps more hold" \
  $driver_cell $driver_library [llength $output_ports] $fix_output_hold]

set extraction_pins {}
if {[info exists fix_extraction_hold]} {
  foreach {port extra} $fix_extraction_hold {
    set clock_pins {}
    foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      set cells [get_cells -quiet -of_objects $end]
      if {[llength $cells] == 0} {
        continue
      }
      set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $cells]]/CLK]
      if {$clock_pin ne ""} {
        lappend clock_pins $clock_pin
      }
    }
    if {[llength $clock_pins] == 0} {
      error "fix: no register captures $port"
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock_pins
    lappend extraction_pins {*}$clock_pins
    puts [format "fix: %d registers behind %s take %.1f ps more hold" [llength $clock_pins] $port $extra]
  }
}

set held_patterns {}
foreach {kind patterns clock extra} $budget_hold {
  if {$kind eq "inputs"} {
    lappend held_patterns {*}$patterns
  }
}
proc held_input {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
    return 0
  }
  foreach pattern $::held_patterns {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}
set held_inputs {}
foreach net [[block] getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[held_input $iterm]} {
      lappend held_inputs $net
      break
    }
  }
}
foreach net $held_inputs {
  $net setDoNotTouch 0
}
puts "fix: [llength $held_inputs] held nets into the partitions released for hold repair"

if {[flow_hook hold_repair $fix_hold_margin] eq ""} {
  repair_timing -hold -hold_margin $fix_hold_margin
}
foreach net $held_inputs {
  $net setDoNotTouch 1
}
if {[llength $extraction_pins] > 0} {
  unset_clock_uncertainty -hold $extraction_pins
}
budget_hold off
read_constraints_after_tree
release_added_cells

# ------------------------------------------------------------------------------
# Slew after hold repair
# ------------------------------------------------------------------------------
# Hold repair hangs delay cells on register outputs, and where the west
# column is full they stand in the channel beside it, away from their
# drivers: two on the scan path of destination table registers saw 326 and
# 320 ps at SS in sign-off against 320 ps (run top-p4). A net that drives a
# cell added here with an input over fix_slew_limit on placement estimates
# gets a buffer beside its driver.
set fix_slew_buffer BUFx4f_ASAP7_75t_L
estimate_parasitics -placement
set slow_nets [dict create]
foreach inst [[block] getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[get_property [get_pins $name] slew_max] > $fix_slew_limit} {
      dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "fix: net $name over the slew limit has no driving cell"
  }
  insert_buffer -buffer_cell $fix_slew_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] \
    -location [inst_centre $driver] -buffer_name slew_buffer -net_name slew_buffer_net
  dict set rerouted_nets $name 1
}
puts [format "fix: %d nets into cells added here over %.0f ps, a buffer beside each driver" \
  [dict size $slow_nets] $fix_slew_limit]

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
# Nets whose loads changed without a change of cell: the inputs of the
# buffers in series that were taken out, and the slow partition pins' nets.
dict for {name flag} $rerouted_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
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

# The west column is the most crowded place of the top, and its padding can
# leave the router markers there after its rounds (1,352 in a trial of this
# stage on top-route-19, 0 in another with as many cells): the router goes
# on from where it stopped, up to fix_route_calls calls in all.
set fix_route_calls 3
proc route_markers {file_name} {
  set report [open $file_name]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $markers
}
for {set call 1} {$call <= $fix_route_calls} {incr call} {
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  set markers [route_markers $report_dir/drc.rpt]
  puts [format "fix: detailed route call %d, %d router markers" $call $markers]
  if {$markers == 0} {
    break
  }
}
puts [format "fix: %d cells changed or added, %d nets routed again, %d router markers" \
  $changed_cells [dict size $changed_nets] $markers]
if {$markers > 0} {
  error "the routes of the fixed nets leave $markers router markers"
}

read_extracted fix
puts [format "fix: hold at the fast corner %.1f ps before, %.1f ps after" $hold_before [worst_slack -scene fast -min]]

save_stage fix
