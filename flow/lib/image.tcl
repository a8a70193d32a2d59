################################################################################
# image.tcl : layout picture of a placed DEF
################################################################################

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and wires would hide the cells, so only cells, macros, pins
# and blockages are drawn. The scale is chosen so that a cell spans a pixel.
# At the top a cell is under a pixel, so there (IMAGE_DENSITY 1) the
# placement density is laid over the layout in 4 um squares, with its scale
# in the corner.
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {max($microns / $::env(IMAGE_WIDTH), 0.0)}]
set density [expr {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY) eq "1" ? "true" : "false"}]
if {$density} {
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Regions false} \
  -display_option [list {Heat Maps/Placement Density} $density] \
  $::env(IMAGE_PNG)
