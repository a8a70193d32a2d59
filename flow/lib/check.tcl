################################################################################
# check.tcl : constraints, macros and supplies of a placed level
################################################################################

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
open_stage $stage
set core [[block] getCoreArea]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
foreach line $sdc_unmatched {
  lappend failures "constraint matches nothing: $line"
}

# The timer lists an endpoint reached only from a port without an input delay
# as unconstrained, even where a set_max_delay from that port times it, as at
# the reset synchronizers. Such an endpoint counts as constrained when a timed
# path to it exists, as sign-off counts it.
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
set untimed {}
set bound 0
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set paths [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay max] : {}}]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e20} {
    incr bound
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] unconstrained endpoints: [lrange $untimed 0 9]"
}
puts "checks: $bound endpoints timed by a path delay alone"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other [[block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] stage checks failed"
}
puts "checks: constraints, endpoints, macros and supplies pass"
