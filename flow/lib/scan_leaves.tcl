################################################################################
# scan_leaves.tcl : scan chains stitched again by clock leaf
################################################################################

# The chains are stitched by location before the tree, so neighbours on a
# chain hang on different leaves. Hold repair put some 2,600 buffers on the
# top's scan inputs, and about 300 more on the partition's once its key
# registers stood behind clock gates of their own. Each chain is stitched
# again on the built tree: the leaves in a serpentine, the flops of a leaf
# from the one nearest the chain's last flop, so that only the steps between
# leaves see the skew of the tree. Buffers and inverters left driving
# nothing go. At the top, repair put an inverter pair on the chain where a
# launch register of the result link also drives its own hold logic.
proc buffer_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # Only a scan output ends a chain. A result port register drives its
    # output pin and the next flop on the chain from one net.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(1, int(round($width / sqrt($width * $height / [llength $entries]))))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set strip [expr {min($strips - 1, int(($x - $x_low) / $width * $strips))}]
    lappend keyed [list $strip [expr {$strip % 2 == 0 ? $y : -$y}] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc remove_dead_buffers {nets} {
  set removed 0
  set gone [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $gone $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    dict set gone $net 1
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
  }
  return $removed
}

proc stitch_chains_by_leaf {} {
  foreach {chain clock} $::scan_chains {
    # Chain as stitched, followed through the buffers and inverter pairs on it
    set flops {}
    set found [buffer_loads [[[block] findBTerm "scan_in\[$chain\]"] getNet]]
    set head_net [[lindex $found 0] getNet]
    while {1} {
      if {[llength $found] != 1} {
        error "scan chain $chain forks or breaks after [llength $flops] flops"
      }
      set step [lindex $found 0]
      if {[string match *BTerm* $step]} {
        break
      }
      set flop [$step getInst]
      lappend flops $flop
      set found [buffer_loads [[$flop findITerm QN] getNet]]
    }
    # The walk back from the scan output stops at a net with other loads too.
    # Repair can hang functional loads on a buffer of the chain's end, and
    # moving that buffer to the new last flop rewired them (run top-route-10,
    # found by the sign-off equivalence check).
    set tail_load [[block] findBTerm "scan_out\[$chain\]"]
    set driver_net [$tail_load getNet]
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      incr loads [llength [$driver_net getBTerms]]
      if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set tail_load [$driver findITerm A]
      set driver_net [$tail_load getNet]
    }

    # Leaves in a serpentine, flops of a leaf by nearest neighbour
    set leaves [dict create]
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set entries {}
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      foreach flop $members {
        lassign [centre $flop] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
      }
      lappend entries [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
    }
    set ordered {}
    set position [centre [lindex $flops 0]]
    foreach entry [serpentine $entries] {
      set members [dict get $leaves [lindex $entry 2]]
      while {[llength $members] > 0} {
        set best 0
        set best_distance 1e30
        foreach flop $members index [lsearch -all $members *] {
          lassign [centre $flop] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set flop [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend ordered $flop
        set position [centre $flop]
      }
    }

    # Stitch again
    set old_nets {}
    set previous $head_net
    set length 0
    set last ""
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$last ne ""} {
        lassign [centre $flop] x y
        lassign [centre $last] last_x last_y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last $flop
    }
    lappend old_nets [$tail_load getNet]
    $tail_load disconnect
    $tail_load connect $previous
    set removed [remove_dead_buffers [lsort -unique $old_nets]]
    puts [format "scan: chain %d on %s stitched again over %d leaves, %d flops, %.0f um between flops, %d buffers removed" \
      $chain $clock [dict size $leaves] [llength $ordered] [to_um $length] $removed]
  }
}
