################################################################################
# global_place.tcl : first global placement, to order the scan chains
################################################################################

source [file join [file dirname [info script]] common.tcl]

open_stage scan

global_placement -density $place_density -random_seed $seed

save_stage gplace
