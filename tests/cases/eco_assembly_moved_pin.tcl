################################################################################
# eco_assembly_moved_pin.tcl : new partition abstract with one pin moved
################################################################################
# The partition pin check of the top's change must fail on this case, on
# lookup_hit alone. Sourced after both abstracts are read, it moves that
# pin's first shape one M5 track (0.144 um) east in the new abstract.

set moved_pin lookup_hit
set shapes [dict get $eco_macro pins $moved_pin]
lassign [lindex $shapes 0] layer x_min y_min x_max y_max
set moved [list $layer [format %.3f [expr {$x_min + 0.144}]] $y_min [format %.3f [expr {$x_max + 0.144}]] $y_max]
dict set eco_macro pins $moved_pin [lreplace $shapes 0 0 $moved]
