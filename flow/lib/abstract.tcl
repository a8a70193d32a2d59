################################################################################
# abstract.tcl : partition views for the top level, one corner a run
################################################################################

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/abstract
set lib_files [concat [cell_libraries $corner] [lrange $lib_files end-1 end]]

read_libraries
read_db $build_dir/place.odb

# The views carry the partition's own delays. Driving cells and derates are
# left to the top level, which counts them on the instance.
read_sdc $::env(FLOW_VIEW_SDC)
unset_timing_derate
source $rc_file
flow_hook estimates
estimate_parasitics -placement

set view_name [string tolower ${top_module}_$corner]
write_timing_model -library_name $view_name -cell_name $top_module $view_dir/$view_name.lib
puts "abstract: timing view $view_name.lib"

# ------------------------------------------------------------------------------
# Physical view
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] partition_lef.tcl]

if {$corner eq "SS"} {
  write_partition_lef $view_dir/$top_module.lef
}
