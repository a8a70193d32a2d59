################################################################################
# netlist.tcl : placed netlist for the equivalence check
################################################################################

source [file join [file dirname [info script]] common.tcl]

open_stage place

# The RTL ties the scan outputs low and the stitch drives them from the
# chains, so both sides of the check leave them out.
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(FLOW_NETLIST_OUT)
