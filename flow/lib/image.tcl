################################################################################
# image.tcl : layout picture of a placed DEF
################################################################################

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps and wires would hide the cells, so only cells, macros, pins
# and blockages are drawn. The scale is chosen so that a cell spans a pixel.
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {max($microns / $::env(IMAGE_WIDTH), 0.0)}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Regions false} \
  $::env(IMAGE_PNG)
