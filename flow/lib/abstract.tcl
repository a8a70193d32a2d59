################################################################################
# abstract.tcl : partition views for the top level, one corner a run
################################################################################

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/abstract
set lib_files [concat [cell_libraries $corner] [lrange $lib_files end-1 end]]

read_libraries
read_db $build_dir/place.odb

# The views carry the partition's own delays. Driving cells and derates are
# left to the top level, which counts them on the instance.
read_sdc $::env(FLOW_VIEW_SDC)
unset_timing_derate
source $rc_file
flow_hook estimates
estimate_parasitics -placement

set view_name [string tolower ${top_module}_$corner]
write_timing_model -library_name $view_name -cell_name $top_module $view_dir/$view_name.lib
puts "abstract: timing view $view_name.lib"

# ------------------------------------------------------------------------------
# Physical view
# ------------------------------------------------------------------------------
# The partition keeps M1 to M5 and M6 above the band. In the band only its
# M6 supply straps stand, which the top sees as pins and routes between.
# The pin layers are left open for a pin's depth along the edges that carry pins.
proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc write_partition_lef {file_name} {
  set die      [[block] getDieArea]
  set die_ux   [to_um [$die xMax]]
  set die_uy   [to_um [$die yMax]]
  set band_top 0.0
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      set band_top [expr {max($band_top, [to_um [$box yMax]])}]
    }
  }
  if {$band_top == 0.0} {
    error "the M6 band for the top level is missing"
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
    puts $lef "  PIN $name"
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
  write_partition_lef $view_dir/$top_module.lef
}
