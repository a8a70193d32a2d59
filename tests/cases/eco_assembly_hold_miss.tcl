################################################################################
# eco_assembly_hold_miss.tcl : top timed with 12 ps more hold uncertainty
################################################################################
# With repair off, the top's change must stop on this case with a hold miss
# at the fast corner. Sourced after the constraints, it raises the hold
# uncertainty of every clock from 8 to 20 ps, which puts about a dozen ends
# of the frozen top (hold slack 10.7 to 12 ps at FF) below zero.

set_clock_uncertainty -hold 20 [all_clocks]
