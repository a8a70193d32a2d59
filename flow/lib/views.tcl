################################################################################
# views.tcl : abstract and timing views of the routed partition
################################################################################

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/views
set macro_libs [lrange $lib_files [llength [cell_libraries SS]] end]
set lib_files  [concat [cell_libraries $corner] $macro_libs]

read_libraries
read_db $build_dir/final.odb

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# One corner a session, or every view takes the slow clock-to-output. The
# views carry the partition's own delays on its extracted wires; driving
# cells and derates are left to the top, which counts them on the instance.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set view_name [string tolower ${top_module}_$corner]
write_timing_model -library_name $view_name -cell_name $top_module $view_dir/$view_name.lib
puts "abstract: timing view $view_name.lib"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Pins stand where the floorplan froze them, on their own layers. M1 to M5
# are closed but for a pin's depth at the edges that carry pins, and M6 and
# V5 above the top level's band. In the band only the M6 supply straps stand,
# which the top sees as pins and routes between.
proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc write_abstract {file_name} {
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

  set pin_depth 0.0
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M4 M5}} {
          set pin_depth [expr {max($pin_depth, [to_um [$box dx]], [to_um [$box dy]])}]
        }
      }
    }
  }
  set keep_out [expr {$pin_depth + 0.1}]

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
  puts $lef "    LAYER M4 ;"
  puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $keep_out [expr {$die_ux - $keep_out}] $die_uy]
  puts $lef "    LAYER M5 ;"
  puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $keep_out $die_ux $die_uy]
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

if {$corner eq "SS"} {
  write_abstract $view_dir/$top_module.lef
}
