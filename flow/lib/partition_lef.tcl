################################################################################
# partition_lef.tcl : the partition's abstract for the top level
################################################################################

# Pins stand where the floorplan froze them, on their own layers. M1 to M3
# are closed; M4 and M5 are closed but for each pin and one spacing on both
# of its sides, so that the top reaches a pin only on the pin itself and no
# wire of the top runs past a pin's inner end or beside it into the
# partition's own wiring. M6 and V5 are closed above the top level's band. In
# the band only the M6 supply straps stand, which the top sees as pins and
# routes between.
proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Rectangles (in database units) that cover the die on one layer but for the
# pins on it, each widened by the layer's spacing along the edge it stands on.
# The die is cut into slabs at every pin's lower and upper edge, and each slab
# is covered but for the pins that span it.
proc obstruction_rects {layer_name} {
  set die     [[block] getDieArea]
  set layer   [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set holes {}
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
          set x0 [expr {$x0 - $spacing}]
          set x1 [expr {$x1 + $spacing}]
        } elseif {$x0 == [$die xMin] || $x1 == [$die xMax]} {
          set y0 [expr {$y0 - $spacing}]
          set y1 [expr {$y1 + $spacing}]
        } else {
          error "pin [$bterm getName] on $layer_name does not touch the partition's edge"
        }
        lappend holes [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                            [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
      }
    }
  }
  set cuts [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend cuts [lindex $hole 1] [lindex $hole 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set y0 [lindex $cuts $i]
    set y1 [lindex $cuts [expr {$i + 1}]]
    set open {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $y0 && [lindex $hole 3] >= $y1} {
        lappend open [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $y0 $x0 $y1]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y0 [$die xMax] $y1]
    }
  }
  return $rects
}

proc write_partition_lef {file_name} {
  set die    [[block] getDieArea]
  set die_ux [to_um [$die xMax]]
  set die_uy [to_um [$die yMax]]

  set band_top 0.0
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      set band_top [expr {max($band_top, [to_um [$box yMax]])}]
    }
  }
  if {$band_top == 0.0} {
    error "the M6 band of the top level is missing"
  }

  set lef [open $file_name w]
  puts $lef "VERSION 5.8 ;"
  puts $lef "BUSBITCHARS \"\[\]\" ;"
  puts $lef "DIVIDERCHAR \"/\" ;"
  puts $lef "MACRO $::top_module"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN $::top_module 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;" $die_ux $die_uy]
  puts $lef "  SYMMETRY X Y ;"

  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
      POWER   { set use POWER }
      GROUND  { set use GROUND }
      CLOCK   { set use CLOCK }
      default { set use SIGNAL }
    }
    switch [$bterm getIoType] {
      INPUT   { set direction INPUT }
      OUTPUT  { set direction OUTPUT }
      default { set direction INOUT }
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        [lef_rect $box]"
      }
      puts $lef "    END"
    }
    puts $lef "  END $name"
  }

  puts $lef "  OBS"
  foreach layer {M1 V1 M2 V2 M3 V3 V4} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $die_ux $die_uy]
  }
  foreach layer {M4 M5} {
    puts $lef "    LAYER $layer ;"
    foreach rect [obstruction_rects $layer] {
      puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap v $rect {to_um $v}]]
    }
  }
  foreach layer {V5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $band_top $die_ux $die_uy]
  }
  puts $lef "  END"
  puts $lef "END $::top_module"
  puts $lef "END LIBRARY"
  close $lef
  puts [format "abstract: %s.lef, %.3f x %.3f um, M6 open below %.2f um" $::top_module $die_ux $die_uy $band_top]
}
