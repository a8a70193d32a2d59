################################################################################
# clock.tcl : partition clock trees and the macros' early branch
################################################################################

# ------------------------------------------------------------------------------
# Macro clock gates off the tree
# ------------------------------------------------------------------------------
# Each macro's clock comes through a clock gate of its own. The tree builder
# would balance the macros with the registers, so the gates' clock pins are
# taken off clk here and get a branch of their own once the tree stands.
set macro_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend macro_gates [list $inst $gate]
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# Gated and free branches of clk are balanced together, and the bound on skew
# keeps the port registers near their mean arrival at both corners. A leaf
# spans 40 um at most, so that a register far from its cluster, such as a
# synchronizer's second stage beside its loads, keeps a sharp edge.
set clock_max_skew     20
set clock_cluster_size 24
set clock_cluster_span 40
clock_tree_synthesis {*}[flow_hook tree_options $clock_max_skew] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------
source $flow_root/flow/lib/scan_leaves.tcl
stitch_chains_by_leaf

set clock_port [[block] findBTerm clk]
set root_buffer ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}

# ------------------------------------------------------------------------------
# Early branch of the macros
# ------------------------------------------------------------------------------
# The macro clock pins lie at the north end of the macros, 85 um from the clk
# pin, so the branch leaves the clk net at the port: a trunk buffer at the
# pin, one buffer at the north end of the middle channel, and each macro's
# clock gate with a leaf buffer at its clock pin.
set trunk_buffer  BUFx12f_ASAP7_75t_L
set leaf_buffer   BUFx6f_ASAP7_75t_L
set leaf_width    [to_um [[[ord::get_db] findMaster $leaf_buffer] getWidth]]

# The gate stands a few rows south of the leaf buffer and drives only that
# buffer, which still drives the macro's clock pin.
set gate_width [to_um [[[lindex $macro_gates 0 1] getMaster] getWidth]]
set gate_drop  1.08

set branch_net [$clock_port getNet]
set leaves {}
set gate_pins {}
foreach entry $macro_gates {
  lassign $entry macro gate
  set pin     [$macro findITerm clk]
  set box     [$macro getBBox]
  set pin_box [$pin getBBox]
  set y       [expr {[to_um [$pin_box yMin]] - 2.0}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x      [expr {[to_um [$box xMin]] - $macro_halo - $leaf_width}]
    set gate_x [expr {[to_um [$box xMin]] - $macro_halo - $gate_width}]
  } else {
    set x      [expr {[to_um [$box xMax]] + $macro_halo}]
    set gate_x $x
  }
  [$gate findITerm CLK] connect $branch_net
  $gate setLocation [to_dbu $gate_x] [to_dbu [expr {$y - $gate_drop}]]
  lappend gate_pins [get_pins [$gate getName]/CLK]
  lappend leaves [list [get_pins [$macro getName]/clk] $x $y]
}

set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_x [to_um [$pin_box xMin]]
set trunk_y [expr {[to_um [[[block] getCoreArea] yMin]] + 1.0}]
set leaf_xs [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set north_x [lindex $leaf_xs [expr {[llength $leaf_xs] / 2}]]
set north_y [expr {[lindex $leaves 0 2] - 4.0}]

insert_buffer -buffer_cell $trunk_buffer -load_pins $gate_pins -location [list $trunk_x $trunk_y] \
  -buffer_name macro_clock_trunk -net_name macro_clock_trunk
insert_buffer -buffer_cell $trunk_buffer -load_pins $gate_pins -location [list $north_x $north_y] \
  -buffer_name macro_clock_north -net_name macro_clock_north
foreach leaf $leaves {
  lassign $leaf pin x y
  set leaf_name macro_clock_[lindex [split [get_full_name $pin] .] end-1]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name $leaf_name -net_name $leaf_name
}

# ------------------------------------------------------------------------------
# Offset of the branch
# ------------------------------------------------------------------------------
# The branch alone arrives little before the registers, whose tree takes
# about as long to spread as the branch to climb. Delay buffers ahead of the
# register tree's root move the registers later until the registers that
# launch each macro's inputs see the clock at least the offset after the
# macro at the fast corner, where the macros' hold is hardest to meet.
set delay_buffer    BUFx4f_ASAP7_75t_L
set macro_offset    50.0
set delay_limit     6

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delays 0
while {[tcl::mathfunc::min {*}[macro_offsets fast]] < $macro_offset} {
  if {$delays == $delay_limit} {
    error "the macro branch misses its offset with $delays delay buffers"
  }
  incr delays
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$root_buffer getName]/A] \
    -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
}

foreach scene {slow fast} {
  puts "clock: macro offsets at the $scene corner [join [macro_offsets $scene] { }] ps"
}
puts "clock: $delays delay buffers ahead of the register tree"

# Repair would take the branch and the delays for an unbalanced part of the tree.
set branch_cells [lmap entry $macro_gates {[lindex $entry 1] getName}]
foreach inst [[block] getInsts] {
  if {[string match macro_clock_* [$inst getName]] || [string match clock_delay* [$inst getName]]} {
    lappend branch_cells [$inst getName]
  }
}
set_dont_touch $branch_cells
