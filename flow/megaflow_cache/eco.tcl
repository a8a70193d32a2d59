################################################################################
# eco.tcl : routed top on the changed partition's views
################################################################################

source [file join $::env(FLOW_ROOT) flow lib common.tcl]
source [file join $::env(FLOW_ROOT) flow lib backend.tcl]

set frozen_dir     $::env(FLOW_FROZEN)
set frozen_views   $::env(FLOW_FROZEN_VIEWS)
set eco_views      $::env(FLOW_PARTITION_VIEWS)
set report_dir     $build_dir/reports/eco
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# DEF carries no dont-touch marks, so a first session lists the held trunk
# nets of the routed database, and the change holds them again after it has
# read the DEF. Repair would else buffer the trunks (two credit trunk nets
# in a trial).
# The change starts from the stage that the frozen top finishes from.
set start_stage [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "route"}]

if {[info exists ::env(FLOW_ECO_HELD_OUT)]} {
  read_db $frozen_dir/$start_stage.odb
  set held {}
  foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held [$net getName]
    }
  }
  set handle [open $::env(FLOW_ECO_HELD_OUT) w]
  puts $handle [join $held "\n"]
  close $handle
  puts "eco: [llength $held] held nets listed"
  if {[llength $held] == 0} {
    error "the routed top holds no net"
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Partition outline and pins
# ------------------------------------------------------------------------------
# The top's wires end on the frozen abstract's pin shapes, so every one of
# them must still be pin geometry of the same pin in the new abstract, and
# the size must be equal. The new abstract may draw more shapes in a pin,
# such as the partition's own wires in the edge strip.
proc lef_macro {file_name} {
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  set size ""
  set pins [dict create]
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {}
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          dict lappend pins $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      OBS {
        set pin ""
      }
    }
  }
  if {$size eq "" || [dict size $pins] == 0} {
    error "$file_name holds no macro with a size and pins"
  }
  return [dict create size $size pins $pins]
}

set frozen_macro [lef_macro $frozen_views/$partition.lef]
set eco_macro    [lef_macro $eco_views/$partition.lef]

# The frozen abstract also draws the partition's own wires that reach a pin,
# and the change may move those. Where the partition's outline check has
# recorded the frozen pins themselves, only they must be kept.
if {[info exists ::env(FLOW_FROZEN_PINS)] && $::env(FLOW_FROZEN_PINS) ne ""} {
  set handle [open $::env(FLOW_FROZEN_PINS)]
  set pins [dict create]
  set scale ""
  foreach line [split [read $handle] "\n"] {
    set words $line
    if {[lindex $words 0] eq "die"} {
      set scale [expr {[lindex $words 3] / [lindex [dict get $frozen_macro size] 0]}]
    } elseif {[lindex $words 0] eq "pin"} {
      lassign $words - pin layer x0 y0 x1 y1
      dict lappend pins $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {
        format %.3f [expr {$value / $scale}]}]]
    }
  }
  close $handle
  if {$scale eq "" || [dict size $pins] == 0} {
    error "$::env(FLOW_FROZEN_PINS) holds no die or pins"
  }
  dict set frozen_macro pins $pins
  puts "eco: frozen pins from $::env(FLOW_FROZEN_PINS)"
}

# A spoiled case of the pins edits the new abstract here and must fail.
if {[info exists ::env(FLOW_ECO_PIN_CASE)]} {
  source $::env(FLOW_ECO_PIN_CASE)
}

set faulty_pins [dict create]
if {[dict get $frozen_macro size] ne [dict get $eco_macro size]} {
  puts "fail: partition size [dict get $eco_macro size], frozen [dict get $frozen_macro size]"
  dict set faulty_pins SIZE 1
}
dict for {pin shapes} [dict get $frozen_macro pins] {
  if {![dict exists $eco_macro pins $pin]} {
    puts "fail: pin $pin is missing from the new abstract"
    dict set faulty_pins $pin 1
    continue
  }
  set eco_shapes [dict get $eco_macro pins $pin]
  foreach shape $shapes {
    if {[lsearch -exact $eco_shapes $shape] < 0} {
      puts "fail: pin $pin has lost its shape $shape"
      dict set faulty_pins $pin 1
    }
  }
}
dict for {pin shapes} [dict get $eco_macro pins] {
  if {![dict exists $frozen_macro pins $pin]} {
    puts "fail: pin $pin is new in the new abstract"
    dict set faulty_pins $pin 1
  }
}
set pin_count [dict size [dict get $frozen_macro pins]]
if {[dict size $faulty_pins] > 0} {
  puts "eco: partition pin check failed on [dict size $faulty_pins] of $pin_count pins"
  error "the new partition abstract does not keep the frozen outline and pins"
}
puts "eco: partition pin check passed, $pin_count pins and the outline kept"
if {[info exists ::env(FLOW_ECO_PIN_CASE)]} {
  exit 0
}

# ------------------------------------------------------------------------------
# Routed top on the new views
# ------------------------------------------------------------------------------
# A database holds the abstract that its floorplan read, so the routed top
# is read from its DEF onto the new abstract.
read_corner_libraries
read_def $frozen_dir/$start_stage.def
read_constraints_after_tree

# A DEF carries no supply rules, and the fill of the final stage needs them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $::env(FLOW_ECO_HELD_NETS)]
set held [split [string trim [read $handle]] "\n"]
close $handle
foreach name $held {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "held net $name is not in the DEF"
  }
  $net setDoNotTouch 1
}
puts "eco: [llength $held] held nets held again"

# A timing case tightens the constraints of this session only.
if {[info exists ::env(FLOW_ECO_TIMING_CASE)]} {
  source $::env(FLOW_ECO_TIMING_CASE)
}

set partition_master [[ord::get_db] findMaster $partition]
set placed_copies 0
foreach inst [[block] getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    incr placed_copies
  }
}
puts "eco: $placed_copies partition copies on [file tail $eco_views/$partition.lef]"
if {$placed_copies != 8} {
  error "the routed top holds $placed_copies partition copies, 8 expected"
}

# ------------------------------------------------------------------------------
# Wires on the new abstract
# ------------------------------------------------------------------------------
# The new abstract can draw shapes that the frozen one left open, such as
# the partition's own wires in the edge strip as pin geometry, and a top
# wire over one of them is a short. Every net of a router marker is routed
# again, since extraction refuses a layout with a short.
proc marker_nets {report_file} {
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach word $sources {
      if {[string match net:* $word]} {
        dict set names [string range $word 4 end] 1
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [dict keys $names]]
}

proc reroute_nets {names drc_file} {
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "router marker on $name, which is no signal net of the top"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1
}

drt::check_drc -output_file $report_dir/drc_start.rpt
lassign [marker_nets $report_dir/drc_start.rpt] start_markers marked_nets
puts "eco: $start_markers router markers on the new abstract"
set rerouted_nets [llength $marked_nets]
if {$start_markers > 0} {
  if {[llength $marked_nets] == 0} {
    error "router markers on the new abstract name no net"
  }
  puts "eco: [llength $marked_nets] nets of the markers routed again: [join $marked_nets { }]"
  reroute_nets $marked_nets $report_dir/drc_rerouted.rpt
  drt::check_drc -output_file $report_dir/drc_start.rpt
  lassign [marker_nets $report_dir/drc_start.rpt] start_markers marked_nets
  puts "eco: $start_markers router markers after the nets were routed again"
  if {$start_markers > 0} {
    error "$start_markers router markers stay on the new abstract"
  }
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::report_dir/$name.spef
  read_spef $::report_dir/$name.spef
  report_stage $name
  file delete $::report_dir/$name.spef
}

proc misses {} {
  set missed {}
  foreach scene {slow fast} {
    foreach {check kind} {max setup min hold} {
      set slack [worst_slack -scene $scene -$check]
      if {$slack < 0} {
        lappend missed [format "%s %s %.1f ps" $kind $scene $slack]
      }
    }
  }
  return $missed
}

time_extracted eco_start
set missed [misses]
puts "eco: misses on the new views: [expr {[llength $missed] ? [join $missed {, }] : {none}}]"

# ------------------------------------------------------------------------------
# Hold of the tightest inputs
# ------------------------------------------------------------------------------
# Timed with the fast library's driver, as sign-off times FF, the flow still
# reads result_ready into the result port 10 to 17 ps better than sign-off
# (+10.0 against +0.5 ps on the frozen top, trial fx5 of the fix stage; +16.6
# against -0.4 ps on this stage's result in the release run). A register behind an
# input of eco_hold_inputs whose hold at FF reads under the listed ps gets a
# small plain buffer ahead of its data pin: a delay cell of repair's choice
# cost 56 ps at SS there (trial fx6).
lassign $fix_fast_driver driver_cell driver_library
set_driving_cell -lib_cell $driver_cell -library $driver_library -pin Y [all_inputs]
set hold_pins {}
foreach {port least} $eco_hold_inputs {
  set worst ""
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[llength [get_cells -quiet -of_objects $end]] == 0} {
      continue
    }
    set slack [get_property $end slack_min]
    if {$slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $least} {
      lappend hold_pins [get_full_name $end]
    }
  }
  if {$worst eq ""} {
    error "eco: no timed register behind $port"
  }
  puts [format "eco: hold behind %s at least %.1f ps, %d registers under %.1f ps" $port $worst [llength $hold_pins] $least]
}
read_constraints_after_tree
time_extracted eco_constraints
if {[llength $hold_pins] > 0 && [llength $missed] == 0} {
  lappend missed "hold of [llength $hold_pins] registers behind inputs"
}

# ------------------------------------------------------------------------------
# Top's part of hold at the partition inputs
# ------------------------------------------------------------------------------
# The top's repair sees only whole paths through the partition's timing
# view, so a new view whose paths inside are shorter can leave the top's own
# part of an input under its budget while every end holds. That part is the
# earliest data arrival at the pin, less the partition's clock pin arrival
# (midway between early and late, as the SDC's mean) and the partition's mean
# register insertion from its final figures. Flat timing measures the same
# part from the mean over the partition's registers in place: on the record
# run's new partition it read the insertion 9.3 ps shorter at FF than these
# figures give, so the part read here is the more cautious. Only inputs that
# a top register drives count, as in flat timing. A pin under
# eco_budget_margin gets eco_hold_buffer ahead of the top cell that drives
# it, so that only top cells change, and one more while it stays under.
set figures_file $::env(FLOW_PARTITION_FIGURES)
if {![file readable $figures_file]} {
  error "eco: no partition figures at $figures_file"
}
set handle [open $figures_file]
set figures_text [read $handle]
close $handle
set insertion [dict create]
foreach {pattern clock} $eco_budget_inputs {
  foreach scene {slow fast} {
    if {![regexp -line "^${clock}_${scene}_ps\\s+(-?\[0-9.\]+)" $figures_text -> mean]} {
      error "eco: no ${clock}_${scene}_ps in $figures_file"
    }
    dict set insertion $clock $scene $mean
  }
}

proc early_data_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set early ""
  foreach {- rise fall} [regexp -all -inline "\\($clock \\^\\) r (\\S+):\\S+ f (\\S+):\\S+" $text] {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value] && ($early eq "" || $value < $early)} {
        set early $value
      }
    }
  }
  return $early
}

# Returns {pin clock} of each listed input that a top register drives.
proc budget_inputs {} {
  set inputs {}
  foreach cell [get_cells -filter "ref_name == $::partition" *] {
    set name [get_full_name $cell]
    foreach {pattern clock} $::eco_budget_inputs {
      set pins [get_pins -quiet -filter "direction == input" $name/$pattern]
      if {[llength $pins] == 0} {
        error "eco: no input of $name matches $pattern"
      }
      foreach pin $pins {
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
          if {[get_property $start ref_name] ne $::partition && [get_property $start is_sequential]} {
            lappend inputs [list [get_full_name $pin] $clock]
            break
          }
        }
      }
    }
  }
  if {[llength $inputs] == 0} {
    error "eco: no partition input that a top register drives"
  }
  return $inputs
}

# The top's part of one input at one corner
proc top_part {pin_name clock scene} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set instance [lindex [split $pin_name /] 0]
  set arrival [early_data_arrival $pin $scene $clock]
  set clock_at [clock_arrival [get_pins $instance/$clock] $scene $clock]
  if {$arrival eq "" || $clock_at eq ""} {
    error "eco: no $clock arrival at $pin_name or at its clock pin ($scene)"
  }
  return [expr {$arrival - $clock_at - [dict get $::insertion $clock $scene]}]
}

# Returns the least part over both corners of each input, and prints the
# least of each corner.
proc top_parts {inputs label} {
  set parts [dict create]
  foreach scene {slow fast} {
    set least ""
    foreach entry $inputs {
      lassign $entry pin_name clock
      set part [top_part $pin_name $clock $scene]
      if {![dict exists $parts $pin_name] || $part < [dict get $parts $pin_name]} {
        dict set parts $pin_name $part
      }
      if {$least eq "" || $part < [lindex $least 0]} {
        set least [list $part $pin_name]
      }
    }
    puts [format "eco: %s, top's part of hold at %d partition inputs at least %.1f ps at %s (%s)" \
      $label [llength $inputs] {*}[lrange $least 0 0] $scene [lindex $least 1]]
  }
  return $parts
}

set budget_inputs [budget_inputs]
set budget_pins {}
dict for {pin_name part} [top_parts $budget_inputs "new views"] {
  if {$part < $eco_budget_margin} {
    lappend budget_pins $pin_name
  }
}
puts [format "eco: %d partition inputs with the top's part under %.1f ps%s" [llength $budget_pins] \
  $eco_budget_margin [expr {[llength $budget_pins] ? ": [join $budget_pins { }]" : ""}]]
if {[llength $budget_pins] > 0} {
  lappend missed "top's part of hold at [llength $budget_pins] partition inputs"
}

# ------------------------------------------------------------------------------
# Slew on extracted wires
# ------------------------------------------------------------------------------
# The frozen top's hold cells beside the full west column hang on long wires
# from small registers, and with the new views and the wires routed again one
# of them read 320.1 ps at SS in sign-off against 320 ps (record run of
# release 1.1). A net with an input over eco_slew_limit gets a buffer beside
# its driver. The constants are lifted while the edges are read, as sign-off
# counts the edges of nets held by case analysis too.
set eco_slew_buffer BUFx4f_ASAP7_75t_L
set eco_slew_limit  300.0
set case_ports [get_ports -quiet scan_en]
if {[llength $case_ports] > 0} {
  unset_case_analysis $case_ports
}
set slew_nets [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[get_property [get_pins $name] slew_max] > $eco_slew_limit} {
      dict set slew_nets [$net getName] $net
      break
    }
  }
}
if {[llength $case_ports] > 0} {
  read_constraints_after_tree
}
puts [format "eco: %d nets with an input over %.0f ps" [dict size $slew_nets] $eco_slew_limit]
if {[dict size $slew_nets] > 0} {
  lappend missed "slew of [dict size $slew_nets] nets"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only ends that miss are mended. The cells that stand are locked while the
# new ones are legalized, and only the nets whose pins changed are routed
# again.
set added_cells 0
set repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] ? $::env(FLOW_ECO_REPAIR) : 1}]
if {[llength $missed] > 0 && !$repair} {
  error "the top misses on the new views and repair is off: [join $missed {, }]"
}
if {[llength $missed] > 0} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set nets_before [dict create]
  foreach net [[block] getNets] {
    dict set nets_before [$net getName] 1
  }

  global_route -start_incremental
  dict for {name net} $slew_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: net $name over the slew limit has no driving cell"
    }
    set box [$driver getBBox]
    insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] \
      -location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name slew_buffer -net_name slew_buffer_net
  }
  foreach pin_name $hold_pins {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
      -buffer_name hold_input -net_name hold_input_net
  }
  foreach pin_name $budget_pins {
    set clock [lindex [lsearch -exact -inline -index 0 $budget_inputs $pin_name] 1]
    for {set count 1} {$count <= 3} {incr count} {
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco: the net into $pin_name has no single driving pin"
      }
      set cell [get_cells -of_objects $driver]
      set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $cell_inputs] != 1 || [get_property $cell ref_name] eq $::partition} {
        error "eco: $pin_name is driven by [get_full_name $cell], not by a top buffer or inverter"
      }
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins $cell_inputs \
        -buffer_name budget_hold -net_name budget_hold_net
      set part [expr {min([top_part $pin_name $clock slow], [top_part $pin_name $clock fast])}]
      puts [format "eco: buffer %d ahead of %s into %s, top's part %.1f ps unrouted" $count \
        [get_full_name $cell] $pin_name $part]
      if {$part >= $eco_budget_margin} {
        break
      }
    }
  }

  # The top's own cells keep their sizes, so repair can only add buffers.
  set_dont_touch [get_cells *]
  if {[worst_slack -scene slow -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  }
  if {[worst_slack -scene slow -min] < 0 || [worst_slack -scene fast -min] < 0} {
    if {[flow_hook hold_repair 0] eq ""} {
      repair_timing -hold -hold_margin 0
    }
  }

  unset_dont_touch [get_cells *]

  # New cells and nets are named so that the frozen comparison can list them.
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename eco_[$inst getName]
    }
  }
  foreach net [[block] getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      $net rename eco_[$net getName]
    }
  }

  set added {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      error "repair changed the size of $name"
    }
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
    }
  }
  check_placement -verbose

  set added_cells [llength $added]
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr rerouted_nets [dict size $nets]
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_repaired.rpt -verbose 1
  puts "eco: $added_cells cells added, [dict size $nets] nets routed again"

  time_extracted eco_repaired
  set missed [misses]
  dict for {pin_name part} [top_parts $budget_inputs "repaired"] {
    if {$part < 0} {
      lappend missed [format "top's part of hold at %s %.1f ps" $pin_name $part]
    }
  }
  if {[llength $missed] > 0} {
    error "the repaired top still misses: [join $missed {, }]"
  }
}

set eco_figures [open $report_dir/figures.txt w]
puts $eco_figures "cells_added        $added_cells"
puts $eco_figures "nets_rerouted      $rerouted_nets"
close $eco_figures

save_stage route
