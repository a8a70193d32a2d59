################################################################################
# check_scan_shift.tcl : scan-stitched netlist of a placed level
################################################################################

set layout  $::env(CHECK_LAYOUT)
set netlist $::env(CHECK_NETLIST)

if {![file exists $layout]} {
  error "layout $layout is missing"
}
read_db $layout

# Tap cells have no pins and no model
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" && [lsearch $taps [$master getName]] < 0} {
    lappend taps [$master getName]
  }
}

write_verilog -remove_cells $taps $netlist
puts "scan netlist: [$block getName], [llength [$block getInsts]] instances, $netlist"
