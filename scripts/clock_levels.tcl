################################################################################
# clock_levels.tcl : clock insertion and skew across both levels
################################################################################

set step [expr {[info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "measure"}]

# ------------------------------------------------------------------------------
# Top netlist of an earlier stage
# ------------------------------------------------------------------------------
# Before the top is extracted, its nets take the flow's own placement
# estimates, so the top's tree is timed as the stage that built it saw it.
# Clock nets are estimated only once the clocks are propagated.
if {$step eq "netlist"} {
  source $::env(FLOW_ROOT)/flow/lib/common.tcl
  source $::env(FLOW_ROOT)/flow/lib/backend.tcl
  set stage $::env(CLOCK_TOP_STAGE)
  if {![file readable $build_dir/$stage.odb]} {
    puts "fail: missing input $build_dir/$stage.odb"
    exit 1
  }
  open_stage $stage
  read_constraints_after_tree
  estimate_parasitics -placement -spef_file $::env(CLOCK_TOP_SPEF)
  write_verilog -remove_cells [list $tap_cell] $::env(CLOCK_TOP_NETLIST)
  puts "clock levels: top netlist and estimated parasitics written from $build_dir/$stage.odb"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set corner            $::env(CLOCK_CORNER)
set top_stage         $::env(CLOCK_TOP_STAGE)
set top_netlist       $::env(CLOCK_TOP_NETLIST)
set top_spef          $::env(CLOCK_TOP_SPEF)
set partition_netlist $::env(CLOCK_PARTITION_NETLIST)
set partition_spef    $::env(CLOCK_PARTITION_SPEF)
set sdc_file          $::env(CLOCK_SDC)
set skew_bound        $::env(CLOCK_SKEW_BOUND)
set untimed_ports     $::env(CLOCK_UNTIMED_PORTS)
set report_file       $::env(CLOCK_REPORT)
set case_file         [expr {[info exists ::env(CLOCK_CASE)] ? $::env(CLOCK_CASE) : ""}]
set failures          {}

proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

set inputs [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc_file]
if {$case_file ne ""} {
  lappend inputs $case_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "fail: missing input $file"
    puts "clock levels $corner: failed"
    exit 1
  }
}
if {![string is double -strict $skew_bound] || $skew_bound <= 0} {
  puts "fail: skew bound '$skew_bound' is not a positive number of ps"
  puts "clock levels $corner: failed"
  exit 1
}
puts "clock levels $corner: top at stage $top_stage ($top_netlist, $top_spef)"

# The partition's setup names the macros' typical Liberty after its cells.
set ::env(FLOW_DESIGN) tuple_engine
source $::env(FLOW_ROOT)/flow/lib/common.tcl
set macro_libs [lrange $lib_files [llength [cell_libraries SS]] end]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design megaflow_cache

set partition_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tuple_engine" *] {get_full_name $cell}]]
puts "clock levels: [llength $partition_names] partitions: $partition_names"
if {[llength $partition_names] == 0} {
  fail "no tuple_engine instance in the top netlist"
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach name $::partition_names {
    read_spef -path $name $::partition_spef
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The output loads of the SDC are timed wrongly until the SPEF is read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_margins
set_propagated_clock [all_clocks]
read_parasitics

if {$case_file ne ""} {
  puts "clock levels: case $case_file"
  source $case_file
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------
# Each pin is sorted into the top's registers, a partition's registers or a
# partition's SRAMs. Clock gates are no sinks of the tree and are left out.
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

set groups [dict create]
set pin_clock [dict create]
set latency [dict create]
set unparsed {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set owner [lindex [split $cell_name /] 0]
  if {[string first / $cell_name] < 0 || $owner ni $partition_names} {
    set owner top
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "registers"}]

  # Latency midway between early and late, as the SDC's mean arrival takes it
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  set found 0
  foreach {clock period} $periods {
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      dict set latency $pin_name [expr {($early + $late) / 2.0}]
      dict set pin_clock $pin_name $clock
      dict lappend groups [list $clock $owner $kind] $pin_name
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unparsed $pin_name
  }
}
puts "clock levels: [dict size $latency] clock pins timed"
if {[llength $unparsed] > 0} {
  fail "no clock arrival parsed at [llength $unparsed] clock pins, first [lindex $unparsed 0]"
}

# ------------------------------------------------------------------------------
# Parasitics of the clock network
# ------------------------------------------------------------------------------
# Only the clock network bears on these figures. A driver on it without
# parasitics fails the run; data nets that the extraction left out (constant
# or unloaded nets) are only counted.
set clock_network [dict create]
foreach pin [get_fanin -to [get_nets -of_objects [all_registers -clock_pins]] -flat] {
  dict set clock_network [get_full_name $pin] 1
}
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set missing {}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not parsed"
} else {
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set driver [string trim $line]
    if {[dict exists $clock_network $driver]} {
      lappend missing $driver
    }
  }
  puts "clock levels: [dict size $clock_network] clock network pins, $unannotated drivers without parasitics, [llength $missing] of them on a clock"
  if {[llength $missing] > 0} {
    fail "[llength $missing] clock drivers without parasitics, first [lindex $missing 0]"
  }
}

proc on_clock {pins clock} {
  return [lmap pin $pins {expr {[dict get $::pin_clock $pin] eq $clock ? $pin : [continue]}}]
}

proc statistics {pins} {
  set values [lmap pin $pins {dict get $::latency $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Insertion by level
# ------------------------------------------------------------------------------
puts [format "insertion: %-8s %-9s %-9s %6s %8s %8s %8s %8s" clock level kind pins min mean max spread]
foreach clock [dict keys $periods] {
  foreach owner [concat top $partition_names] {
    foreach kind {registers sram} {
      set key [list $clock $owner $kind]
      if {![dict exists $groups $key]} {
        continue
      }
      lassign [statistics [dict get $groups $key]] count low mean high
      puts [format "insertion: %-8s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $owner $kind $count $low $mean $high [expr {$high - $low}]]
    }
  }
  if {![dict exists $groups [list $clock top registers]]} {
    fail "$clock reaches no register of the top"
  }
}

# ------------------------------------------------------------------------------
# Port registers of the top
# ------------------------------------------------------------------------------
# As sign-off takes them: registers that capture from an input port or launch
# to an output port, held to the mean of all the top's registers of their
# clock. Ports under case analysis or with a maximum delay only (the scan
# enable and the resets) time no register.
set clocks [dict keys $periods]
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clocks || [lsearch -exact $untimed_ports $name] >= 0} {
    continue
  }
  lappend port_inputs $port
}
set port_outputs [all_outputs]

set port_registers [dict create]
proc note_port_register {pin_name} {
  set cell_name [file dirname $pin_name]
  if {![dict exists $::pin_clock $pin_name]} {
    return
  }
  if {[lindex [split $cell_name /] 0] in $::partition_names} {
    return
  }
  dict set ::port_registers $pin_name 1
}

foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    note_port_register [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  note_port_register [get_full_name $pin]
}

puts [format "ports: %-8s %6s %8s %8s %8s %8s %8s  %s" clock pins mean worst window min max verdict]
foreach clock $clocks {
  set pins [on_clock [dict keys $port_registers] $clock]
  if {[llength $pins] == 0} {
    fail "no port register of the top on $clock"
    continue
  }
  set mean [lindex [statistics [dict get $groups [list $clock top registers]]] 2]
  lassign [statistics $pins] count low - high
  set window [expr {max(0.05 * [dict get $periods $clock], 30.0)}]
  set worst_pin ""
  set worst 0.0
  foreach pin $pins {
    set off [expr {abs([dict get $latency $pin] - $mean)}]
    if {$off >= $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  set verdict met
  if {$worst > $window} {
    set verdict over
    fail [format "%s port register %s at %.1f ps, %.1f ps from the mean %.1f, window %.1f" \
      $clock $worst_pin [dict get $latency $worst_pin] $worst $mean $window]
  }
  puts [format "ports: %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $clock $count $mean $worst $window $low $high $verdict]
}

# ------------------------------------------------------------------------------
# Skew across the levels
# ------------------------------------------------------------------------------
# For every partition, the registers on both sides of its data pins: the
# launch registers of the top (or of a neighbour, on the ring) and the
# partition's capture registers on the way in, the partition's launch and
# the far side's capture registers on the way out. The skew is the capture
# mean less the launch mean. The bound is the project's own, set so that the
# port budgets of the partition, which count from its own mean arrival, keep
# their margin.
proc owners_of {pins} {
  set owners [dict create]
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $::pin_clock $pin_name]} {
      continue
    }
    set owner [lindex [split $pin_name /] 0]
    if {$owner ni $::partition_names} {
      set owner top
    }
    dict lappend owners $owner $pin_name
  }
  return $owners
}

proc launch_owners {pins} {
  return [owners_of [get_fanin -to $pins -startpoints_only -flat]]
}

proc capture_owners {pins} {
  set clock_pins {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  return [owners_of $clock_pins]
}

puts [format "skew: %-8s %-8s %-3s %-8s %6s %8s %6s %8s %8s %6s  %s" \
  instance clock way far launch mean capture mean skew bound verdict]
set crossing_rows 0
set top_rows 0
foreach name $partition_names {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $name/*] {
      regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {} base
      if {$base ni $clocks && [lsearch -exact $untimed_ports $base] < 0} {
        lappend pins $pin
      }
    }
    if {$direction eq "input"} {
      set launch_sides  [launch_owners $pins]
      set capture_sides [dict filter [capture_owners $pins] key $name]
      set far_sides     [dict keys $launch_sides]
    } else {
      set launch_sides  [dict filter [launch_owners $pins] key $name]
      set capture_sides [capture_owners $pins]
      set far_sides     [dict keys $capture_sides]
    }
    foreach far [lsort -dictionary $far_sides] {
      if {$far eq $name} {
        continue
      }
      set near_side [expr {$direction eq "input" ? [dict get $capture_sides $name] : [dict get $launch_sides $name]}]
      set far_side  [expr {$direction eq "input" ? [dict get $launch_sides $far] : [dict get $capture_sides $far]}]
      foreach clock $clocks {
        set near_pins [on_clock $near_side $clock]
        set far_pins  [on_clock $far_side $clock]
        if {[llength $near_pins] == 0 || [llength $far_pins] == 0} {
          continue
        }
        if {$direction eq "input"} {
          set launch_pins $far_pins
          set capture_pins $near_pins
        } else {
          set launch_pins $near_pins
          set capture_pins $far_pins
        }
        set launch_mean  [lindex [statistics $launch_pins] 2]
        set capture_mean [lindex [statistics $capture_pins] 2]
        set skew [expr {$capture_mean - $launch_mean}]
        set way [expr {$direction eq "input" ? "in" : "out"}]
        set verdict met
        if {abs($skew) > $skew_bound} {
          set verdict over
          fail [format "%s %s %s %s skew %.1f ps (launch %.1f, capture %.1f) over the project's bound of %.1f ps" \
            $name $clock $way $far $skew $launch_mean $capture_mean $skew_bound]
        }
        puts [format "skew: %-8s %-8s %-3s %-8s %6d %8.1f %6d %8.1f %8.1f %6.1f  %s" \
          $name $clock $way $far [llength $launch_pins] $launch_mean [llength $capture_pins] \
          $capture_mean $skew $skew_bound $verdict]
        incr crossing_rows
        if {$far eq "top"} {
          incr top_rows
        }
      }
    }
  }
}
if {$top_rows == 0} {
  fail "skew section empty: no register pair across the edge of a partition and the top"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set report [open $report_file w]
dict for {pin_name value} $latency {
  puts $report [format "%s %s %.1f" [dict get $pin_clock $pin_name] $pin_name $value]
}
close $report

if {[llength $failures] > 0} {
  puts "clock levels $corner: failed, [llength $failures] findings"
  exit 1
}
puts "clock levels $corner: passed, $crossing_rows crossings within $skew_bound ps"
