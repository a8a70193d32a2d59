################################################################################
# hold_ends.tcl : flow hold at FF at the worst ends
################################################################################

set list_file $::env(HOLD_ENDS_LIST)
set out_file  $::env(HOLD_ENDS_OUT)
set flow_count 10

proc fail {message} {
  puts "fail: $message"
  puts "hold ends $::env(FLOW_DESIGN): failed"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $::env(FLOW_ROOT)/flow/lib/backend.tcl

set views [lrange $lib_files [llength [cell_libraries SS]] end]
set fast_views [lmap lib $views {string map {_ss.lib _ff.lib} $lib}]
foreach file [concat $list_file $build_dir/final.odb $build_dir/final.spef $lef_files $fast_views] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

set handle [open $list_file]
set listed {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
close $handle
if {[llength $listed] == 0} {
  fail "no end in $list_file"
}

# ------------------------------------------------------------------------------
# Design at FF
# ------------------------------------------------------------------------------
# Sign-off times each corner alone, and the launch reference that the SDC
# picks for the ports depends on the corners loaded, so only the fast
# libraries are read here. Macros with a typical view only take that view.
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [concat [cell_libraries FF] $fast_views] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_constraints_after_tree

# The SDC picks the register nearest the mean clock arrival as the launch
# reference of the ports, on the wire estimates, since the flow reads its
# constraints before the SPEF. That pick is logged here.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  if {$reference ne $name} {
    puts "hold ends: ports on $name are timed from [get_full_name $reference]"
  }
}
read_spef $build_dir/final.spef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A pin or port by its full name, whose brackets are no pattern here
proc find_end {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {$found eq ""} {
    set found [get_ports -quiet $pattern]
  }
  return [expr {[llength $found] == 1 ? $found : ""}]
}

# Outputs that drive nothing have no net in the SPEF and are only counted.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not parsed"
}
set loaded 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set driver [find_end $pin_name]
  if {$driver eq ""} {
    fail "driver $pin_name of the parasitic annotation report not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    incr loaded
  } else {
    incr dangling
  }
}
puts "hold ends: parasitics missing on $loaded drivers with loads, $dangling without, partly missing on $partial"
if {$loaded + $dangling < $listed_drivers} {
  fail "parasitic annotation report: $listed_drivers drivers listed, [expr {$loaded + $dangling}] read"
}
if {$loaded > 0 || $partial > 0} {
  fail "[expr {$loaded + $partial}] drivers without full parasitics in $build_dir/final.spef"
}

# ------------------------------------------------------------------------------
# Hold ends
# ------------------------------------------------------------------------------
# Returns {group pin slack} for each end of a report in the end format.
proc hold_ends {args} {
  tee -variable text -quiet [list report_checks -path_delay min -endpoint_path_count 1 -format end -digits 3 {*}$args]
  set ends {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^min_delay/hold group (.+)$} $line -> group]} {
      set group [string map {" " _} [string trim $group]]
      continue
    }
    if {[regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      lappend ends [list $group $pin $slack]
    }
  }
  return $ends
}

set out [open $out_file w]

foreach name $listed {
  set object [find_end $name]
  if {$object eq ""} {
    puts $out "missing $name"
    puts "hold ends: $name not found"
    continue
  }
  set ends [hold_ends -to $object]
  if {[llength $ends] != 1} {
    puts $out "untimed $name"
    puts "hold ends: no hold path to $name"
    continue
  }
  lassign [lindex $ends 0] group pin slack
  puts $out [format "signoff %s %s %.3f" $group $name $slack]
}

# The worst ten of each path group hold the worst ten of all.
set worst [lrange [lsort -real -index 2 [lsort -index 1 [hold_ends -group_path_count $flow_count]]] 0 $flow_count-1]
foreach end $worst {
  lassign $end group pin slack
  puts $out [format "flow %s %s %.3f" $group $pin $slack]
}
close $out

if {[llength $worst] < $flow_count} {
  fail "[llength $worst] hold ends timed, $flow_count expected"
}
puts [format "hold ends %s: timed %d ends of sign-off and the flow's %d worst, worst %.1f ps" \
  $design [llength $listed] $flow_count [lindex $worst 0 2]]
