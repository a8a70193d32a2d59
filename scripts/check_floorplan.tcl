################################################################################
# check_floorplan.tcl : floorplan and scan targets of a level
################################################################################
# Reads one DEF of a level and the level's flow settings, and fails on every
# departure from the floorplan and scan targets. CHECK_STAGE is floorplan for
# the scan-inserted DEF before placement and place for the placed DEF.
# CHECK_EDIT names a script that spoils the layout before the checks, as the
# cases in tests/cases do.

set design    $::env(FLOW_DESIGN)
set flow_root $::env(FLOW_ROOT)
set platform  $::env(PLATFORM_DIR)
set stage     $::env(CHECK_STAGE)
set setup     [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "$flow_root/flow/$design/setup.tcl"}]

set failures 0
set checks   0

proc pass {name detail} {
  incr ::checks
  puts [format "pass  %-26s %s" $name $detail]
}

proc fail {name detail} {
  incr ::checks
  incr ::failures
  puts [format "fail  %-26s %s" $name $detail]
}

proc expect {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $name $detail
  } else {
    fail $name $detail
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The specification's figures; the flow's settings and the layout must match.
set targets(tuple_engine) {
  utilization      0.54
  utilization_tol  0.005
  aspect_ratio     1.5
  aspect_tol       0.01
  min_channel      16.0
  signal_layers    M2-M6
  top_layer        M6
  m6_share         0.3333
  chains           {0 clk 1 ring_clk}
}
set targets(megaflow_cache) {
  max_channel      10.0
  signal_layers    M2-M7
  top_layer        M7
  power_layers     {M8 M9}
  chains           {16 clk 17 ring_clk}
}
array set target $targets($design)

# ------------------------------------------------------------------------------
# Layout and settings
# ------------------------------------------------------------------------------
proc cell_libraries {corner} {
  return {}
}
source $setup
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_index {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc insts_where {condition} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[apply [list {inst} [list expr $condition]] $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters that placement put on a chain are walked through.
proc through_buffers {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    incr index
  }
  return $nets
}

proc next_on_chain {net} {
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc reaches_port {net bterm} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[$bterm getNet] in [through_buffers $net]}]
}

if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
expect settings:signal_layers {$signal_layers eq $target(signal_layers)} \
  "signal layers $signal_layers, target $target(signal_layers)"
expect settings:top_layer {$top_layer eq $target(top_layer)} \
  "top layer $top_layer, target $target(top_layer)"
if {$design eq "tuple_engine"} {
  expect settings:utilization {abs($target_utilization - $target(utilization)) < 1e-6} \
    "target utilization $target_utilization, specification $target(utilization)"
  expect settings:aspect_ratio {abs($aspect_ratio - $target(aspect_ratio)) < 1e-6} \
    "aspect ratio $aspect_ratio, specification $target(aspect_ratio)"
  expect settings:min_channel {$min_channel >= $target(min_channel)} \
    "least channel $min_channel um, specification $target(min_channel) um"
  expect settings:m6_share {abs($top_m6_share - $target(m6_share)) < 1e-3} \
    [format "M6 share for the top %.4f, specification %.4f" $top_m6_share $target(m6_share)]
} else {
  foreach name {column_channel row_channel} {
    expect settings:$name {[set $name] <= $target(max_channel)} \
      "$name [set $name] um, at most $target(max_channel) um"
  }
}
expect settings:chains {$scan_chains eq $target(chains)} "scan chains $scan_chains"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set highest ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} &&
          [$layer getRoutingLevel] > [layer_index $target(top_layer)]} {
        set highest "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
expect layers:signal_pins {$highest eq ""} \
  [expr {$highest eq "" ? "no signal pin above $target(top_layer)" : "pin $highest"}]

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
}
set supply_layers [lsort -command {apply {{a b} {expr {[layer_index $a] - [layer_index $b]}}}} $supply_layers]
if {$design eq "tuple_engine"} {
  expect layers:supply {[lindex $supply_layers end] eq "M6"} "supply straps on $supply_layers"
} else {
  expect layers:supply {[lrange $supply_layers end-1 end] eq $target(power_layers)} \
    "supply straps on $supply_layers"
}

set supply_pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail pins:$name "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set expected_supply_pin [expr {$design eq "tuple_engine" ? "M6" : "M9"}]
expect pins:supply {[llength $supply_pin_layers] > 0 && [lsort -unique $supply_pin_layers] eq $expected_supply_pin} \
  "supply pins on [lsort -unique $supply_pin_layers]"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$::die yMin]} { lappend sides south }
    if {[$box yMax] == [$::die yMax]} { lappend sides north }
    if {[$box xMin] == [$::die xMin]} { lappend sides west }
    if {[$box xMax] == [$::die xMax]} { lappend sides east }
  }
  return [lsort -unique $sides]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

if {$design eq "tuple_engine"} {
  set sides {
    south {M5 M3} {slot_* lookup_* check_status* clk rst_n ring_rst_n ring_clk scan_* tuple_id*}
    west  {M4}    {ring_in_*}
    east  {M4}    {ring_out_*}
  }
} else {
  set sides {
    west  {M4}    {key_* clk rst_n}
    east  {M4}    {result_*}
    north {M5}    {cmd_* status_* ring_in_* ring_out_* scan_* ring_clk ring_rst_n}
  }
}
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {side layers patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
        set wanted_layers $layers
      }
    }
  }
  incr placed_pins
  if {$wanted eq ""} {
    lappend misplaced "$name has no side"
  } elseif {[pin_side $bterm] ne $wanted} {
    lappend misplaced "$name on [pin_side $bterm], not $wanted"
  } elseif {[llength [pin_layers $bterm]] != 1 || [pin_layers $bterm] ni $wanted_layers} {
    lappend misplaced "$name on [pin_layers $bterm], not $wanted_layers"
  }
}
expect pins:sides {[llength $misplaced] == 0} \
  [expr {[llength $misplaced] == 0 ? "$placed_pins pins on their sides and layers" : [lrange $misplaced 0 4]}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
if {$design eq "tuple_engine"} {
  expect outline:aspect {abs($die_width / $die_height - $target(aspect_ratio)) <= $target(aspect_tol)} \
    [format "die %.3f x %.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_tap $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$design eq "tuple_engine" && $stage eq "floorplan"} {
  expect outline:utilization {abs($utilization - $target(utilization)) <= $target(utilization_tol)} \
    [format "cells %.1f um2 and macros %.1f um2 over core %.1f um2: %.2f%%" \
      $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail macros:$pattern "[llength $found] instances"
    return ""
  }
  return [lindex $found 0]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set halo_violations {}
set macros [insts_where {[[$inst getMaster] isBlock]}]
foreach macro $macros {
  lassign [box_um $macro] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_halo + 0.001}]
  set y0 [expr {$y0 - $macro_halo + 0.001}]
  set x1 [expr {$x1 + $macro_halo - 0.001}]
  set y1 [expr {$y1 + $macro_halo - 0.001}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      lappend halo_violations "row [$row getName] at [$macro getName]"
    }
  }
}
expect macros:keep_out {[llength $halo_violations] == 0} \
  [expr {[llength $halo_violations] == 0 ? "no row within $macro_halo um of [llength $macros] macros" : [lrange $halo_violations 0 2]}]

if {$design eq "tuple_engine"} {
  set order {u_way0_low MY u_way0_high R0 u_way1_low MY u_way1_high R0 u_action R0}
  set row {}
  foreach {name orientation} $order {
    set macro [macro_named *$name*]
    if {$macro eq ""} {
      continue
    }
    lappend row $macro
    expect macros:$name:orientation {[$macro getOrient] eq $orientation} \
      "[$macro getOrient], wanted $orientation"
    lassign [box_um $macro] x0 y0 x1 y1
    expect macros:$name:north {abs($y1 - [um [$core yMax]]) < 0.1} \
      [format "top edge %.3f um, core top %.3f um" $y1 [um [$core yMax]]]
  }
  if {[llength $row] == 5} {
    lassign $row way0_low way0_high way1_low way1_high action
    set gaps {}
    foreach {west east} [list $way0_low $way0_high $way0_high $way1_low $way1_low $way1_high $way1_high $action] {
      lappend gaps [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
    }
    expect macros:west_edge {abs([lindex [box_um $way0_low] 0] - [um [$core xMin]]) < 0.1} \
      "way 0 low at the core's west edge"
    expect macros:east_edge {abs([lindex [box_um $action] 2] - [um [$core xMax]]) < 0.1} \
      "action macro at the core's east edge"
    expect macros:abutment {abs([lindex $gaps 1]) < 0.001} \
      [format "way 0 high to way 1 low %.3f um" [lindex $gaps 1]]
    set channels {}
    foreach gap [list [lindex $gaps 0] [lindex $gaps 2] [lindex $gaps 3]] {
      lappend channels [expr {$gap - 2.0 * $macro_halo}]
    }
    set least [tcl::mathfunc::min {*}$channels]
    set most [tcl::mathfunc::max {*}$channels]
    expect channels:width {$least >= $target(min_channel)} \
      [format "channels %s um between halos, at least %.1f" [lmap c $channels {format %.3f $c}] $target(min_channel)]
    expect channels:equal {$most - $least < 0.11} [format "spread %.3f um" [expr {$most - $least}]]
  }
} else {
  set xs {}
  set ys {}
  for {set index 0} {$index < 8} {incr index} {
    set macro [macro_named u_tuple$index]
    if {$macro eq ""} {
      continue
    }
    expect macros:u_tuple$index:orientation {[$macro getOrient] eq "R0"} "[$macro getOrient]"
    lassign [box_um $macro] x0 y0 x1 y1
    lappend xs [list $index $x0 $x1]
    lappend ys [list $index $y0 $y1]
  }
  set columns [lsort -unique -real [lmap entry $xs {lindex $entry 1}]]
  set rows [lsort -unique -real [lmap entry $ys {lindex $entry 1}]]
  expect macros:array {[llength $columns] == 4 && [llength $rows] == 2} \
    "[llength $columns] columns, [llength $rows] rows"
  set widest 0.0
  foreach entry $xs {
    lassign $entry index x0 x1
    foreach other $xs {
      set gap [expr {[lindex $other 1] - $x1}]
      if {$gap > 0 && $gap < 50} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  foreach entry $ys {
    lassign $entry index y0 y1
    foreach other $ys {
      set gap [expr {[lindex $other 1] - $y1}]
      if {$gap > 0 && $gap < 50} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  expect channels:width {$widest <= $target(max_channel)} \
    [format "widest channel between partitions %.3f um" $widest]
}

# ------------------------------------------------------------------------------
# M6 band of the partition
# ------------------------------------------------------------------------------
if {$design eq "tuple_engine"} {
  set m6 [$tech findLayer M6]
  set band ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      set band $box
    }
  }
  if {$band eq ""} {
    fail band:obstruction "no M6 obstruction"
  } else {
    expect band:span {[$band xMin] <= [$die xMin] && [$band xMax] >= [$die xMax] && [$band yMin] <= [$die yMin]} \
      [format "M6 blocked from the south edge to %.2f um over the full width" [um [$band yMax]]]
    set straps {}
    set straps_in_band 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m6} {
            lappend straps [list [$box yMin] [$box yMax]]
            if {[$box yMax] <= [$band yMax]} {
              incr straps_in_band
            }
          }
        }
      }
    }
    expect band:straps {$straps_in_band >= 2} "$straps_in_band M6 supply straps inside the band"
    set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
    set pitch [$m6 getPitch]
    set all 0
    set free 0
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      incr all
      if {$y > [$band yMax]} {
        continue
      }
      set taken 0
      foreach strap $straps {
        if {$y > [lindex $strap 0] - $keep && $y < [lindex $strap 1] + $keep} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
      }
    }
    expect band:share {$free >= $target(m6_share) * $all - 1} \
      [format "%d of %d M6 tracks free in the band (%.1f%%)" $free $all [expr {100.0 * $free / $all}]]
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops [insts_where {[is_flop $inst]}]
set plain {}
foreach flop $flops {
  if {![string match SDFH* [[$flop getMaster] getName]] && ![is_first_stage $flop]} {
    lappend plain [$flop getName]
  }
}
expect scan:twins {[llength $plain] == 0} \
  [expr {[llength $plain] == 0 ? "[llength $flops] flops, all scan twins but synchronizer first stages" : "plain flops [lrange $plain 0 3]"}]

if {$stage eq "place"} {
  set on_chain [dict create]
  set chain_count 0
  foreach {chain clock} $target(chains) {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      fail scan:chain$chain "scan ports of chain $chain are missing or open"
      continue
    }
    set net [$port getNet]
    set length 0
    set wrong_clock 0
    set last ""
    while {1} {
      set next [next_on_chain $net]
      if {$next eq "" || [dict exists $on_chain $next]} {
        break
      }
      dict set on_chain $next $chain
      incr length
      if {[clock_port [$next findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set ends_at_port [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] $out]}]
    expect scan:chain$chain {$length > 0 && $ends_at_port && $wrong_clock == 0} \
      "$length flops on $clock, [expr {$ends_at_port ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}], $wrong_clock on another clock"
    if {$last ne ""} {
      expect scan:chain$chain:end {![is_first_stage $last]} "last flop [$last getName]"
    }
    incr chain_count
  }
  set missing 0
  set first_on_chain 0
  foreach flop $flops {
    if {[is_first_stage $flop]} {
      if {[dict exists $on_chain $flop]} {
        incr first_on_chain
      }
    } elseif {![dict exists $on_chain $flop]} {
      incr missing
    }
  }
  expect scan:chains {$chain_count == [llength $target(chains)] / 2} "$chain_count chains of the level's own"
  expect scan:coverage {$missing == 0} "$missing scan flops off every chain"
  expect scan:first_stages {$first_on_chain == 0} "$first_on_chain synchronizer first stages on a chain"
}

# ------------------------------------------------------------------------------
# West column of the top
# ------------------------------------------------------------------------------
# Every cell of the netlist stands in the west column, except the result port
# stage, which stands in its own region at the east edge. Cells that the flow
# adds later join no group: the trunk repeaters at the floorplan, and
# buffers from placement on.
proc region_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  return [$group getName]
}

# A cell of the stage is one of its registers, which keep the module's name,
# or logic whose loads are none in the west column.
proc stage_member {inst} {
  if {[is_flop $inst]} {
    return [string match $::result_stage.* [$inst getName]]
  }
  if {[region_of $inst] ne "result_port"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [region_of [$load getInst]] eq "west_column"} {
        return 0
      }
    }
  }
  return 1
}

proc in_own_region {inst} {
  set wanted [expr {[stage_member $inst] ? "result_port" : "west_column"}]
  if {[region_of $inst] ne $wanted || ![dict exists $::region_boxes $wanted]} {
    return 0
  }
  if {$::stage eq "floorplan"} {
    return 1
  }
  set box    [$inst getBBox]
  set region [dict get $::region_boxes $wanted]
  return [expr {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
                [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]}]
}

if {$design eq "megaflow_cache"} {
  set region_boxes [dict create]
  foreach region [$block getRegions] {
    dict set region_boxes [$region getName] [lindex [$region getBoundaries] 0]
  }
  set column ""
  if {[dict exists $region_boxes west_column]} {
    set column [dict get $region_boxes west_column]
  }
  set strays {}
  set stage_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $inst] || [string match FILLER* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[stage_member $inst]} {
      incr stage_count
    }
    if {[region_of $inst] eq ""} {
      # Every register of the top belongs to a region from the floorplan on;
      # repair adds buffers but no register, so a register outside every
      # region has left its group.
      if {[is_flop $inst] ||
          ($stage eq "floorplan" && ![regexp {^(slot|result|link|credit)_repeater} $name])} {
        lappend strays $name
      }
    } elseif {![in_own_region $inst]} {
      lappend strays $name
    }
  }
  expect column:top_cells {[llength $strays] == 0 && $stage_count > 0} \
    [expr {[llength $strays] == 0 ? "$stage_count cells of $result_stage at the east edge, the rest in the west column" : "[llength $strays] away from their region: [lrange $strays 0 3]"}]
  if {$column eq ""} {
    fail column:region "no west_column region"
  } else {
    set outside {}
    set port_registers 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(key_|cmd_|status_|result_|ring_in_|ring_out_)} $name] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set frontier [list [$bterm getNet]]
      set seen [dict create]
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$forward == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_flop $inst]} {
            incr port_registers
            if {![in_own_region $inst]} {
              lappend outside [$inst getName]
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" && ![$other isSpecial]} {
              lappend frontier [$other getNet]
            }
          }
        }
      }
    }
    expect column:port_registers {[llength $outside] == 0} \
      [expr {[llength $outside] == 0 ? "$port_registers port register pins, all in their regions" : "outside: [lrange $outside 0 3]"}]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$checks == 0} {
  puts "floorplan check failed: nothing was checked"
  exit 1
}
if {$failures > 0} {
  puts "floorplan check failed: $failures of $checks checks"
  exit 1
}
puts "floorplan check passed: $checks checks"
