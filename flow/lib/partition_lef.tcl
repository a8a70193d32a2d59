################################################################################
# partition_lef.tcl : the partition's abstract for the top level
################################################################################

# Pins stand where the floorplan froze them, on their own layers. M1 to M3
# and V4 are closed. M4 and M5 are closed too, but for a strip along each
# edge that carries pins on the layer: there the abstract holds the
# partition's own shapes, whose wires run as close as 0.1 um to the edge, so
# that the top's router can reach the pins without touching them. A closed
# strip left the router no room at the pins (run top-route-03, 6,748 markers
# at the pin edges), and an empty one let the top's wires run into the
# partition's (two LVS shorts in run top-route-01). Shapes of a pin's net that
# reach the pin, directly or through other shapes of that net, stay open. A
# via pad that began 1 nm past the end of its pin was written as an
# obstruction, and the end-of-line keep-out of every top wire ending on that
# pin reached it (112 M5 markers in the sign-off of run top-route-13). Left
# open but undrawn, those shapes let the top's wires of other nets run over
# them (three LVS shorts in the sign-off of run top-route-15), so they are
# written as further geometry of their pin, which the router keeps its
# spacing to and may connect to on the pin's own net. M6 and
# V5 are closed above the top level's band; in the band only the M6 supply
# straps stand, which the top sees as pins and routes between.
set edge_strip 1.0

proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Boxes of the partition's wires and vias on one layer, in database units,
# each with the name of its net
proc layer_shapes {layer_name} {
  set shapes {}
  foreach net [[block] getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
              lappend shapes [list $net_name [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                  [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend shapes [list $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach box $boxes {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend shapes [list $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
        }
      }
    }
  }
  return $shapes
}

# Rectangles (in database units) that close one layer but for the pins. The
# shapes that stay open, beyond the pins themselves, are kept in
# ::pin_shapes by layer and net for the pins' geometry.
proc obstruction_rects {layer_name} {
  set die   [[block] getDieArea]
  set strip [to_dbu $::edge_strip]
  set pins  {}
  set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend pins [list [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {[$box yMin] == [$die yMin]} {
          lset inner 1 [expr {[$die yMin] + $strip}]
        } elseif {[$box yMax] == [$die yMax]} {
          lset inner 3 [expr {[$die yMax] - $strip}]
        } elseif {[$box xMin] == [$die xMin]} {
          lset inner 0 [expr {[$die xMin] + $strip}]
        } elseif {[$box xMax] == [$die xMax]} {
          lset inner 2 [expr {[$die xMax] - $strip}]
        } else {
          error "pin [$bterm getName] on $layer_name does not touch the partition's edge"
        }
      }
    }
  }
  set rects [list $inner]
  if {[llength $pins] == 0} {
    return $rects
  }
  # Shapes in the strip, by net
  lassign $inner x0 y0 x1 y1
  set strip_shapes [dict create]
  foreach shape [layer_shapes $layer_name] {
    lassign $shape net_name box
    lassign $box sx0 sy0 sx1 sy1
    if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y0 && $sy1 <= $y1} {
      continue
    }
    dict lappend strip_shapes $net_name $box
  }

  # Open shapes grow from the pins through overlapping shapes of each net
  set open [dict create]
  foreach pin $pins {
    dict lappend open {*}$pin
  }
  dict for {net_name boxes} $strip_shapes {
    set reached [expr {[dict exists $open $net_name] ? [dict get $open $net_name] : {}}]
    set pin_count [llength $reached]
    set left $boxes
    set grown 1
    while {$grown && [llength $left] > 0} {
      set grown 0
      set still {}
      foreach box $left {
        set touches 0
        foreach other $reached {
          if {[overlaps $box $other]} {
            set touches 1
            break
          }
        }
        if {$touches} {
          lappend reached $box
          set grown 1
        } else {
          lappend still $box
        }
      }
      set left $still
    }
    lappend rects {*}$left
    if {[llength $reached] > $pin_count} {
      dict set ::pin_shapes $layer_name $net_name [lrange $reached $pin_count end]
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

  set ::pin_shapes [dict create]
  set ::pin_shape_count 0
  set obstructions [dict create]
  foreach layer {M4 M5} {
    dict set obstructions $layer [obstruction_rects $layer]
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
    set net_name [[$bterm getNet] getName]
    set first 1
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        [lef_rect $box]"
      }
      # The pin's open shapes, once, in its first port
      if {$first} {
        foreach layer {M4 M5} {
          if {[dict exists $::pin_shapes $layer $net_name]} {
            puts $lef "      LAYER $layer ;"
            foreach rect [dict get $::pin_shapes $layer $net_name] {
              puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap v $rect {to_um $v}]]
            }
            incr ::pin_shape_count [llength [dict get $::pin_shapes $layer $net_name]]
          }
        }
        set first 0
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
    foreach rect [dict get $obstructions $layer] {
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
  set open_count 0
  dict for {layer nets} $::pin_shapes {
    dict for {net_name rects} $nets {
      incr open_count [llength $rects]
    }
  }
  if {$open_count != $::pin_shape_count} {
    error "abstract: [expr {$open_count - $::pin_shape_count}] open shapes belong to no pin"
  }
  puts [format "abstract: %s.lef, %.3f x %.3f um, M6 open below %.2f um, %d open shapes drawn with their pins" \
    $::top_module $die_ux $die_uy $band_top $open_count]
}
