################################################################################
# floorplan.tcl : partition outline, macro row, pins, taps and grid
################################################################################

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was sized from the scan-inserted cells and the macros at the
# target utilization, with the die 1.5 times as wide as it is tall, and is
# frozen since RTL freeze. The sizing is still printed beside it: with margin
# m and ratio a, (a*H - 2m)(H - 2m) = core area gives the die height H.
set site_object [find_site $site]
set site_width  [to_um [$site_object getWidth]]
set row_height  [to_um [$site_object getHeight]]

set cell_area   [scan_cell_area]
set macro_area  [macro_area]
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]

set a           $aspect_ratio
set m           $core_margin
set b           [expr {2.0 * $m * (1.0 + $a)}]
set sized_die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_area))) / (2.0 * $a)}]
set sized_core_width [expr {round(($a * $sized_die_height - 2.0 * $m) / $site_width) * $site_width}]
set sized_core_height [expr {round(($sized_die_height - 2.0 * $m) / $row_height) * $row_height}]
puts [format "floorplan: this netlist would size the core at %.3f x %.3f um, frozen at %.3f x %.3f um" \
  $sized_core_width $sized_core_height $frozen_core_width $frozen_core_height]

set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_file

set core    [[block] getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# One row along the north edge, read from west to east. The pins of each
# key macro face its way's compare channel, way 0 high and way 1 low abut on
# their pinless sides, and the action macro has its channel on its west.
set way0_low  [find_macro *u_way0_low*]
set way0_high [find_macro *u_way0_high*]
set way1_low  [find_macro *u_way1_low*]
set way1_high [find_macro *u_way1_high*]
set action    [find_macro *u_action*]

set row_width 0.0
foreach macro [list $way0_low $way0_high $way1_low $way1_high $action] {
  set row_width [expr {$row_width + [to_um [[$macro getMaster] getWidth]]}]
}
set channel [expr {($core_width - $row_width - 6.0 * $macro_halo) / 3.0}]
if {$channel < $min_channel} {
  error [format "macro row does not fit: channels of %.2f um, %.1f um needed" $channel $min_channel]
}
set channel [snap_down $channel $site_width]

# Macro pins sit on M4 tracks when the macro's origin is on a 48 nm step.
proc place_row_macro {macro x orientation} {
  set height [to_um [[$macro getMaster] getHeight]]
  set y [snap_down [expr {$::core_uy - $height}] 0.048]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  return [expr {$x + [to_um [[$macro getMaster] getWidth]]}]
}

set gap [expr {$macro_halo + $channel + $macro_halo}]
set x   $core_lx
set x   [expr {[place_row_macro $way0_low  $x MY] + $gap}]
set x   [place_row_macro $way0_high $x R0]
set x   [expr {[place_row_macro $way1_low  $x MY] + $gap}]
set x   [expr {[place_row_macro $way1_high $x R0] + $gap}]
set x   [place_row_macro $action $x R0]

set row_bottom $core_uy
foreach macro [list $way0_low $action] {
  set row_bottom [expr {min($row_bottom, [to_um [[$macro getBBox] yMin]])}]
}
set key_bottom [to_um [[$way0_low getBBox] yMin]]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows stop one halo short of every macro, and each channel row is wide
# enough to take its own taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# South edge, west to east: test and reset pins, the command's tuple and kind,
# the key with the clock at its middle, the command's entry, then the results.
set key_bits    [ports_matching slot_key*]
set key_half    [expr {[llength $key_bits] / 2}]
set south_pins  [concat \
  [ports_matching scan_in*] [ports_matching scan_en] \
  [ports_matching rst_n] [ports_matching ring_rst_n] [ports_matching ring_clk] \
  [ports_matching tuple_id*] [ports_matching slot_kind*] \
  [ports_matching slot_tuple*] [ports_matching slot_op] \
  [lrange $key_bits 0 [expr {$key_half - 1}]] \
  [ports_matching clk] \
  [lrange $key_bits $key_half end] \
  [ports_matching slot_priority*] [ports_matching slot_action*] \
  [ports_matching check_status*] [ports_matching lookup_hit] \
  [ports_matching lookup_priority*] [ports_matching lookup_action*] \
  [ports_matching scan_out*]]
place_edge_pins $south_pins south $pin_layer_south $core_lx $core_ux

# The ring enters on the west and leaves on the east at the same heights, so
# the hop between neighbouring partitions is a straight wire.
set ring_low  [expr {$core_ly + 1.0}]
set ring_high [expr {$key_bottom - $macro_halo - 1.0}]
place_edge_pins [ports_matching ring_in_*]  west $pin_layer_side $ring_low $ring_high
place_edge_pins [ports_matching ring_out_*] east $pin_layer_side $ring_low $ring_high

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps over cells and macros, M6 straps over the full
# height as the partition's supply pins. The macros' M4 pins join the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# M6 band for the top level
# ------------------------------------------------------------------------------
# The band grows from the south edge until the M6 tracks that are free of the
# partition's straps make up the top's share of all M6 tracks.
set band_top [m6_band_top $top_m6_share]
set die_ux   [to_um [[[block] getDieArea] xMax]]
create_obstruction -layer M6 -region [list 0 0 $die_ux $band_top] -except_pg

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: channels %.3f um, south band %.2f um, M6 band %.2f um" \
  $channel [expr {$row_bottom - $macro_halo - $core_ly}] $band_top]
