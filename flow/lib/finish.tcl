################################################################################
# finish.tcl : fill, final checks, final layout and extracted timing
################################################################################

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# A level with a fix stage finishes its database
set final_from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route"}]
open_corner_stage $final_from
read_constraints_after_tree

set report_dir $build_dir/reports/final
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decaps added after routing can come too close to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

drt::check_drc -output_file $report_dir/drc.rpt
set report [open $report_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# A signal wire in a routing obstruction, such as the top's M6 band over the
# partition, counts as a fault too.
set keep_out {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  lappend keep_out [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $wire_shapes begin [$net getWire]
  while {[$wire_shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    foreach area $keep_out {
      lassign $area layer x_min y_min x_max y_max
      if {[$shape getTechLayer] eq $layer && [$shape xMin] < $x_max && [$shape xMax] > $x_min &&
          [$shape yMin] < $y_max && [$shape yMax] > $y_min} {
        incr intruders
      }
    }
  }
}

puts "checks: $antennas antenna violations, $markers router markers, $intruders wires in obstructions"
if {$antennas > 0 || $markers > 0 || $intruders > 0} {
  error "the final layout breaks the rules: $antennas antenna violations, $markers router markers, $intruders wires in obstructions"
}

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
