################################################################################
# handoff.tcl : timing view and abstract of a routed level
################################################################################

source [file join [file dirname [info script]] common.tcl]

set corner     $::env(FLOW_CORNER)
set handoff    $::env(HANDOFF_DIR)
set lib_files  [concat [cell_libraries $corner] $::env(HANDOFF_MACRO_LIBS)]

# The database holds the technology and every master, the partition's abstract
# included, so only the timing libraries are read.
foreach lib $lib_files {
  read_liberty $lib
}
read_db $build_dir/final.odb

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# As for the partition's views of the flow: one corner a session, the level's
# own delays on its extracted wires, and driving cells and derates left to
# the level above.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set view_name [string tolower ${top_module}_$corner]
write_timing_model -library_name $view_name -cell_name $top_module $handoff/$view_name.lib
puts "handoff: timing view $view_name.lib"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# A partition keeps the abstract that the top was built with. The assembly is
# closed on every layer that it uses, but for its pins: the signal pins on
# the die edge and the supply pins on the M9 mesh.
if {$corner eq "SS" && $::env(HANDOFF_ABSTRACT) eq "partition"} {
  source [file join [file dirname [info script]] partition_lef.tcl]
  write_partition_lef $handoff/$top_module.lef
} elseif {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top_module.lef
  set die [[block] getDieArea]
  puts [format "handoff: abstract %s.lef, %.3f x %.3f um, %d pins" $top_module \
    [to_um [$die dx]] [to_um [$die dy]] [llength [[block] getBTerms]]]
}
