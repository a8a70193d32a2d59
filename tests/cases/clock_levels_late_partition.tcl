################################################################################
# clock_levels_late_partition.tcl : one partition clocked 200 ps late
################################################################################
# The clock level check must fail on this case. Sourced after the
# constraints, it puts 200 ps on the wire of the clock into u_tuple5, so that
# the partition's registers stand about 200 ps later than the built tree
# leaves them. Both clk crossings between the top and u_tuple5 must then show
# a skew over the bound.

set late_partition u_tuple5
set late_delay     200

set entry  [get_pins $late_partition/clk]
set driver [get_pins -filter "direction == output" [get_fanin -to $entry -pin_levels 1 -flat]]
set loads  [get_pins -filter "direction == input" [get_fanout -from $entry -pin_levels 1 -flat]]
if {[llength $driver] != 1 || [llength $loads] == 0} {
  error "case: the clock wire into $late_partition was not found"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load $late_delay
}
