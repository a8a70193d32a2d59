################################################################################
# setup.tcl : libraries, layers and targets of the partition
################################################################################

set top_module      tuple_engine

# ------------------------------------------------------------------------------
# Libraries (slow corner for placement)
# ------------------------------------------------------------------------------
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]

set lib_files [concat [cell_libraries SS] [list \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram_256x64.lib]]

set rc_file         $platform/setRC.tcl
set rcx_rules       $platform/rcx_patterns.rules
set tracks_file     $platform/openRoad/make_tracks.tcl
set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# M1 carries only cell pins and rails; M6 is the top layer and holds the supply pins.
set signal_layers   M2-M6
set clock_layers    M4-M6
set top_layer       M6
set pin_layer_south M5
set pin_layer_side  M4

# ------------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------------
set target_utilization 0.54
set aspect_ratio       1.5
set core_margin        1.08

# Core of the outline frozen at RTL freeze, from the scan-inserted cells of
# that netlist (specification, section 7.1)
set frozen_core_width  145.206
set frozen_core_height 96.120
set macro_halo         2.0
set min_channel        16.0
set tap_distance       25.0

# Share of all M6 tracks that the top level routes over the partition
set top_m6_share       [expr {1.0 / 3.0}]

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
set place_density      0.60
set place_routability  0
set max_fanout         24
set area_per_period    10
set scan_chains        {0 clk 1 ring_clk}
set scan_excluded      {*first_stage*}
