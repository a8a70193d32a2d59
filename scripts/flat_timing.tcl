################################################################################
# flat_timing.tcl : flat timing of the top and its partitions
################################################################################
# Each port budget of the partition splits the crossings of its pins between
# the levels. The other side of a crossing is the top, or on a ring hop from
# one partition to the next the upstream partition and the top's wires
# together. By default each group of pins is judged on its path of least
# slack; with FLAT_EVERY_PIN=1 every pin is judged on its own path, and each
# row names the pin with the least margin.

set corner             $::env(FLAT_CORNER)
set mode               $::env(FLAT_MODE)
set top_netlist        $::env(FLAT_TOP_NETLIST)
set top_spef           $::env(FLAT_TOP_SPEF)
set partition_netlist  $::env(FLAT_PARTITION_NETLIST)
set partition_spef     $::env(FLAT_PARTITION_SPEF)
set sdc_file           $::env(FLAT_SDC)
set budget_file        $::env(FLAT_BUDGETS)
set report_dir         $::env(FLAT_REPORT_DIR)
set every_pin          [expr {[info exists ::env(FLAT_EVERY_PIN)] && $::env(FLAT_EVERY_PIN) eq "1"}]
set session            "$corner $mode"
set failures           {}

proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set inputs [list $partition_netlist $partition_spef $top_netlist $sdc_file $budget_file]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "fail: missing input $file"
    puts "flat timing $session: failed"
    exit 1
  }
}
file mkdir $report_dir

# The partition's setup lists the macros' Liberty. The top's lists the
# partition's timing view instead, which a flat run must leave out.
set ::env(FLOW_DESIGN) tuple_engine
source $::env(FLOW_ROOT)/flow/lib/common.tcl
set macro_libs [lrange $lib_files [llength [cell_libraries SS]] end]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Each [[timing.port]] entry of the partition's sign-off configuration gives
# {names modes input_ns output_ns}. A line of an entry that is not understood
# stops the run, so that no budget is silently dropped.
proc toml_strings {text} {
  return [regexp -all -inline {"[^"]*"} $text]
}

proc read_budgets {file_name} {
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  set entries {}
  set entry ""
  foreach line $lines {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$entry ne ""} {
        lappend entries $entry
      }
      set entry [expr {$line eq {[[timing.port]]} ? [dict create names {} modes {} input {} output {}] : ""}]
      continue
    }
    if {$entry eq "" || $line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      error "budget line not understood: $line"
    }
    switch $key {
      name -
      modes {
        if {![regexp {^\[.*\]$} $value]} {
          error "budget line not understood: $line"
        }
        set words [lmap word [toml_strings $value] {string trim $word {"}}]
        dict set entry [expr {$key eq "name" ? "names" : "modes"}] $words
      }
      input_ns -
      output_ns {
        if {![regexp {^\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]$} $value -> low high]} {
          error "budget line not understood: $line"
        }
        dict set entry [expr {$key eq "input_ns" ? "input" : "output"}] \
          [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
      }
    }
  }
  if {$entry ne ""} {
    lappend entries $entry
  }
  return $entries
}

# Budgets of this mode, as {port pattern, direction, least ps, most ps}
set budgets {}
foreach entry [read_budgets $budget_file] {
  set modes [dict get $entry modes]
  if {[llength $modes] > 0 && $mode ni $modes} {
    continue
  }
  foreach name [dict get $entry names] {
    foreach direction {input output} {
      set window [dict get $entry $direction]
      if {[llength $window] == 2} {
        lappend budgets [list $name $direction {*}$window]
      }
    }
  }
}
if {[llength $budgets] == 0} {
  fail "no port budget for mode $mode in $budget_file"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design megaflow_cache

set partitions [get_cells -filter "ref_name == tuple_engine" *]
set partition_names [lsort -dictionary [lmap cell $partitions {get_full_name $cell}]]
puts "flat: [llength $partition_names] partitions: $partition_names"
if {[llength $partition_names] == 0} {
  fail "no tuple_engine instance in the top netlist"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Without the top's SPEF the top is timed on its cells alone. Such a run
# serves while the top is routed and always fails.
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach name $::partition_names {
    read_spef -path $name $::partition_spef
  }
}

if {$top_spef eq ""} {
  fail "no top SPEF, the top's nets are timed without parasitics"
}
read_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Port budgets count from the mean register arrival of the built tree, here
# over the flat design. The macros inside the partitions take their derate
# from the flow, since the top's SDC has no macro of its own.
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_margins
set_propagated_clock [all_clocks]

# The SDC's output loads are timed wrongly until the SPEF is read again.
read_parasitics

# A driver without parasitics fails the run if its net has a load. Outputs
# that drive nothing, such as a full adder's unused carry (148 in each
# partition, 4 at the top), have no net in the SPEF and time nothing.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial 0
set listed 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set listed $count
    set section unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr dangling
    }
  }
}
if {$unannotated + $dangling != $listed} {
  fail "parasitic annotation report: $listed drivers listed, [expr {$unannotated + $dangling}] read"
}
puts "flat: parasitics missing on $unannotated drivers with loads, $dangling without, partly missing on $partial"
if {$unannotated > 0} {
  fail "$unannotated drivers without parasitics"
}
if {$partial > 0} {
  fail "$partial drivers with parasitics in part"
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
proc slack_figure {kind} {
  set side [expr {$kind eq "setup" ? "-max" : "-min"}]
  tee -variable worst -quiet [list report_worst_slack $side -digits 1]
  tee -variable total -quiet [list report_tns $side -digits 1]
  if {![regexp {worst slack\s+\S*\s*(-?[0-9.]+)} $worst -> wns] ||
      ![regexp {tns\s+\S*\s*(-?[0-9.]+)} $total -> tns]} {
    fail "$kind slack section missing: [string trim $worst] [string trim $total]"
    return
  }
  puts [format "flat: %-5s  wns %8.1f ps  tns %10.1f ps" $kind $wns $tns]
  if {$wns < 0} {
    fail "$kind wns $wns ps"
  }
}

puts "flat timing $session"
slack_figure setup
slack_figure hold

foreach {kind side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $report_dir/$kind.rpt
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
set top_registers {}
set partition_registers [dict create]
foreach register [all_registers] {
  set name [get_full_name $register]
  set owner [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $owner in $partition_names} {
    dict lappend partition_registers $owner $register
  } else {
    lappend top_registers $register
  }
}

# Splits a path at the partition's edge. The crossing net counts to the top,
# so the edge is the first pin inside the partition on the way in and the
# last one on the way out. The paths list input pins: with output pins only,
# the first pin inside was the partition's input buffer's output, and the
# buffer's delay (84 ps into u_tuple7, top-route-17) went to the top. Returns {slack edge_time launch_latency
# capture_edge capture_latency startpoint endpoint launch_clock capture_clock}, or an empty list.
proc path_points {text partition direction} {
  set clock_edges {}
  set clock_names {}
  set latencies {}
  set edge_time ""
  set slack ""
  set startpoint ""
  set endpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint:\s+(\S+)} $line -> startpoint]} {
      continue
    }
    if {[regexp {^Endpoint:\s+(\S+)} $line -> endpoint]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> incr time clock_name]} {
      lappend clock_edges $time
      lappend clock_names $clock_name
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> incr time]} {
      lappend latencies $incr
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      continue
    }
    if {[llength $latencies] == 1 &&
        [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> incr time pin]} {
      set inside [string match $partition/* $pin]
      if {$direction eq "input" && $inside && $edge_time eq ""} {
        set edge_time $time
      }
      if {$direction eq "output" && $inside} {
        set edge_time $time
      }
    }
  }
  if {$slack eq "" || $edge_time eq "" || [llength $clock_edges] != 2 || [llength $latencies] != 2} {
    return {}
  }
  return [list $slack $edge_time [lindex $latencies 0] [lindex $clock_edges 1] [lindex $latencies 1] \
    $startpoint $endpoint {*}$clock_names]
}

# The partition's constraints measure its port budgets from the mean clock
# arrival of its registers (the SDC's at_mean_arrival), so the split takes
# that mean of the partition instance at this corner, midway between early
# and late as the SDC's helper gives it, and not the clock of the one
# register at the end of the path: the partition's own skew is its part.
proc partition_mean {name clock} {
  if {![info exists ::partition_means($clock)]} {
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] != 1} {
      fail "clock arrivals of $clock: [dict size $sinks] corners loaded, one expected"
      return ""
    }
    set sums [dict create]
    dict for {pin time} [lindex [dict values $sinks] 0] {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner in $::partition_names} {
        dict lappend sums $owner $time
      }
    }
    set ::partition_means($clock) [dict create]
    dict for {owner times} $sums {
      dict set ::partition_means($clock) $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  if {![dict exists $::partition_means($clock) $name]} {
    fail "no register of $name on $clock"
    return ""
  }
  return [dict get $::partition_means($clock) $name]
}

set crossing_file [open $report_dir/crossings.rpt w]
# With every pin judged, each pin's row also goes to pins.rpt, the start of
# its path too, so that the margins of all pins can be read.
if {$every_pin} {
  set pin_file [open $report_dir/pins.rpt w]
  puts $pin_file [format "%-28s %-5s %8s %8s %8s %9s %8s  %-12s %s" \
    pin check slack top budget partition budget verdict startpoint]
}
set crossing_rows 0
set crossing_paths {input 0 output 0}
puts [format "flat: %-8s %-16s %-6s %-5s %8s %8s %8s %9s %8s  %s" \
  instance port way check slack top budget partition budget verdict]
foreach name $partition_names {
  foreach budget $budgets {
    lassign $budget pattern direction least most
    set pins [get_pins -quiet -filter "direction == $direction" $name/$pattern]
    if {[llength $pins] == 0} {
      continue
    }
    # The other side is the top and every other partition, since a ring hop
    # and a scan link run from one partition's pin to the next one's over
    # top wires alone. On such a hop the other side's share holds the
    # upstream partition's part and the top's wires.
    set others $top_registers
    dict for {owner registers} $partition_registers {
      if {$owner ne $name} {
        lappend others {*}$registers
      }
    }
    if {$direction eq "input"} {
      set from $others
      set to [dict get $partition_registers $name]
    } else {
      set from [dict get $partition_registers $name]
      set to $others
    }
    # Each pin is a group of its own when every pin is judged; otherwise the
    # group of the entry is judged on its path of least slack.
    set groups [expr {$every_pin ? [lmap pin $pins {list $pin}] : [list $pins]}]
    foreach {kind side} {setup max hold min} {
      set rows {}
      set group_failures {}
      foreach group $groups {
        tee -variable text -quiet [list report_checks -path_delay $side -from $from -through $group -to $to \
          -format full -fields {input_pins} -digits 1]
        if {![regexp {Startpoint:} $text]} {
          continue
        }
        set label [expr {$every_pin ? [get_full_name [lindex $group 0]] : "$name $pattern"}]
        set points [path_points $text $name $direction]
        if {[llength $points] == 0} {
          fail "$label $kind: crossing path not parsed"
          continue
        }
        lassign $points slack edge_time launch capture_edge capture startpoint endpoint launch_clock capture_clock

        # The upstream side's share counts from the partition's mean clock
        # arrival: on the way in, of the capture clock, up to the pin; on the
        # way out, of the launch clock, up to the pin. The other side takes
        # the rest.
        set period [expr {$kind eq "setup" ? $capture_edge : 0.0}]
        set mean [partition_mean $name [expr {$direction eq "input" ? $capture_clock : $launch_clock}]]
        if {$mean eq ""} {
          continue
        }
        if {$direction eq "input"} {
          set top_share [expr {$edge_time - $mean}]
          set partition_share [expr {$kind eq "setup" ? $period - $slack - $top_share : $slack - $top_share}]
        } else {
          set partition_share [expr {$edge_time - $mean}]
          set top_share [expr {$kind eq "setup" ? $period - $slack - $partition_share : $slack - $partition_share}]
        }

        # Setup shares are upper bounds. Hold shares are lower bounds, the
        # least delay for the upstream side and its negative downstream.
        if {$kind eq "setup"} {
          set top_budget $most
          set partition_budget [expr {$period - $most}]
          set top_margin [expr {$top_budget - $top_share}]
          set partition_margin [expr {$partition_budget - $partition_share}]
        } else {
          set top_budget [expr {$direction eq "input" ? $least : 0.0 - $least}]
          set partition_budget [expr {0.0 - $top_budget}]
          set top_margin [expr {$top_share - $top_budget}]
          set partition_margin [expr {$partition_share - $partition_budget}]
        }

        set verdict met
        if {$slack < 0} {
          set verdict violated
          lappend group_failures "$label $kind: slack $slack ps from $startpoint to $endpoint"
        } elseif {$top_margin < 0 || $partition_margin < 0} {
          set verdict "over budget"
          lappend group_failures [format "%s %s: top %.1f ps against %.1f, partition %.1f ps against %.1f" \
            $label $kind $top_share $top_budget $partition_share $partition_budget]
        }
        set worst [expr {min($slack, $top_margin, $partition_margin)}]
        if {$every_pin} {
          puts $pin_file [format "%-28s %-5s %8.1f %8.1f %8.1f %9.1f %8.1f  %-12s %s" \
            $label $kind $slack $top_share $top_budget $partition_share $partition_budget \
            [string map {" " _} $verdict] $startpoint]
        }
        lappend rows [list $worst $label $slack $top_share $top_budget $partition_share $partition_budget \
          $verdict $text]
      }
      if {[llength $rows] == 0} {
        puts $crossing_file "$name $pattern $kind: no path from a register on the other side"
        puts [format "flat: %-8s %-16s %-6s %-5s %s" $name $pattern $direction $kind "no register path"]
        continue
      }
      foreach message $group_failures {
        fail $message
      }
      dict incr crossing_paths $direction
      incr crossing_rows

      # The row of the group, or of its pin with the least margin
      lassign [lindex [lsort -real -index 0 $rows] 0] worst label slack top_share top_budget \
        partition_share partition_budget verdict text
      puts $crossing_file $text
      set over [llength $group_failures]
      if {$every_pin} {
        set verdict [format "%s, %d of %d pins over, least at %s" $verdict $over [llength $rows] \
          [lindex [split $label /] end]]
      }
      puts [format "flat: %-8s %-16s %-6s %-5s %8.1f %8.1f %8.1f %9.1f %8.1f  %s" \
        $name $pattern $direction $kind $slack $top_share $top_budget \
        $partition_share $partition_budget $verdict]
    }
  }
}
close $crossing_file
if {$every_pin} {
  close $pin_file
}

# Both directions of the clk interface cross registers in every mode.
foreach direction {input output} {
  if {[dict get $crossing_paths $direction] == 0} {
    fail "crossing section missing: no $direction path between top and partition registers"
  }
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n reach the first stage of every reset synchronizer of
# both levels, each bounded by a maximum delay and not by a port budget. A
# synchronizer takes a change of the raw reset at the first edge of its clock
# at the port that comes at least its offset after the change: the arrival at
# its first stage, plus that flop's setup, less the clock arrival at the flop.
# Two synchronizers of one clock therefore take one change at most one edge
# apart, a late resolve aside, while their offsets spread over less than the
# period. That is what the documents state for the result port against the
# west column, and what the clear walk's wait counts on for the partitions.
# The arrival at the first pin inside a partition is the top's share. Judged
# in the functional mode; FLAT_RESET_SPREAD_PS replaces the period as the
# bound.
proc reset_path {port pin} {
  tee -variable text -quiet [list report_checks -path_delay max -from [get_ports $port] -to [get_pins $pin] \
    -format full -fields {input_pins} -digits 1]
  if {![regexp {Startpoint:} $text]} {
    return none
  }
  set port_time ""
  set arrival ""
  set setup ""
  set inside ""
  set inside_pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> incr time point]} {
      if {$point eq $port && $port_time eq ""} {
        set port_time $time
      }
      set owner [lindex [split $point /] 0]
      if {$inside eq "" && [string first / $point] > 0 && $owner in $::partition_names} {
        set inside $time
        set inside_pin $point
      }
    } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      # The first of the two lines; the slack section repeats it negated.
      set arrival $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> incr time]} {
      set setup [expr {0.0 - $incr}]
    }
  }
  if {$port_time eq "" || $arrival eq "" || $setup eq ""} {
    return {}
  }
  return [list [expr {$arrival - $port_time}] $setup \
    [expr {$inside eq "" ? "" : $inside - $port_time}] $inside_pin]
}

proc reset_section {} {
  if {$::mode ne "func"} {
    return
  }
  set clock_times [dict create]
  set periods [dict create]
  foreach clock {clk ring_clk} {
    dict set periods $clock [get_property [get_clocks $clock] period]
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] != 1} {
      fail "resets: clock arrivals of $clock: [dict size $sinks] corners loaded, one expected"
      return
    }
    dict for {pin time} [lindex [dict values $sinks] 0] {
      dict set clock_times [file dirname [get_full_name $pin]] [list $clock $time]
    }
  }
  set bound_given [expr {[info exists ::env(FLAT_RESET_SPREAD_PS)] && $::env(FLAT_RESET_SPREAD_PS) ne ""}]
  set report [open $::report_dir/resets.rpt w]
  puts [format "flat: reset %-10s %-8s %-58s %8s %8s %8s %6s %8s" port clock synchronizer arrival top clock setup offset]
  foreach port {rst_n ring_rst_n} {
    # First stages of synchronizers; those of the ring nodes' handshakes
    # have no path from the port and are left out below.
    set stages {}
    foreach register [all_registers] {
      set name [get_full_name $register]
      if {[string match {*_sync.first_stage*} [file tail $name]]} {
        lappend stages $name/D
      }
    }
    if {[llength $stages] == 0} {
      fail "resets: no synchronizer first stage in the design"
      continue
    }
    set groups [dict create]
    set pins [dict create]
    foreach name [lsort -dictionary $stages] {
      set register [file dirname $name]
      if {![dict exists $clock_times $register]} {
        fail "resets: no clock arrival at $register"
        continue
      }
      lassign [dict get $clock_times $register] clock clock_time
      set path [reset_path $port $name]
      if {$path eq "none"} {
        continue
      }
      if {[llength $path] == 0} {
        fail "resets: path from $port to $name not parsed"
        continue
      }
      lassign $path arrival setup top_share inside_pin
      set offset [expr {$arrival + $setup - $clock_time}]
      dict lappend groups $clock [list $offset $register]
      set owner [lindex [split $register /] 0]
      if {$top_share ne ""} {
        dict lappend pins $owner [list $top_share $inside_pin [expr {$arrival - $top_share}]]
      }
      puts $report [format "%s %s %s arrival %.1f top %s clock %.1f setup %.1f offset %.1f" $port $clock $register \
        $arrival [expr {$top_share eq "" ? "-" : [format %.1f $top_share]}] $clock_time $setup $offset]
      puts [format "flat: reset %-10s %-8s %-58s %8.1f %8s %8.1f %6.1f %8.1f" $port $clock $register $arrival \
        [expr {$top_share eq "" ? "-" : [format %.1f $top_share]}] $clock_time $setup $offset]
    }
    if {[dict size $groups] == 0} {
      fail "resets: no synchronizer first stage reached from $port"
    }
    dict for {clock rows} $groups {
      set rows [lsort -real -index 0 $rows]
      lassign [lindex $rows 0] least least_name
      lassign [lindex $rows end] most most_name
      set spread [expr {$most - $least}]
      set bound [expr {$bound_given ? $::env(FLAT_RESET_SPREAD_PS) : [dict get $periods $clock]}]
      set verdict [expr {$spread < $bound ? "met" : "over"}]
      puts [format "flat: reset %s on %s: %d synchronizers, offsets %.1f (%s) to %.1f (%s), spread %.1f ps against %.1f: %s" \
        $port $clock [llength $rows] $least $least_name $most $most_name $spread $bound $verdict]
      if {$verdict ne "met"} {
        fail [format "reset %s on %s: synchronizers spread %.1f ps, bound %.1f ps" $port $clock $spread $bound]
      }
    }
    # The documents count the result port's reset from the west column's:
    # it takes a change at the same edge or one edge later.
    if {$port eq "rst_n" && [dict exists $groups clk]} {
      set west ""
      set east ""
      foreach row [dict get $groups clk] {
        lassign $row offset register
        if {[string match {u_reset_sync.u_sync.first_stage*} $register]} {
          set west $offset
        } elseif {[string match {u_result_port.u_reset_sync.u_sync.first_stage*} $register]} {
          set east $offset
        }
      }
      if {$west eq "" || $east eq ""} {
        fail "resets: the west column's or the result port's synchronizer of rst_n not found"
      } else {
        set lag [expr {$east - $west}]
        set bound [expr {$bound_given ? $::env(FLAT_RESET_SPREAD_PS) : [dict get $periods clk]}]
        set verdict [expr {$lag >= 0 && $lag < $bound ? "met" : "over"}]
        puts [format "flat: reset rst_n on clk: result port %.1f ps after the west column, within 0 to %.1f: %s" \
          $lag $bound $verdict]
        if {$verdict ne "met"} {
          fail [format "reset rst_n on clk: result port %.1f ps after the west column, bound 0 to %.1f ps" $lag $bound]
        }
      }
    }
    dict for {owner shares} $pins {
      set shares [lsort -real -index 0 $shares]
      lassign [lindex $shares end] top_share inside_pin
      set inside [tcl::mathfunc::max {*}[lmap share $shares {lindex $share 2}]]
      puts [format "flat: reset %s into %s: top %.1f ps to %s, partition up to %.1f ps" \
        $port $owner $top_share $inside_pin $inside]
    }
  }
  close $report
}

reset_section

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "flat timing $session: failed, [llength $failures] findings"
  exit 1
}
puts "flat timing $session: passed, $crossing_rows crossing checks"
