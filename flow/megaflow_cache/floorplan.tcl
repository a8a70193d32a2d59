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
set core_right   [expr {$column0_x + 3 * $column_pitch + $partition_width}]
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
set group [odb::dbGroup_create $region west_column]
set top_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    $group addInst $inst
    incr top_cells
  }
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
# The cut pitches keep the V6 and V8 via arrays at the rule deck's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts [format "floorplan: die %.3f x %.3f um, west column %.2f um, partition pitch %.3f um" \
  $die_width $die_height [expr {$west_right - $m}] $column_pitch]
puts [format "floorplan: top cells %.1f um2, %d cells and %d port registers in the west column" \
  $cell_area $top_cells [llength $port_registers]]
puts [format "floorplan: south strip %.2f um, row channel %.2f um, column channels %.2f um" \
  [expr {$row0_y - $m}] [expr {$row1_y - $row0_y - $partition_height}] [expr {$column_pitch - $partition_width}]]
