################################################################################
# synth.tcl : gatesyn synthesis of one level at the slow corner
################################################################################

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_RTL)
set black_box  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set box_libs   [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : ""}]
set platform   $::env(PLATFORM_DIR)
set threads    $::env(SYNTH_THREADS)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT first, so flops and clock cells come from it; SLVT is there for late paths.
# The macros' views are in ns and pF, so they come last and the cells set the units.
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $cell_libs
read_liberty [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]
foreach lib $box_libs {
  read_liberty $lib
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x128.lef \
               $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Every flop must have a scan twin: only DFFHQN (SDFH after the swap) is left.
# Latches, the Q-output flop, falling-edge and set/reset flops have none.
# Scan flops are placed by the flow after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their RTL names and none is merged or dropped, so the
# sign-off RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {$black_box ne ""} {
  read_rtl -top $top -blackbox $black_box $rtl_files
} else {
  read_rtl -top $top $rtl_files
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# A level may add constraints for synthesis alone, such as the wire delay of
# a port whose net crosses the die after synthesis.
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_EXTRA_SDC)
}

# An always-enabled gate would be swept without this.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort medium -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results                       > $out_dir/results.rpt
report_cell_usage                    > $out_dir/cells.rpt
report_design_area                   > $out_dir/area.rpt
report_checks -path_count 20         > $out_dir/timing.rpt
report_estimate                      > $out_dir/estimate.rpt
report_self_check                    > $out_dir/self_check.rpt
