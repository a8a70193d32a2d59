################################################################################
# floorplan.tcl : partition array, west column, pins and power mesh
################################################################################

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
set site_object [find_site $site]
set site_width  [to_um [$site_object getWidth]]
set row_height  [to_um [$site_object getHeight]]

set partitions {}
for {set index 0} {$index < 8} {incr index} {
  lappend partitions [find_macro u_tuple$index]
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]

# Partition origins lie on a 0.432 um step across (sites and M5 tracks) and a
# 2.16 um step up (rows and M4 tracks), so their pins sit on the top's tracks.
set x_step 0.432
set y_step 2.16

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The top's logic stands in one column at the west end, from the south strip
# to the north strip, sized by its scan-inserted area.
set m            $core_margin
set row0_y       [snap_up [expr {$m + $south_strip}] $y_step]
set row1_y       [snap_down [expr {$row0_y + $partition_height + $row_channel}] $y_step]
set core_top     [snap_up [expr {$row1_y + $partition_height + $north_strip}] $row_height]
set core_height  [expr {$core_top - $m}]
set cell_area    [scan_cell_area]
set west_width   [expr {max($min_west_column, $cell_area / ($west_utilization * $core_height))}]
set column0_x    [snap_up [expr {$m + $west_width + $west_channel}] $x_step]
set column_pitch [snap_up [expr {$partition_width + $column_channel}] $x_step]
set core_right   [expr {$column0_x + 3 * $column_pitch + $partition_width + $east_strip}]
set core_width   [snap_up [expr {$core_right - $m}] $site_width]
set die_width    [expr {$core_width + 2.0 * $m}]
set die_height   [expr {$core_height + 2.0 * $m}]
set west_right   [expr {$column0_x - $west_channel}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_file

# ------------------------------------------------------------------------------
# Partition array
# ------------------------------------------------------------------------------
# Four columns by two rows, all R0: tuples 0 to 3 in the south row and 4 to 7
# in the north row, each row from west to east in ring order.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$column0_x + $column * $column_pitch}]
  set y [expr {$index < 4 ? $row0_y : $row1_y}]
  place_macro -macro_name [[lindex $partitions $index] getName] -location [list $x $y] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Row pieces between neighbouring partitions are too short for a tap, so they
# are dropped and the column channels hold no cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ------------------------------------------------------------------------------
# West column
# ------------------------------------------------------------------------------
# All of the top's own logic is held in the west column, the port registers
# with it, so that their clock arrivals stay together at every corner. Only
# the buffers and repeaters that placement adds may stand in the strips and
# the channel between the rows.
set region [odb::dbRegion_create [block] west_column]
odb::dbBox_create $region [to_dbu $m] [to_dbu $m] [to_dbu $west_right] [to_dbu $core_top]
$region setRegionType INCLUSIVE
# The result port stage is its registers, which keep the module's name, and
# the logic in front of their inputs back to other registers and the ports,
# since synthesis gives that logic names of its own.
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}
set stage_set [dict create]
set frontier {}
foreach inst [[block] getInsts] {
  if {[string match $result_stage.* [$inst getName]] && [is_register $inst]} {
    dict set stage_set $inst 1
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set inst [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && ![dict exists $stage_set $driver] && ![is_register $driver] &&
          ![[$driver getMaster] isBlock] && ![string match TIE* [[$driver getMaster] getName]]} {
        dict set stage_set $driver 1
        lappend frontier $driver
      }
    }
  }
}

# A cell fed only by the stage that drives a port stands with the stage too.
# Synthesis puts an inverter between some result registers, whose scan flops
# have only QN, and their ports; left in the west column, each took a wire
# across the die and back, and the result outputs missed setup by 359 ps.
foreach inst [[block] getInsts] {
  if {[dict exists $stage_set $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set to_port    0
  set from_stage 1
  set inputs     0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        set to_port 1
      }
    } elseif {[$iterm isInputSignal]} {
      incr inputs
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $stage_set [$other getInst]]} {
          set driven 1
        }
      }
      if {!$driven} {
        set from_stage 0
      }
    }
  }
  if {$to_port && $from_stage && $inputs > 0} {
    dict set stage_set $inst 1
  }
}

# Logic in front of the stage that also feeds the west column would pull the
# two ends together, so the stage must not share any.
foreach inst [dict keys $stage_set] {
  if {[is_register $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $stage_set [$load getInst]]} {
        error "[$inst getName] in front of $result_stage also drives [[$load getInst] getName]"
      }
    }
  }
}

set group [odb::dbGroup_create $region west_column]
set top_cells 0
set stage_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[dict exists $stage_set $inst]} {
    lappend stage_cells $inst
  } else {
    $group addInst $inst
    incr top_cells
  }
}

# ------------------------------------------------------------------------------
# Result port stage
# ------------------------------------------------------------------------------
# The result port's registers and receive queue stand in the east strip beside
# the result pins, in the channel's height and as far above and below it as
# their scan-inserted area needs at the stage's utilization.
if {[llength $stage_cells] == 0} {
  error "no cells of $result_stage in the netlist"
}
set stage_area 0.0
foreach inst $stage_cells {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set stage_area [expr {$stage_area + [master_area $master]}]
}
set stage_height [snap_up [expr {max($row_channel, $stage_area / ($stage_utilization * $east_strip))}] $row_height]
set stage_middle [expr {$row0_y + $partition_height + ($row1_y - $row0_y - $partition_height) / 2.0}]
set stage_bottom [snap_down [expr {$stage_middle - $stage_height / 2.0}] $row_height]
set stage_left   [expr {$core_right - $east_strip}]
set stage_region [odb::dbRegion_create [block] result_port]
odb::dbBox_create $stage_region [to_dbu $stage_left] [to_dbu $stage_bottom] \
  [to_dbu $core_right] [to_dbu [expr {$stage_bottom + $stage_height}]]
$stage_region setRegionType INCLUSIVE
set stage_group [odb::dbGroup_create $stage_region result_port]
foreach inst $stage_cells {
  $stage_group addInst $inst
}

set data_inputs  [get_ports {key_* cmd_* status_ready result_ready ring_in_*}]
set data_outputs [get_ports {key_ready cmd_ready status_valid status_code* result_valid result_tag* result_hit result_action* result_dest* ring_out_*}]
set port_registers {}
foreach cell [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  set inst [[block] findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $port_registers} {
    lappend port_registers $inst
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Key and clock enter on the west edge, results leave on the east edge at the
# channel between the rows, and command, status, ring, scan and the ring
# clock use the north edge at the west end.
set key_ports  [concat [ports_matching key_valid] [ports_matching key_ready] \
                       [ports_matching key_tag*] [ports_matching key_data*]]
set key_half   [expr {[llength $key_ports] / 2}]
set west_pins  [concat [ports_matching rst_n] [lrange $key_ports 0 [expr {$key_half - 1}]] \
                       [ports_matching clk] [lrange $key_ports $key_half end]]
place_edge_pins $west_pins west $pin_layer_side $m $core_top

set east_pins  [concat [ports_matching result_valid] [ports_matching result_ready] \
                       [ports_matching result_hit] [ports_matching result_tag*] \
                       [ports_matching result_action*] [ports_matching result_dest*]]
place_edge_pins $east_pins east $pin_layer_side [expr {$row0_y + $partition_height}] $row1_y

set north_pins [concat [ports_matching ring_clk] [ports_matching ring_rst_n] \
                       [ports_matching scan_en] [ports_matching scan_in*] [ports_matching scan_out*] \
                       [ports_matching ring_in_*] [ports_matching ring_out_*] \
                       [ports_matching status_*] [ports_matching cmd_*]]
# They stay above the west column and its channel, so their wires drop
# straight into the column and none runs along the north strip.
place_edge_pins $north_pins north $pin_layer_ns $m $column0_x

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails and M5 straps feed the top's own cells, M7 straps run over the whole
# die and join the partitions' M6 supply pins, and an M8/M9 mesh feeds M7.
# M5 and M7 both run upright, so M6 straps join them. Without these the M5
# and M7 straps met only where they happened to overlap, in the west column,
# and the strips and the channel between the rows drew their current along
# the rails from there (211% of drop in the whole sign-off of run
# top-route-01), while the long via stacks of those overlaps broke the M6
# width rule. The straps are centred on the rows of the partitions' own M6
# supply pins, so pdngen, which keeps them off other nets' pins, ends them at
# every partition and no band over a partition loses a track to them. The
# script stops if one reaches further into a partition than its halo.
# The cut pitches keep the V6 and V8 via arrays at the rule deck's spacing.
#
# The static drop analysis takes a partition's whole current at the middle of
# its M6 pins. With the M7 straps at 10.8 um, the nearest V6 stack stood up to
# 5.4 um from there, and that piece of 0.288 um M6 alone cost 17.6 mV (3.24% in
# the sign-off of run top-route-13). The M7 pitch is therefore a sixteenth of
# the partition pitch, which keeps it on the 1 nm grid, and a VSS and VDD pair
# stands on the middle of every partition. M8 and M9 carry no signals and
# run at 10.8 um, which halves the length of M8 to the nearest M9 strap.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The lowest M6 pin of a net on the partition, and its height
proc supply_strap {master net_name} {
  set best {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend best [list [to_um [$box yMin]] [to_um [$box dy]]]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    error "the partition has no M6 pin of $net_name"
  }
  return [lsort -real -index 0 $best]
}

set m6_pitch [expr {5 * $y_step}]
if {abs(fmod($row1_y - $row0_y, $m6_pitch)) > 1e-6 && abs(fmod($row1_y - $row0_y, $m6_pitch) - $m6_pitch) > 1e-6} {
  error "the partition rows are not a whole M6 strap pitch apart"
}
lassign [lindex [supply_strap $partition_master VDD] 0] vdd_y m6_width
set vss_y {}
foreach strap [supply_strap $partition_master VSS] {
  if {[lindex $strap 0] > $vdd_y + $m6_width} {
    set vss_y [lindex $strap 0]
    break
  }
}
if {$vss_y eq "" || $vss_y - $vdd_y >= $m6_pitch} {
  error "no VSS strap of the partition within an M6 pitch above its VDD strap"
}
set m6_offset  [expr {fmod($row0_y + $vdd_y - $m, $m6_pitch)}]
set m6_spacing [expr {$vss_y - $vdd_y - $m6_width}]

set m7_width   0.544
set m7_spacing 0.256
set m7_pitch   [expr {$column_pitch / 16}]
set m7_offset  [expr {fmod($column0_x + $partition_width / 2 - ($m7_width + $m7_spacing) / 2 - $m, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach swire [concat [[[block] findNet VDD] getSWires] [[[block] findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    foreach partition $partitions {
      set outline [$partition getBBox]
      set reach   [to_dbu $macro_halo]
      if {[$box xMax] > [$outline xMin] + $reach && [$box xMin] < [$outline xMax] - $reach &&
          [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
        error [format "an M6 strap of the top crosses %s at (%.3f, %.3f) to (%.3f, %.3f)" [$partition getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Trunk repeaters
# ------------------------------------------------------------------------------
# Each wire between the west column and the partitions or the east edge gets
# one strong repeater per partition pitch at a site fixed here, so that repair
# does not string weak buffers along it. The south row's wires have theirs in
# the south strip, the north row's and the result bus in the channel between
# the rows. The repeaters are locked, and repair keeps off them and off the
# nets between them.
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_sites  [expr {[$repeater_master getWidth] / [$site_object getWidth]}]
set site_dbu        [$site_object getWidth]
set repeater_margin [expr {$column_pitch / 8.0}]
set trunk_nets      {}
set repeaters       {}

# Repeaters per partition pitch on the slot bus and the partitions' results.
# A pitch's routed length is the pitch times the detour plus the drop to the
# pin, and its edge at SS is taken as 2.2 times the wire's own RC delay and
# that of the wire into the load, so the pitch is split until that meets the
# target below the library's limit.
proc trunk_slew {length} {
  set r $::trunk_wire_r
  set c $::trunk_wire_c
  set load $::trunk_load_c
  return [expr {2.2e3 * ($r * $c * $length * $length / 2.0 + $r * $length * $load)}]
}
set trunk_segments 1
while {[trunk_slew [expr {$column_pitch * $trunk_detour / $trunk_segments + $trunk_pin_drop}]] > $trunk_slew_target} {
  incr trunk_segments
}
set trunk_step [expr {$column_pitch / $trunk_segments}]
puts [format "floorplan: trunk pitch split in %d, %.1f ps a segment against %.0f ps" $trunk_segments \
  [trunk_slew [expr {$column_pitch * $trunk_detour / $trunk_segments + $trunk_pin_drop}]] $trunk_slew_target]

proc iterm_x {iterm} {
  return [to_um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
}

proc iterm_y {iterm} {
  return [to_um [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
}

# Rows of a band from south to north, with the sites that taps already take
proc band_rows {name y_low y_high} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMin]] >= $y_low - 1e-3 && [to_um [$box yMax]] <= $y_high + 1e-3} {
      lappend rows [list [$box yMin] $row]
    }
  }
  if {[llength $rows] == 0} {
    error "no rows in the $name band for trunk repeaters"
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        mark_sites $row [$box xMin] [$box xMax] 0
      }
    }
  }
  set ::band_turn($name) 0
  return $rows
}

proc mark_sites {row x_low x_high pad} {
  set origin [[$row getBBox] xMin]
  set first [expr {($x_low - $origin) / $::site_dbu - $pad}]
  set last  [expr {($x_high - $origin + $::site_dbu - 1) / $::site_dbu + $pad}]
  for {set site $first} {$site < $last} {incr site} {
    set ::taken([$row getName],$site) 1
  }
}

proc sites_free {row first} {
  set count [$row getSiteCount]
  if {$first < 0 || $first + $::repeater_sites > $count} {
    return 0
  }
  for {set site $first} {$site < $first + $::repeater_sites} {incr site} {
    if {[info exists ::taken([$row getName],$site)]} {
      return 0
    }
  }
  return 1
}

# Repeaters that stand close together crowd the lower layers with the vias
# up to the trunk layers. Each one therefore keeps half its width free on
# both sides, and repeaters in turn aim at rows spread over the band's height.
# A side of -1 or 1 keeps the repeater at or west, or at or east, of x.
proc place_repeater {inst band x {side 0}} {
  set rows $::band_rows($band)
  set count [llength $rows]
  set stride [expr {$count / 3 + 1}]
  while {[gcd $stride $count] != 1} {
    incr stride
  }
  set turn [incr ::band_turn($band)]
  set aim [expr {($turn * $stride) % $count}]
  set best_cost 1e9
  set best {}
  set target_x [to_dbu $x]
  set row_pitch [[[lindex $rows 0] getSite] getHeight]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach index [lsort -unique [list [expr {$aim + $offset}] [expr {$aim - $offset}]]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set row [lindex $rows $index]
      set dy [expr {$offset * $row_pitch}]
      set origin [[$row getBBox] xMin]
      set centre [expr {round(double($target_x - $origin) / $::site_dbu) - $::repeater_sites / 2}]
      for {set step 0} {$step * $::site_dbu + $dy < $best_cost} {incr step} {
        if {$step > [$row getSiteCount]} {
          break
        }
        if {$side >= 0 && [sites_free $row [expr {$centre + $step}]]} {
          set best_cost [expr {$step * $::site_dbu + $dy}]
          set best [list $row [expr {$centre + $step}]]
          break
        }
        if {$side <= 0 && [sites_free $row [expr {$centre - $step}]]} {
          set best_cost [expr {$step * $::site_dbu + $dy}]
          set best [list $row [expr {$centre - $step}]]
          break
        }
      }
    }
    if {($offset + 1) * $row_pitch >= $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName] near x = $x um in the $band band"
  }
  lassign $best row site
  set x_low [expr {[[$row getBBox] xMin] + $site * $::site_dbu}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x_low [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
  mark_sites $row $x_low [expr {$x_low + [[$inst getMaster] getWidth]}] [expr {$::repeater_sites / 2}]
}

proc repeater_centre {name} {
  set inst [[block] findInst $name]
  return [to_um [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# One repeater in front of the given loads (all loads of the net without any)
proc add_repeater {name net loads x band {cell ""} {side 0}} {
  if {$cell eq ""} {
    set cell $::repeater_cell
  }
  set rows $::band_rows($band)
  set y [to_um [[[lindex $rows [expr {[llength $rows] / 2}]] getBBox] yMin]]
  if {[llength $loads] == 0} {
    set inst_name [get_full_name [insert_buffer -buffer_cell $cell -net [$net getName] \
                     -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  } else {
    set inst_name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
                     -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  }
  set inst [[block] findInst $inst_name]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  place_repeater $inst $band $x $side
  lappend ::repeaters $inst_name
  return [[$inst findITerm Y] getNet]
}

# The rows next to a partition's edge are left to the wires into its pins.
set middle_y           [expr {$row0_y + $partition_height}]
set band_rows(south)   [band_rows south $m [expr {$row0_y - $repeater_keepout}]]
set band_rows(middle)  [band_rows middle [expr {$middle_y + $repeater_keepout}] [expr {$row1_y - $repeater_keepout}]]

proc band_of {y} {
  return [expr {$y < $::middle_y ? "south" : "middle"}]
}

# Slot bus: from the column's edge, one segment apart below the pins. Started
# at the first pin instead, the wire from the column took 380 ps of weak
# buffers from repair (flat timing of top-route-14). The slot bus and the
# results take the bus's SLVT repeaters: with LVT ones, a half pitch cost 85
# to 92 ps at SS, and the top's part of the slot crossing into u_tuple7 came
# to about 720 ps against its 700 (flat timing of top-route-17).
set slot_nets [dict create]
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match slot_* [[$iterm getMTerm] getName]]} {
      dict lappend slot_nets [$net getName] $iterm
    }
  }
}
dict for {net_name iterms} $slot_nets {
  set net [[block] findNet $net_name]
  lappend trunk_nets $net_name
  set sinks [lsort -real -index 0 [lmap iterm $iterms {list [iterm_x $iterm] $iterm}]]
  set band [band_of [iterm_y [lindex $sinks 0 1]]]
  set x [expr {$west_right + $repeater_margin / 4.0}]
  while {1} {
    set beyond {}
    foreach sink $sinks {
      if {[lindex $sink 0] > $x + $repeater_margin} {
        set iterm [lindex $sink 1]
        lappend beyond [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $beyond] == 0} {
      break
    }
    set net [add_repeater slot_repeater $net $beyond $x $band $bus_repeater_cell]
    set x [expr {$x + $trunk_step}]
  }
}

# Partition results: one segment apart on the way to the column
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(lookup_|check_status)} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend trunk_nets [$net getName]
    set band [band_of [iterm_y $iterm]]
    set x [expr {[iterm_x $iterm] - $trunk_step}]
    while {$x > $west_right + $repeater_margin} {
      set net [add_repeater result_repeater $net {} $x $band $bus_repeater_cell]
      set x [expr {$x - $trunk_step}]
    }
  }
}

# Result link: the wires between the west column and the result port stage
# at the east edge, one repeater a partition pitch, the link eastward from
# the column's edge and the credit westward from the stage. Each bit starts a
# little further east than the one before, so that the repeaters of one pitch
# spread along the channel. Crowded rows pushed a repeater up to 36 um past
# its aim, and a 189 um segment gave 340 to 368 ps edges (link_repeater5384
# in top-route-15 and -17), so each repeater stands at or short of its aim
# toward the source and the next aims one pitch from where it stands. The link takes a whole cycle, so its repeaters
# are of the trunks' own kind.
proc stage_pin {iterm} {
  return [dict exists $::stage_set [$iterm getInst]]
}
set link_nets   {}
set credit_nets {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set stage_loads {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    # Brackets in the flat cell names are escaped for get_pins
    set pin_name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[stage_pin $iterm]} {
      lappend stage_loads $pin_name
    } else {
      lappend other_loads $pin_name
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] ||
      [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # A launch register's own hold logic stays on its side of the wire.
  if {![stage_pin $driver] && [llength $stage_loads] > 0} {
    lappend link_nets [list $net $stage_loads]
  } elseif {[stage_pin $driver] && [llength $other_loads] > 0} {
    lappend credit_nets [list $net $other_loads]
  }
}
if {[llength $link_nets] == 0 || [llength $credit_nets] == 0} {
  error "no result link or credit wire found"
}

set band [band_of $stage_middle]
set bus_repeaters {}
set index 0
foreach entry $link_nets {
  lassign $entry net loads
  lappend trunk_nets [$net getName]
  set stagger [expr {$column_pitch / 2 * $index / [llength $link_nets]}]
  set chain_start [llength $repeaters]
  set x [expr {$west_right + $stagger}]
  while {$x < $stage_left - $repeater_margin} {
    set net [add_repeater link_repeater $net $loads $x $band "" -1]
    set loads {}
    set x [expr {[repeater_centre [lindex $repeaters end]] + $column_pitch}]
  }
  lappend bus_repeaters {*}[lrange $repeaters $chain_start end]
  incr index
}
# The credit has the same cycle as the link but ends in the west column's
# counters, so its repeaters are of the bus's faster kind, and the last one
# stands at the column's edge: ended up to a pitch short of it, the wire into
# the column took 168 ps of weak buffers from repair and missed by 24 ps at
# SS (sign-off slack of top-route-16).
set column_edge [expr {$west_right + $repeater_margin / 4.0}]
foreach entry $credit_nets {
  lassign $entry net loads
  lappend trunk_nets [$net getName]
  set chain_start [llength $repeaters]
  set x    $stage_left
  set side 0
  while {$x > $west_right + $repeater_margin} {
    set net [add_repeater credit_repeater $net $loads $x $band $bus_repeater_cell $side]
    set side 1
    set loads {}
    set x [expr {[repeater_centre [lindex $repeaters end]] - $column_pitch}]
  }
  if {$x + $column_pitch - $column_edge > $column_pitch / 4.0} {
    set net [add_repeater credit_repeater $net $loads $column_edge $band $bus_repeater_cell 1]
  }
  lappend bus_repeaters {*}[lrange $repeaters $chain_start end]
}

foreach name $repeaters {
  set inst [[block] findInst $name]
  foreach pin {A Y} {
    lappend trunk_nets [[[$inst findITerm $pin] getNet] getName]
  }
}
set trunk_nets [lsort -unique $trunk_nets]

# Repair would split the pitches again with buffers that it places off the
# trunk, so the nets between repeaters and partitions are kept from it as
# well. The nets that reach into the column stay free, since scan swaps
# their flops and repair sizes their drivers.
set repeater_names [dict create]
foreach name $repeaters {
  dict set repeater_names $name 1
}
set held_nets {}
foreach name $trunk_nets {
  set held 1
  foreach iterm [[[block] findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![dict exists $repeater_names [$inst getName]]} {
      set held 0
      break
    }
  }
  if {$held} {
    lappend held_nets $name
  }
}
set_dont_touch $repeaters
set_dont_touch $held_nets

# The result link between its repeaters keeps to the upper layers. The slot
# bus and the partitions' results stay free: bound to M6 and M7 in their
# hundreds they left the router more shorts than it started to clear (run
# top-place-17), and bound to M4 to M7 they left 14,246 router markers in the
# channel between the rows (run top-route-02).
set bus_nets {}
foreach name $bus_repeaters {
  set inst [[block] findInst $name]
  foreach pin {A Y} {
    set net_name [[[$inst findITerm $pin] getNet] getName]
    if {$net_name in $held_nets} {
      lappend bus_nets $net_name
    }
  }
}
set bus_nets [lsort -unique $bus_nets]
flow_hook net_layers $result_bus_layers $bus_nets

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts [format "floorplan: die %.3f x %.3f um, west column %.2f um, partition pitch %.3f um" \
  $die_width $die_height [expr {$west_right - $m}] $column_pitch]
puts [format "floorplan: top cells %.1f um2, %d cells and %d port registers in the west column" \
  $cell_area $top_cells [llength $port_registers]]
puts [format "floorplan: south strip %.2f um, row channel %.2f um, column channels %.2f um" \
  [expr {$row0_y - $m}] [expr {$row1_y - $row0_y - $partition_height}] [expr {$column_pitch - $partition_width}]]
puts [format "floorplan: %d trunk repeaters (%s) on %d nets, %d held, one a %.3f um pitch" \
  [llength $repeaters] $repeater_cell [llength $trunk_nets] [llength $held_nets] $column_pitch]
puts [format "floorplan: %d result link nets on %s, %d link and %d credit wires" \
  [llength $bus_nets] $result_bus_layers [llength $link_nets] [llength $credit_nets]]
puts [format "floorplan: result port stage %d cells, %.1f um2, in %.2f x %.2f um at (%.2f, %.2f) um" \
  [llength $stage_cells] $stage_area $east_strip $stage_height $stage_left $stage_bottom]
puts [format "floorplan: M6 straps %.3f um wide at %.3f um and %.3f um above it, every %.2f um" \
  $m6_width [expr {$m + $m6_offset}] [expr {$m6_width + $m6_spacing}] $m6_pitch]
puts [format "floorplan: M7 straps every %.3f um from %.3f um, a pair on the middle of each partition" \
  $m7_pitch [expr {$m + $m7_offset}]]
