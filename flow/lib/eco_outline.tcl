################################################################################
# eco_outline.tcl : die and pins of a changed layout against the frozen
################################################################################

source [file join [file dirname [info script]] common.tcl]

set mode       $::env(ECO_OUTLINE_MODE)
set pin_file   $::env(ECO_OUTLINE_FILE)

read_libraries
read_db $::env(ECO_OUTLINE_DB)

# A spoiled case edits the layout here, as a test of the check
if {[info exists ::env(ECO_OUTLINE_EDIT)] && $::env(ECO_OUTLINE_EDIT) ne ""} {
  source $::env(ECO_OUTLINE_EDIT)
}

# ------------------------------------------------------------------------------
# Die and pin shapes
# ------------------------------------------------------------------------------
set die   [[block] getDieArea]
set lines [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach bterm [[block] getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend lines [list pin [$bterm getName] none]
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend lines [list pin [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lines [lsort $lines]

# ------------------------------------------------------------------------------
# Record of the frozen layout
# ------------------------------------------------------------------------------
proc record_outline {pin_file lines} {
  set out [open $pin_file w]
  puts $out [join $lines "\n"]
  close $out
  puts "outline check: [expr {[llength $lines] - 1}] pin shapes and the die recorded"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
proc compare_outline {pin_file lines} {
  set in [open $pin_file]
  set frozen [lsort [split [string trim [read $in]] "\n"]]
  close $in
  if {[llength $frozen] < 2} {
    error "outline check: $pin_file holds no pins"
  }

  set current [dict create]
  foreach line $lines {
    dict set current $line 1
  }
  set recorded [dict create]
  foreach line $frozen {
    dict set recorded $line 1
  }
  set faults 0
  foreach line $frozen {
    if {![dict exists $current $line]} {
      puts "fail: frozen [join $line { }] is gone"
      incr faults
    }
  }
  foreach line $lines {
    if {![dict exists $recorded $line]} {
      puts "fail: [join $line { }] is not frozen"
      incr faults
    }
  }
  if {$faults > 0} {
    puts "outline check failed: $faults differences from the frozen die and pins"
    error "outline check: $faults differences"
  }
  puts "outline check passed: die and [expr {[llength $lines] - 1}] pin shapes as frozen"
}

if {$mode eq "record"} {
  record_outline $pin_file $lines
} else {
  compare_outline $pin_file $lines
}
