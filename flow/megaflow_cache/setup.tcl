################################################################################
# setup.tcl : libraries, layers and targets of the top level
################################################################################

set top_module      megaflow_cache
set partition       tuple_engine
set partition_views $::env(FLOW_BUILD_ROOT)/$partition/views

# ------------------------------------------------------------------------------
# Libraries (slow corner for placement)
# ------------------------------------------------------------------------------
# The partition comes as the abstract and timing views of its routed layout.
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $partition_views/$partition.lef]

set lib_files [concat [cell_libraries SS] [list $partition_views/${partition}_ss.lib]]

set rc_file         $platform/setRC.tcl
set rcx_rules       $platform/rcx_patterns.rules
set tracks_file     $platform/openRoad/make_tracks.tcl
set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}

# Hold repair may use the delay cells, which pad the key inputs' 54 ps with
# one or two cells where plain buffers took four.
set hold_cells      {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals on M1 to M7; M8 and M9 carry the power mesh only.
set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7
set pin_layer_ns    M5
set pin_layer_side  M4

# ------------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------------
set core_margin        1.08
set column_channel     5.4
set west_channel       10.0
set row_channel        10.0
set south_strip        20.0
set north_strip        20.0
set west_utilization   0.25
set east_strip         20.0
set stage_utilization  0.40
set result_stage       u_result_port
set min_west_column    30.0
set tap_distance       25.0
set macro_halo         1.0

# ------------------------------------------------------------------------------
# Trunk repeaters
# ------------------------------------------------------------------------------
# The keep-out is the distance from a partition's pin edge, in um.
set repeater_cell       BUFx12f_ASAP7_75t_L
set bus_repeater_cell   BUFx12f_ASAP7_75t_SL
set repeater_keepout    3.0

# Wire of the slot bus and the partitions' results as routed in top-route-13:
# mostly M2 and M4, 36 ohm and 0.22 fF an um with coupling (kohm, pF, um; target in ps).
# The router took 1.27 times the pitch and 10 um more down to the pins. The
# target leaves a quarter of the library's 320 ps for routes that differ.
set trunk_wire_r        0.036
set trunk_wire_c        0.00022
set trunk_load_c        0.0035
set trunk_detour        1.27
set trunk_pin_drop      10.0
set trunk_slew_target   240.0
set result_bus_layers   M6-M7

# Held trunk nets whose loads see an edge over this (ps) after routing are
# routed again on the upper layers; the library's limit is 320 ps.
set held_slew_limit     300
set held_slew_layers    M4-M7

# Hold of the crossings with the partitions, on the top's side alone: extra
# hold uncertainty (ps) on the clock pins that capture them, while hold is
# repaired. Flat timing of top-route-18 read the top's part of the result
# crossings of u_tuple0 and u_tuple1 at down to -29.3 ps at SS and -17.7 ps
# at FF (top-route-17), and of the slot and ring inputs of u_tuple4 and
# u_tuple0 at -6.9 and -12.2 ps at FF. A ps of hold padding at FF is about
# two at SS.
set budget_hold {
  outputs {lookup_* check_status} CLK      50
  inputs  {slot_*}                clk      20
  inputs  {ring_in_*}             ring_clk 20
}

# The fix stage on the routed top holds the same crossings to the partition's
# own part of them, which flat timing of top-route-19 with this stage's first
# trial measured from each partition's mean clock arrival, as its
# constraints do: at most 38 ps on the results (lookup_*, check_status, at
# SS), 57 ps on slot inputs (SS; 22 ps at FF) and 54 ps on ring inputs (SS).
# The repair keeps its 10 ps margin over these extras at both corners, so
# the top's own part comes out at zero or more at either corner.
set fix_budget_hold {
  outputs {lookup_* check_status} CLK      45
  inputs  {slot_*}                clk      50
  inputs  {ring_in_*}             ring_clk 55
}

# The fix stage repairs hold with the fast library's cell as the inputs'
# driver, and gives the clk outputs more hold for flat timing, whose mean
# over both levels' registers came 55 ps after the top's own at FF
# (top-route-19; cmd_ready read -7.4 ps there and +47.7 ps in the top's
# sign-off). 60 ps padded status_code with a delay cell that then missed
# setup at SS by 3.3 ps in flat timing. The command outputs (cmd_ready,
# status_valid, status_code) take only the margin now: on the
# power-recovered top the 50 ps put two delay cells on status_code[2], 131 ps
# at SS, and flat timing missed setup there by 23.9 ps (run top-p3), while
# the mean over both levels came within 3 ps of the top's own at FF. Without
# them flat hold keeps +4.5 ps (run top-p4). 20 ps on every output left the
# fix stage's route with 27 markers at the west column's edge.
set fix_fast_driver {BUFx4_ASAP7_75t_L asap7sc7p5t_INVBUF_LVT_FF_nldm_211120}
set fix_hold_outputs {key_ready result_valid result_tag* result_hit result_action* result_dest*}
set fix_output_hold 50

# The layout tool's extraction reads the east clock trunk 16.5 ps faster than
# sign-off's, and hold at the result port's registers behind result_ready up
# to 19.2 ps better (runs/top-hold-gap.rst). The fix stage gives those ends
# the larger gap on top of its margin.
set fix_extraction_hold {result_ready 19.2}

# The ECO assembly puts eco_hold_buffer ahead of each register behind an
# input listed here whose hold at FF reads under the given ps
# (flow/megaflow_cache/eco.tcl).
set eco_hold_inputs {result_ready 20}
set eco_hold_buffer BUFx2_ASAP7_75t_L

# The port budgets give the top's side of hold at a partition input no less
# than zero: data from a top register reaches the pin no earlier than the
# partition's mean register clock arrival. The ECO assembly measures that
# part for each input listed here with its clock, at both corners, and puts
# eco_hold_buffer ahead of a pin whose part reads under eco_budget_margin
# (ps). Flat timing of the record run of release 1.1 read the top's part of
# ring_in_data[24] into u_tuple0 at -2.7 ps at FF on the new partition
# (-1.8 ps on the frozen one), where the new views' paths inside are shorter
# and every end still held.
set eco_budget_inputs {
  slot_*    clk
  ring_in_* ring_clk
}
set eco_budget_margin 5

# Partition input pins whose edge at SS is over fix_pin_slew (ps) get a
# buffer of their own beside them in the fix stage.
set fix_pin_ports  {slot_*}
set fix_pin_slew   140
set fix_pin_buffer BUFx6f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
# The top's own chains follow the partitions' 2 * TUPLES chains.
set place_density      0.60
set place_routability  0
set max_fanout         24
set area_per_period    10

# Electrical repair on global routes buffered some 9,000 nets into or over
# the partitions for sharper edges and made the route overflow at the west
# column's edge, so it is left out here. The placement's repair and the
# repair on extracted wires stand in for it.
set groute_design_repair 0

# Setup repair on global routes inserted some 11,000 buffers over the
# partitions for sharper edges, whatever its options, and the route then
# overflowed on over 4,000 gcell edges (runs top-route-07 and -09). The
# global routes read the top 100 ps slower than the tree did, and the repair
# on extracted wires after the detailed route stands in for it.
set groute_setup_repair  0
set scan_chains        {16 clk 17 ring_clk}
set scan_excluded      {*first_stage*}
