################################################################################
# eco_netlist.tcl : new netlist with the frozen layout's scan chains
################################################################################

# Synthesis writes plain flops and no chains, since the flow swaps and
# stitches them in the layout. Taken as it is, the new netlist would undo the
# frozen chains, so each flop of the frozen layout keeps its own master, and
# its scan pins get the signals that they have there.

proc eco_buffer_master {name} {
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc eco_inverter_master {name} {
  return [string match INV* $name]
}

proc eco_plain_name {name} {
  return [string map {\\ {}} $name]
}

# Source of the signal on a net, through buffers and inverters: a list of
# kind (port or pin), name, pin and the count of inversions modulo 2.
proc eco_signal_source {net} {
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      error "eco: an undriven net on a scan path"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: net [$net getName] on a scan path has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[eco_buffer_master $master] || [eco_inverter_master $master]} {
      if {[eco_inverter_master $master]} {
        set inverted [expr {1 - $inverted}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin [eco_plain_name [$inst getName]] [[$driver getMTerm] getName] $inverted]
  }
}

# ------------------------------------------------------------------------------
# Netlist text
# ------------------------------------------------------------------------------
# The synthesized netlist is flat: one instance a block, one pin a line.
proc eco_read_instances {path} {
  set instances {}
  set file [open $path]
  set inst ""
  while {[gets $file line] >= 0} {
    if {[regexp {^  (\S+) (\\\S+|\S+) +\($} $line -> master name]} {
      set inst [eco_plain_name $name]
      dict set instances $inst master $master
      dict set instances $inst pins {}
    } elseif {$inst ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
      dict set instances $inst pins $pin [string trimright $net]
    } elseif {[regexp {^  \);} $line]} {
      set inst ""
    }
  }
  close $file
  return $instances
}

proc eco_write_scan_netlist {source target} {
  set block     [ord::get_db_block]
  set instances [eco_read_instances $source]

  # Scan pins of the frozen flops and the ends of the chains
  set scan_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} {
      continue
    }
    set name [eco_plain_name [$inst getName]]
    if {![dict exists $instances $name]} {
      error "eco: frozen scan flop $name is not in the new netlist"
    }
    dict set scan_pins $name master [$master getName]
    foreach pin {SI SE} {
      dict set scan_pins $name $pin [eco_signal_source [[$inst findITerm $pin] getNet]]
    }
  }
  set chain_ends {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      dict set chain_ends [$bterm getName] [eco_signal_source [$bterm getNet]]
    }
  }

  # Nets of the new netlist for each source, inverted where the frozen path inverts
  set added_wires {}
  set added_cells {}
  set inverted_nets {}
  set net_of_source [list apply {{instances inverted_nets_var wires_var cells_var source} {
    upvar $inverted_nets_var inverted_nets $wires_var wires $cells_var cells
    lassign $source kind name pin inverted
    if {$kind eq "port"} {
      set net $name
    } else {
      if {![dict exists $instances $name pins $pin]} {
        error "eco: scan source $name/$pin is not in the new netlist"
      }
      set net [dict get $instances $name pins $pin]
    }
    if {!$inverted} {
      return $net
    }
    if {![dict exists $inverted_nets $net]} {
      set index [dict size $inverted_nets]
      dict set inverted_nets $net eco_scan_net_$index
      lappend wires "  wire eco_scan_net_$index;"
      lappend cells "  INVx1_ASAP7_75t_L eco_scan_inv_$index (" "    .A($net)," "    .Y(eco_scan_net_$index)" "  );"
    }
    return [dict get $inverted_nets $net]
  }}]

  # Rewritten text
  set in  [open $source]
  set out [open $target.body w]
  set inst ""
  set changed_flops 0
  while {[gets $in line] >= 0} {
    if {[regexp {^  (\S+) (\\\S+|\S+) +\($} $line -> master name]} {
      set inst [eco_plain_name $name]
      if {[dict exists $scan_pins $inst]} {
        set line "  [dict get $scan_pins $inst master] $name  ("
        puts $out $line
        foreach pin {SI SE} {
          set net [{*}$net_of_source $instances inverted_nets added_wires added_cells [dict get $scan_pins $inst $pin]]
          puts $out "    .$pin\($net),"
        }
        incr changed_flops
        continue
      }
    } elseif {$inst ne "" && [regexp {^    \.A\((.*)\)(,?)$} $line -> net comma]} {
      set outputs [dict get $instances $inst pins]
      if {[dict exists $outputs Y] && [dict exists $chain_ends [dict get $outputs Y]]} {
        set end [dict get $outputs Y]
        if {![eco_buffer_master [dict get $instances $inst master]]} {
          error "eco: $end is driven by [dict get $instances $inst master], a buffer was expected"
        }
        set line "    .A([{*}$net_of_source $instances inverted_nets added_wires added_cells [dict get $chain_ends $end]])$comma"
        dict unset chain_ends $end
      }
    } elseif {[regexp {^  \);} $line]} {
      set inst ""
    } elseif {$line eq "endmodule"} {
      foreach cell_line $added_cells {
        puts $out $cell_line
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {[dict size $chain_ends] > 0} {
    error "eco: no buffer drives [dict keys $chain_ends] in the new netlist"
  }

  # Declarations of the added nets go ahead of the first cell
  set in  [open $target.body]
  set out [open $target w]
  set declared 0
  while {[gets $in line] >= 0} {
    if {!$declared && [regexp {^  (\S+) (\\\S+|\S+) +\($} $line]} {
      foreach wire_line $added_wires {
        puts $out $wire_line
      }
      set declared 1
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $target.body
  puts "eco: $changed_flops flops take their frozen scan pins, [dict size $inverted_nets] inverted scan signals"
}
