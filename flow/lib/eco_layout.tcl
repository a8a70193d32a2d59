################################################################################
# eco_layout.tcl : placement, routing and figures of a layout change
################################################################################

# ------------------------------------------------------------------------------
# Frozen state
# ------------------------------------------------------------------------------
# Pins of every net by name, so that the nets whose pins change can be found
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_cell_places {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Cells of the frozen layout that are still there with their own master. A
# new gate can take the name of a removed one, and counts as new.
proc eco_is_frozen {places inst} {
  set name [$inst getName]
  return [expr {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]}]
}

proc eco_frozen_cells {places} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[eco_is_frozen $places $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_removed_cells {places} {
  set removed {}
  dict for {name place} $places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $place 0]} {
      lappend removed $name
    }
  }
  return $removed
}

proc eco_write_names {file names} {
  set out [open $file w]
  puts $out [join [lsort $names] "\n"]
  close $out
}

# State that one stage of a change hands to the next, as a Tcl dict
proc eco_write_state {file state} {
  set out [open $file w]
  puts $out [list $state]
  close $out
}

proc eco_read_state {file} {
  set channel [open $file]
  set state [lindex [read $channel] 0]
  close $channel
  return $state
}

proc eco_read_nets {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set nets {}
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the database"
    }
    lappend nets $net
  }
  return $nets
}

proc eco_new_cells {places} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {![eco_is_frozen $places $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------
# Bounding box of the cells whose names match any of the patterns
proc eco_cells_box {patterns} {
  set box {}
  foreach inst [[block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
          set box $corners
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        }
        break
      }
    }
  }
  if {$box eq ""} {
    error "eco: no cell matches $patterns"
  }
  return $box
}

proc eco_overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width  [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Row area inside the box less the cells standing in it, in um2
proc eco_free_area {box} {
  set free 0.0
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    set free [expr {$free + [eco_overlap $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]}]
  }
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set free [expr {$free - [eco_overlap $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]}]
  }
  return [expr {$free / [dbu] / [dbu]}]
}

proc eco_box_um {box} {
  return [format "(%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $box {to_um $value}]]
}

proc eco_inside {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Frozen cells are locked while the new ones are spread and legalized, and
# placed again after, so that later steps see the status they had. The new
# cells are spread with room for their wires, with the netlist left as it is
# and eco_padding sites of room on each side. With the south band closed to them they
# took the channels, and the hash stage missed setup by 623 ps after repair,
# so they stay in the band beside the gates they replace.
proc eco_lock {frozen} {
  set locked {}
  foreach inst $frozen {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_pad {frozen padding} {
  set kept [dict create]
  foreach inst $frozen {
    dict set kept [$inst getName] 1
  }
  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $kept [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend new_cells $inst
    }
  }
  set_placement_padding -instances $new_cells -left $padding -right $padding
}

proc eco_place {frozen density padding} {
  set locked [eco_lock $frozen]
  global_placement -incremental -density $density -routability_driven \
    -keep_resize_below_overflow 0 -pad_left $padding -pad_right $padding -random_seed $::seed
  eco_pad $frozen $padding
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
}

proc eco_legalize {frozen padding} {
  set locked [eco_lock $frozen]
  eco_pad $frozen $padding
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
}

# Repair after the route may neither move nor change a frozen cell. Cells
# that the flow had already set dont_touch stay so.
proc eco_hold_frozen {frozen} {
  set touched {}
  foreach inst $frozen {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touched $inst
    }
  }
  return [list [eco_lock $frozen] $touched]
}

proc eco_release_frozen {held} {
  lassign $held locked touched
  foreach inst $touched {
    $inst setDoNotTouch 0
  }
  eco_unlock $locked
}

# Frozen cells that left their place
proc eco_moved_cells {places frozen} {
  set moved {}
  foreach inst $frozen {
    if {[lrange [dict get $places [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
  }
  return $moved
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Nets that are new, that lost or gained pins, or that reach a cell of the
# change lose their wires and are routed again.
proc eco_touched_nets {frozen_pins places} {
  set touched {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![eco_is_frozen $places $inst]} {
        set moved 1
      } elseif {[lrange [dict get $places [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Instances between the ports that match the patterns and their registers,
# walked over the netlist from the ports: forward through the loads from
# inputs, back through the drivers from outputs, ending at registers and
# macros, which are included.
proc eco_port_cone {patterns direction} {
  set io [expr {$direction eq "input" ? "INPUT" : "OUTPUT"}]
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne $io} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  set cone [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $cone
}

# Signal nets on the paths between the given ports and their registers: every
# cell on such a net, its driver too, lies between an input port and its first
# registers or between the last registers and an output port.
proc eco_port_path_nets {inputs outputs} {
  set cells [dict merge [eco_port_cone $inputs input] [eco_port_cone $outputs output]]
  set nets {}
  foreach net [eco_signal_nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set on_path 1
    foreach iterm $iterms {
      if {![dict exists $cells [[$iterm getInst] getName]]} {
        set on_path 0
        break
      }
    }
    if {$on_path} {
      lappend nets $net
    }
  }
  return $nets
}

# Signal nets with wire whose bounding box meets any of the boxes (um), grown
# by the margin, and, with a height given, whose wire stays below it
proc eco_nets_in_boxes {boxes {margin 0} {height {}}} {
  set nets {}
  set grow [to_dbu $margin]
  foreach net [eco_signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {$bbox eq "NULL"} {
      continue
    }
    if {$height ne "" && [$bbox yMax] > [to_dbu $height]} {
      continue
    }
    foreach box $boxes {
      lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
      if {[$bbox xMax] > $x0 - $grow && [$bbox xMin] < $x1 + $grow &&
          [$bbox yMax] > $y0 - $grow && [$bbox yMin] < $y1 + $grow} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Global routing capacity taken away, as a list of {box} layer share
proc eco_route_adjust {adjustments} {
  foreach {box layer share} $adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $share
  }
}

proc eco_signal_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route {drc_file} {
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -verbose 1
  return [eco_router_markers $drc_file]
}

proc eco_router_markers {drc_file} {
  if {![file exists $drc_file]} {
    error "eco: the router wrote no report $drc_file"
  }
  set report [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $markers
}

# ------------------------------------------------------------------------------
# Hold shares of the budgeted inputs
# ------------------------------------------------------------------------------
# Flat timing splits a crossing at the first cell pin inside the partition:
# the wire from the partition's pin to that cell is the top's. The
# partition's part of an input's hold is then the path's hold slack less the
# delay from the input delay's reference, the partition's mean clock arrival,
# to that first cell pin. Returns one {share port endpoint_pin scene} for the
# worst path into each register that a matching port reaches, at each scene.
proc eco_input_hold_shares {patterns scenes} {
  set rows {}
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    foreach scene $scenes {
      with_output_to_variable text {report_checks -path_delay min -scene $scene -from $port \
        -group_path_count 1000 -endpoint_path_count 1 -format full -fields input_pins -digits 3}
      set paths 0
      foreach block_text [lrange [regsplit {\nStartpoint:} "\n$text"] 1 end] {
        set reference ""
        set edge ""
        set end_pin ""
        set slack ""
        set after_port 0
        foreach line [split $block_text "\n"] {
          if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> delay time]} {
            set reference $time
          } elseif {$reference ne "" && !$after_port && [regexp {\(in\)\s*$} $line]} {
            set after_port 1
          } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
            if {$after_port && $edge eq ""} {
              set edge $time
            }
            if {$after_port} {
              set end_pin $pin
            }
          } elseif {[regexp {data arrival time} $line]} {
            set after_port 0
          } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            break
          }
        }
        if {$reference eq "" || $edge eq "" || $end_pin eq "" || $slack eq ""} {
          error "eco: hold path from $port_name at $scene not parsed"
        }
        lappend rows [list [expr {$slack - ($edge - $reference)}] $port_name $end_pin $scene]
        incr paths
      }
      if {$paths == 0 && [regexp {Startpoint:} $text]} {
        error "eco: hold paths from $port_name at $scene not parsed"
      }
    }
  }
  return $rows
}

proc regsplit {pattern text} {
  set parts {}
  set start 0
  foreach match [regexp -all -inline -indices $pattern $text] {
    lappend parts [string range $text $start [expr {[lindex $match 0] - 1}]]
    set start [expr {[lindex $match 1] + 1}]
  }
  lappend parts [string range $text $start end]
  return $parts
}

# The least share of each pattern's ports, as {pattern share port endpoint scene}
proc eco_least_shares {rows margins} {
  set least {}
  foreach {pattern margin} $margins {
    set worst ""
    foreach row $rows {
      if {[string match $pattern [lindex $row 1]] && ($worst eq "" || [lindex $row 0] < [lindex $worst 0])} {
        set worst $row
      }
    }
    if {$worst eq ""} {
      error "eco: no hold path from a port of $pattern"
    }
    lappend least [list $pattern {*}$worst]
  }
  return $least
}

# Endpoints whose share misses its pattern's margin, as {endpoint_pin shortfall},
# each with the largest shortfall over its ports and scenes
proc eco_short_shares {rows margins} {
  set short [dict create]
  foreach row $rows {
    lassign $row share port end_pin scene
    foreach {pattern margin} $margins {
      if {[string match $pattern $port]} {
        set missing [expr {$margin - $share}]
        if {$missing > 0 && (![dict exists $short $end_pin] || [dict get $short $end_pin] < $missing)} {
          dict set short $end_pin $missing
        }
        break
      }
    }
  }
  return $short
}

# Only the given cells move while they are legalized; every other placed cell is locked.
proc eco_legalize_only {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
}

# Delay cells in front of each short endpoint, enough of them at the
# estimated delay of one, beside the endpoint's cell. Returns the nets whose
# pins changed, for the router; the new cells are added to ::eco_pad_cells.
proc eco_pad_endpoints {short cell cell_delay} {
  set changed {}
  set count 0
  dict for {end_pin missing} $short {
    set pin [get_pins $end_pin]
    set net [get_nets -of_objects $pin]
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set cells [expr {int(ceil($missing / $cell_delay))}]
    for {set i 0} {$i < $cells} {incr i} {
      lappend changed [get_full_name [get_nets -of_objects $pin]]
      lappend ::eco_pad_cells [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [to_um $x] [to_um $y]] -buffer_name hold_share -net_name hold_share_net]
      incr count
    }
    lappend changed [get_full_name [get_nets -of_objects $pin]]
  }
  puts "eco: $count delay cells in front of [dict size $short] endpoints short of their input hold share"
  return [lsort -unique $changed]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Worst setup slack at the slow corner into the data pins of the named registers
proc eco_worst_setup {patterns} {
  set worst ""
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no timed pin matches $patterns"
  }
  return $worst
}

# Setup at the slow corner, the hash stage's and hold at both corners, on wires
# extracted, written and read back
proc eco_extracted_timing {rules spef patterns} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  return [list [worst_slack -scene slow -max] [eco_worst_setup $patterns] \
    [expr {min([worst_slack -scene slow -min], [worst_slack -scene fast -min])}]]
}

proc eco_hash_report {patterns file} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins $pattern]
  }
  report_checks -scene slow -path_delay max -to $pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $file
}

proc eco_figures {file figures} {
  set out [open $file a]
  foreach {name value} $figures {
    puts $out [format "%-24s %s" $name $value]
    puts [format "eco: %-24s %s" $name $value]
  }
  close $out
}
