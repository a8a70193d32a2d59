################################################################################
# views.tcl : abstract and timing views of the routed partition
################################################################################

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/views
set macro_libs [lrange $lib_files [llength [cell_libraries SS]] end]
set lib_files  [concat [cell_libraries $corner] $macro_libs]

read_libraries
read_db $build_dir/final.odb

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# One corner a session, or every view takes the slow clock-to-output. The
# views carry the partition's own delays on its extracted wires; driving
# cells and derates are left to the top, which counts them on the instance.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set view_name [string tolower ${top_module}_$corner]
write_timing_model -library_name $view_name -cell_name $top_module $view_dir/$view_name.lib
puts "abstract: timing view $view_name.lib"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] partition_lef.tcl]

if {$corner eq "SS"} {
  write_partition_lef $view_dir/$top_module.lef
}
