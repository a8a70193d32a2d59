################################################################################
# report.tcl : placed timing at the slow corner
################################################################################

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
open_stage $stage
estimate_parasitics -placement

set report_dir $build_dir/reports/$stage
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
check_setup -verbose > $report_dir/check_setup.rpt
report_design_area > $report_dir/area.rpt

# ------------------------------------------------------------------------------
# Slack figures
# ------------------------------------------------------------------------------
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# A trial global route of a copy. It leaves estimates from its routes, so
# every timing figure is taken before it.
set routable [flow_hook congestion $report_dir/congestion.rpt]
if {$routable eq ""} {
  set routable unknown
}
set crowded 0
if {[file exists $report_dir/congestion.rpt]} {
  set report [open $report_dir/congestion.rpt]
  set crowded [regexp -all -line {^\s*bounds} [read $report]]
  close $report
}

# ------------------------------------------------------------------------------
# Cell figures
# ------------------------------------------------------------------------------
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set core [[block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set figures [list \
  stage       $stage \
  wns_ps      [format %.1f $wns] \
  tns_ps      [format %.1f $tns] \
  hold_ps     [format %.1f $hold] \
  cells       $cells \
  slvt_pct    [format %.1f [expr {100.0 * $slvt_cells / max($cells, 1)}]] \
  cell_area   [format %.1f $cell_area] \
  utilization [format %.2f [expr {100.0 * ($cell_area + [macro_area]) / $core_area}]] \
  routable    $routable \
  crowded     $crowded]
set figures_file [open $report_dir/figures.txt w]
foreach {name value} $figures {
  puts $figures_file [format "%-12s %s" $name $value]
  puts [format "figure: %-12s %s" $name $value]
}
close $figures_file
