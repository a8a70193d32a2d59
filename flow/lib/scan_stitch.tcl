################################################################################
# scan_stitch.tcl : scan chains stitched by location
################################################################################

source [file join [file dirname [info script]] common.tcl]

open_stage gplace

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
# Walks back from a clock pin through clock gates, buffers and inverters to
# the clock port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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

set members [dict create]
foreach {chain clock} $scan_chains {
  dict set members $chain {}
}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  set chain ""
  foreach {index name} $scan_chains {
    if {$name eq $clock} {
      set chain $index
    }
  }
  if {$chain eq ""} {
    error "scan flop [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend members $chain $inst
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Columns from west to east, walked north and south in turn, so a chain starts
# next to its scan input at the south-west and ends near the south-east.
proc column_order {insts} {
  set core [[block] getCoreArea]
  set pitch [expr {2.0 * sqrt(double([$core dx]) * [$core dy] / max([llength $insts], 1))}]
  set columns [expr {max(2, 2 * int(ceil([$core dx] / $pitch / 2.0)))}]
  set column_width [expr {double([$core dx]) / $columns}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int($x / $column_width))}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
foreach {chain clock} $scan_chains {
  set flops [dict get $members $chain]
  if {[llength $flops] == 0} {
    error "chain $chain on $clock has no flops"
  }
  set ordered [column_order $flops]

  set port [[block] findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $port connect $previous
  }
  set length 0
  set last_box ""
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set box [$flop getBBox]
    if {$last_box ne ""} {
      set length [expr {$length + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
  }

  # The RTL ties the scan output low; the chain's last flop takes it over.
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "scan: chain %d on %s, %d flops, %.0f um between flops" \
    $chain $clock [llength $ordered] [to_um $length]]
}

save_stage stitch
