################################################################################
# clock.tcl : top clock trees to the partitions and the west column
################################################################################

# ------------------------------------------------------------------------------
# Partition clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder balanced the far partitions' pins against the west column
# in one run and left them 230 ps late in another. The pins are taken off the
# clocks here and get trunks of their own once the registers' trees stand.
set trunk_clocks {clk ring_clk}
set partition_pins [dict create]
foreach clock $trunk_clocks {
  dict set partition_pins $clock {}
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  foreach clock $trunk_clocks {
    set pin [$inst findITerm $clock]
    dict lappend partition_pins $clock $pin
    $pin disconnect
  }
}

# The result port stage at the east edge gets its clock from the partitions'
# trunk rather than the west column's tree, so its registers are taken off
# the clock as well and get a tree of their own.
set stage_clock_pins {}
foreach inst [[block] getInsts] {
  if {![string match $result_stage.* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend stage_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
if {[llength $stage_clock_pins] == 0} {
  error "no clocked cells in $result_stage"
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# Leaves of up to 24 registers over 40 um gave 65 ps of clock slew at TT
# against the limit of 60 ps (run top-route-04).
set clock_max_skew     30
set clock_cluster_size 20
set clock_cluster_span 30
clock_tree_synthesis {*}[flow_hook tree_options $clock_max_skew] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

# Result port stage: a root buffer at the stage's middle and trees below it.
# The root joins the trunk further down. The receive entries hang on clock
# gates, and the tree builder neither builds a tree behind a gate that it is
# not given nor balances gated branches against free ones. Built as one tree
# with the gated nets listed, the fix stage then put some 130 cells into the
# stage and routed 828 nets again, which left 2,614 markers at the west
# column's edge. So the gates hang on the root, each with its own tree, the
# other registers on a buffer of their own with a tree, and delay buffers
# ahead of that buffer bring both to one arrival.
set stage_box    [lindex [[[block] findRegion result_port] getBoundaries] 0]
set stage_x      [to_um [expr {([$stage_box xMin] + [$stage_box xMax]) / 2}]]
set stage_y      [to_um [expr {([$stage_box yMin] + [$stage_box yMax]) / 2}]]
set clock_net    [[[block] findBTerm clk] getNet]
set gate_loads     {}
set register_loads {}
set gated_nets     {}
foreach entry $stage_clock_pins {
  lassign $entry pin net_name
  set net [[block] findNet $net_name]
  $pin connect $net
  set load [get_pins [string map {[ \\[ ] \\]} [[$pin getInst] getName]]/CLK]
  if {$net ne $clock_net} {
    if {[lsearch -exact $gated_nets $net_name] < 0} {
      lappend gated_nets $net_name
    }
  } elseif {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend gate_loads $load
  } else {
    lappend register_loads $load
  }
}
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}[flow_hook tree_options $clock_max_skew] -clk_nets $gated_nets \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span
}
set register_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $register_loads \
  -location [list $stage_x $stage_y] -buffer_name clk_result_registers -net_name clk_result_registers]
set register_net [[[[block] findInst [get_full_name $register_buffer]] findITerm Y] getNet]
clock_tree_synthesis {*}[flow_hook tree_options $clock_max_skew] -clk_nets [$register_net getName] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span
set register_input [get_pins [get_full_name $register_buffer]/A]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [concat $gate_loads $register_input] \
  -location [list $stage_x $stage_y] -buffer_name clk_result_root -net_name clk_result_root
set stage_root [lindex [lsearch -all -inline [lmap inst [[block] getInsts] {$inst getName}] clk_result_root*] 0]
set root_input [[[block] findInst $stage_root] findITerm A]

# Both groups are timed from the root, joined to clk for the while.
proc stage_group_pins {gated} {
  set pins {}
  foreach entry $::stage_clock_pins {
    set inst [[lindex $entry 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {([lindex $entry 1] in $::gated_nets) == $gated} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    }
  }
  return $pins
}
set stage_delay_buffer BUFx4f_ASAP7_75t_L
set stage_tolerance    8.0
set stage_delays       0
if {[llength $gated_nets] > 0} {
  $root_input connect $clock_net
  set_propagated_clock [all_clocks]
  set last_gap 0.0
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set gated_mean [lindex [mean_arrival [stage_group_pins 1] slow clk] 0]
    set free_mean  [lindex [mean_arrival [stage_group_pins 0] slow clk] 0]
    set gap [expr {$gated_mean - $free_mean}]
    if {$step == 0} {
      puts [format "clock: result port entries %.1f ps after the stage's other registers before balancing" $gap]
    }
    if {$gap <= $stage_tolerance || ($step > 0 && $gap >= $last_gap)} {
      break
    }
    set last_gap $gap
    insert_buffer -buffer_cell $stage_delay_buffer -load_pins [get_pins [get_full_name $register_buffer]/A] \
      -buffer_name clk_result_balance -net_name clk_result_balance
    incr stage_delays
  }
  puts [format "clock: result port entries %.1f ps, other stage registers %.1f ps from the root at the slow corner, %d delay buffers" \
    $gated_mean $free_mean $stage_delays]
}
puts "clock: result port stage tree on its root, its registers' buffer and [llength $gated_nets] gated nets"
[[[block] findInst $stage_root] findITerm A] disconnect

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------
source $flow_root/flow/lib/scan_leaves.tcl
stitch_chains_by_leaf

# ------------------------------------------------------------------------------
# Trunks to the partitions
# ------------------------------------------------------------------------------
# Each row of partitions gets an H-tree along the strip or channel below its
# pins: a buffer at the middle of the row's four pins, one between each pair,
# a leaf buffer below each pin, and repeaters every 120 um on the way from
# the port.
set trunk_buffer  BUFx12f_ASAP7_75t_L
set delay_buffer  BUFx4f_ASAP7_75t_L
set repeater_step 120.0
set trunk_offset  5.0

proc trunk_buffer {load_pins x y name} {
  set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $load_pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  return [get_pins [get_full_name $buffer]/A]
}

# Repeaters from the source toward a point, placed from the far end back, so
# that each drives the one after it.
proc repeat_line {load_pin from_x from_y to_x to_y name} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count  [expr {int(ceil($length / $::repeater_step)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set load_pin [trunk_buffer $load_pin $x $y ${name}_repeater]
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]]]
}

set core  [[block] getCoreArea]
set roots [dict create]
foreach clock $trunk_clocks {
  set port_net [[[block] findBTerm $clock] getNet]
  set port_box [lindex [[lindex [[[block] findBTerm $clock] getBPins] 0] getBoxes] 0]
  set root_x [expr {max([to_um [$port_box xMin]], [to_um [$core xMin]] + 1.0)}]
  set root_y [expr {min([to_um [$port_box yMin]], [to_um [$core yMax]] - 1.0)}]
  dict set roots $clock [list $root_x $root_y]

  set pins [dict get $partition_pins $clock]
  foreach pin $pins {
    $pin connect $port_net
  }
  set root [trunk_buffer [lmap pin $pins {get_pins [[$pin getInst] getName]/$clock}] \
    $root_x $root_y ${clock}_trunk_root]

  set rows [dict create]
  foreach pin $pins {
    lassign [pin_point $pin] x y
    dict lappend rows $y [list $x [get_pins [[$pin getInst] getName]/$clock]]
  }
  dict for {row_y row_pins} $rows {
    set row_pins [lsort -real -index 0 $row_pins]
    set xs [lmap entry $row_pins {lindex $entry 0}]
    set y  [expr {$row_y - $trunk_offset}]
    set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set name ${clock}_trunk_[expr {int($row_y)}]
    set middle [trunk_buffer [lmap entry $row_pins {lindex $entry 1}] $middle_x $y ${name}_middle]
    set half [expr {[llength $row_pins] / 2}]
    foreach side {west east} part [list [lrange $row_pins 0 $half-1] [lrange $row_pins $half end]] {
      set side_xs [lmap entry $part {lindex $entry 0}]
      set side_x  [expr {([lindex $side_xs 0] + [lindex $side_xs end]) / 2.0}]
      trunk_buffer [lmap entry $part {lindex $entry 1}] $side_x $y ${name}_$side
    }
    foreach entry $row_pins {
      lassign $entry x pin
      trunk_buffer $pin $x $y ${name}_leaf
    }
    repeat_line $middle $root_x $root_y $middle_x $y $name
  }
}

# The stage's root hangs on the trunk of the partitions at the east end of
# the north row, beside the leaf of u_tuple7, whose pin is closest to it.
set east_leaf ""
foreach iterm [[[[[block] findInst u_tuple7] findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set east_leaf [$iterm getInst]
  }
}
if {$east_leaf eq ""} {
  error "no trunk leaf drives u_tuple7/clk"
}
[[[block] findInst $stage_root] findITerm A] connect [[$east_leaf findITerm A] getNet]

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# The pins of each clock are padded to the latest one, then the registers
# or the partitions are delayed until a register of the west column and one
# inside a partition see the clock together at the slow corner, to within one
# delay buffer. The partition's own insertion is the register tree delay of
# its timing view.
proc view_insertion {clock} {
  set view [open [lindex [lsearch -all -inline $::lib_files *${::partition}_ss.lib] 0]]
  set text [read $view]
  close $view
  set start [string first "pin(\"$clock\")" $text]
  set arc   [string first "max_clock_tree_path" $text $start]
  regexp {values\("([0-9.]+)} [string range $text $arc end] -> delay
  return $delay
}

proc pin_arrivals {clock} {
  set arrivals {}
  foreach pin [dict get $::partition_pins $clock] {
    set name [[$pin getInst] getName]/$clock
    lappend arrivals [list $name [clock_arrival [get_pins $name] slow $clock]]
  }
  return $arrivals
}

# Delay buffers ahead of the register tree or of the trunks, until the mean
# register of the west column and the partitions' registers (pin arrival plus
# the view's insertion) see the clock together at the slow corner, to within
# one delay buffer. Returns the number of buffers inserted.
proc balance_clock {clock} {
  set insertion     [view_insertion $clock]
  set register_root [get_pins [get_full_name [get_cells ${clock}_register_root*]]/A]
  set trunk_root    [get_pins [get_full_name [get_cells ${clock}_trunk_root*]]/A]
  set inserted 0
  set last_gap 0.0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set pins [lindex [mean_arrival [lmap entry [pin_arrivals $clock] {get_pins [lindex $entry 0]}] slow $clock] 0]
    set registers [lindex [mean_arrival [column_clock_pins $clock] slow $clock] 0]
    set gap [expr {$pins + $insertion - $registers}]
    if {abs($gap) <= $::tolerance || $gap * $last_gap < 0} {
      break
    }
    if {$step > 0 && abs($gap) >= abs($last_gap)} {
      error "$clock: a delay buffer did not move the registers and partition pins together"
    }
    set last_gap $gap
    if {$gap > 0} {
      set late_side $register_root
    } else {
      set late_side $trunk_root
    }
    insert_buffer -buffer_cell $::delay_buffer -load_pins $late_side \
      -buffer_name ${clock}_balance_delay -net_name ${clock}_balance_delay
    incr inserted
  }
  puts [format "clock: %s partition pins %.1f ps, partition insertion %.1f ps, west column %.1f ps at the slow corner" \
    $clock $pins $insertion $registers]
  return $inserted
}

# Clock pins of the west column's flops
proc column_clock_pins {clock} {
  set pins {}
  foreach pin [flop_clock_pins $clock] {
    if {![string match $::result_stage.* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay buffers ahead of the stage's root, until the stage's registers see
# clk stage_lead ahead of the west column's at the slow corner, to within one
# delay buffer. Balanced to the column itself on placement estimates, the
# routed stage came 12 ps (top-route-16) and 48 ps (top-route-17) after the
# mean of the port registers at SS and 26 and 60 ps at FF, against a window
# of 47 ps: its long branch is slower routed than estimated, and shrinks
# less from SS to FF. Aimed 45 ps early, it ended 44 ps ahead after repair
# and came 46 ps early at SS (top-route-18). A delay buffer is about 18 ps at
# SS and 10 ps at FF, and an aim of 30 ps puts one more buffer ahead of the
# stage than that run had.
set stage_lead 30.0

proc balance_stage {} {
  set stage_pins [lmap entry $::stage_clock_pins {
    get_pins [string map {[ \\[ ] \\]} [[[lindex $entry 0] getInst] getName]]/CLK
  }]
  set root_pin [get_pins $::stage_root/A]
  set inserted 0
  set last_gap 0.0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set stage    [lindex [mean_arrival $stage_pins slow clk] 0]
    set registers [lindex [mean_arrival [column_clock_pins clk] slow clk] 0]
    set gap [expr {$registers - $::stage_lead - $stage}]
    if {$gap <= $::tolerance || ($step > 0 && $gap >= $last_gap)} {
      break
    }
    set last_gap $gap
    insert_buffer -buffer_cell $::delay_buffer -load_pins $root_pin \
      -buffer_name clk_result_delay -net_name clk_result_delay
    incr inserted
  }
  puts [format "clock: result port stage %.1f ps, west column %.1f ps at the slow corner (aim %.1f ps ahead), %d delay buffers" \
    $stage $registers $::stage_lead $inserted]
  if {$gap < -$::tolerance} {
    puts [format "clock: the result port stage is %.1f ps later than its aim" [expr {-$gap}]]
  }
  return $inserted
}

# Repair after the tree moved the west column's register mean by about 48 ps
# at SS while the trunks were held (runs/clock-levels.rst), so the clocks
# are balanced again on the repaired placement. The new delay buffers are held
# like the trunks.
proc clock_after_repair {} {
  unset_dont_touch [trunk_cell_names]
  set inserted 0
  foreach clock $::trunk_clocks {
    incr inserted [balance_clock $clock]
  }
  incr inserted [balance_stage]
  puts "clock: $inserted delay buffers after repair"
  hold_trunk_cells
  size_clock_leaves
}

# Clock-pin slew. The tree stood at 45 ps at the slow corner, but repair and
# legalisation spread some gated leaves to 44 um, and the routed top read
# 77 ps at SS (top-route-16) and 62.5 ps at TT against the limit of 60 ps at
# TT (sign-off of top-route-15). TT edges are about 0.83 of SS ones, and
# routing added about 5 ps to the estimate, so each buffer that drives clock
# pins over the target at SS on the placement's estimate is made one size
# larger, round by round. The trunks and their delay buffers stay as built.
set clock_slew_target 55.0
set clock_leaf_sizes  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

proc size_clock_leaves {} {
  set trunk_cells [dict create]
  foreach name [trunk_cell_names] {
    dict set trunk_cells $name 1
  }
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $::clock_slew_target} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set inst [[block] findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && ![dict exists $trunk_cells [$inst getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
        continue
      }
      set index [lsearch -exact $::clock_leaf_sizes $size]
      if {$index < 0 || $index + 1 >= [llength $::clock_leaf_sizes]} {
        continue
      }
      set larger [[ord::get_db] findMaster [lindex $::clock_leaf_sizes $index+1]$flavour]
      if {$larger eq "NULL"} {
        continue
      }
      $inst swapMaster $larger
      incr changed
    }
    if {$changed == 0} {
      break
    }
    incr resized $changed
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "clock: %d clock buffers made larger, clock-pin slew %.1f ps at the slow corner (target %.1f)" \
    $resized $worst $::clock_slew_target]
}

proc trunk_cell_names {} {
  set trunk_cells {}
  foreach inst [[block] getInsts] {
    if {[regexp {^(clk|ring_clk)_(trunk|register_root|balance)|^clk_result_(root|delay)} [$inst getName]]} {
      lappend trunk_cells [$inst getName]
    }
  }
  return $trunk_cells
}

proc hold_trunk_cells {} {
  set_dont_touch [trunk_cell_names]
}

set_propagated_clock [all_clocks]
set tolerance 8.0
set delays 0
foreach clock $trunk_clocks {
  estimate_parasitics -placement
  set arrivals [pin_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  foreach entry $arrivals {
    lassign $entry pin arrival
    while {$latest - $arrival > $tolerance} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] \
        -buffer_name ${clock}_trunk_delay -net_name ${clock}_trunk_delay
      incr delays
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins $pin] slow $clock]
    }
  }

  # The tree builder may hang several buffers, or a register, on the port
  # net, so one buffer is put ahead of all of them to carry the delays.
  set register_loads {}
  foreach iterm [[[[block] findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match *_trunk_root* [[$iterm getInst] getName]]} {
      lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  trunk_buffer $register_loads {*}[dict get $roots $clock] ${clock}_register_root
  incr delays [balance_clock $clock]
}

incr delays [balance_stage]

puts "clock: $delays delay buffers on the trunks"

hold_trunk_cells
