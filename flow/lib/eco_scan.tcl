################################################################################
# eco_scan.tcl : scan and clock of the registers of a change
################################################################################

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_nearest {inst candidates} {
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    set distance [eco_distance $inst $candidate]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# Synthesis writes plain flops. Each new one is rebuilt under its own name as
# its scan twin, as the scan stage of the flow does, and keeps its place.
proc eco_swap_flops {new_cells} {
  set db [ord::get_db]
  set swapped {}
  foreach inst $new_cells {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan_excluded [$inst getName]]} {
      continue
    }
    set name        [$inst getName]
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    $flop setOrient $orientation
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    lappend swapped $flop
  }
  global_connect
  return $swapped
}

# Frozen scan flops of one chain, by the clock port that their tree starts at
proc eco_chain_flops {frozen clock} {
  set flops {}
  foreach inst $frozen {
    if {[string match SDFH* [[$inst getMaster] getName]] && [eco_clock_port [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc eco_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan enable of each new flop is the one of the nearest frozen flop, a
# leaf of the scan_en tree, so that no net of the tree gets all of them.
proc eco_scan_enables {flops chain_flops} {
  foreach flop $flops {
    set neighbour [eco_nearest $flop $chain_flops]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# The new flops form one segment, ordered from west to east, that goes into
# the chain between two frozen flops where it adds the least length. That
# length is returned with the segment's own. Only a link from a flop's output
# straight to the next one's scan input is cut, so that no hold buffer of the
# frozen chain is left without a load.
proc eco_stitch {flops chain_flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $x $y $flop]
  }
  set ordered [lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  set first [lindex $ordered 0]
  set last  [lindex $ordered end]
  set inner 0
  foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
    incr inner [eco_distance $from $to]
  }

  set best ""
  foreach next $chain_flops {
    set link [[$next findITerm SI] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set driver [eco_driver $link]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set previous [$driver getInst]
    foreach {head tail} [list $first $last $last $first] {
      set added [expr {[eco_distance $previous $head] + [eco_distance $tail $next] - [eco_distance $previous $next]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $previous $next $head]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no direct link in the chain to take the new flops"
  }
  lassign $best added previous next head
  if {$head ne $first} {
    set ordered [lreverse $ordered]
  }

  set link [[$previous findITerm QN] getNet]
  foreach flop $ordered {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create [block] "scan_[$flop getName]"]
      [$flop findITerm QN] connect $link
    }
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $link
  return [list [$previous getName] [$next getName] [to_um [expr {$added + $inner}]]]
}

# ------------------------------------------------------------------------------
# Clock of the new registers
# ------------------------------------------------------------------------------
# A new clock gate takes the leaf clock of the nearest frozen gate of the
# given cells, so that its registers see the clock when their neighbours do.
proc eco_gate_clocks {new_cells frozen_gates} {
  set moved {}
  foreach inst $new_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set neighbour [eco_nearest $inst $frozen_gates]
    set leaf [[$neighbour findITerm CLK] getNet]
    set clock_pin [$inst findITerm CLK]
    set before [$clock_pin getNet]
    if {$before ne $leaf} {
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
    lappend moved [list [$inst getName] [expr {$before eq "NULL" ? "none" : [$before getName]}] [$leaf getName]]
  }
  return $moved
}

# A gate drives its registers through leaf buffers. The registers are taken
# from west to east, and a new group starts at a gap wider than the given
# one or when a group is full. Each buffer stands at the middle of its group,
# and the gate, resized to drive them, at the middle of the buffers.
proc eco_gate_leaves {gate gate_master buffer group_size gap} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups {}
  set group {}
  set last_x ""
  foreach sink [lsort -real -index 0 $sinks] {
    set x [lindex $sink 0]
    if {[llength $group] > 0 && ([llength $group] == $group_size || $x - $last_x > [to_dbu $gap])} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last_x $x
  }
  lappend groups $group

  set base [join [lrange [split [$gate getName] .] 0 end-1] .].leaf
  set leaves {}
  set centres {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set pins [lmap sink $group {
      set iterm [lindex $sink 2]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [to_um $x] [to_um $y]] \
      -buffer_name ${base}_$index -net_name ${base}_$index
    lappend leaves [llength $group]
    lappend centres [list $x $y]
    incr index
  }

  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  return $leaves
}
