################################################################################
# floorplan.tcl : floorplan stage from the synthesized netlist
################################################################################

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $top_module
read_constraints

source $flow_root/flow/$design/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
