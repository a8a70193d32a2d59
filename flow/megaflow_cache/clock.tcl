################################################################################
# clock.tcl : top clock trees to the partitions and the west column
################################################################################

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The partitions' clk and ring_clk pins are sinks that carry the insertion
# delay of their timing views, so the tree reaches them that much before the
# west column's registers, and a top register and a partition register on one
# slot or result path see nearly the same clock. The rows of the strips and
# of the channel between the partition rows take the buffers, so the branches
# to the pins follow the trunks.
set clock_max_skew     30
set clock_cluster_size 24
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# ------------------------------------------------------------------------------
# Balance against the partitions
# ------------------------------------------------------------------------------
# Arrival at each partition's clock pins, to be read against the partition's
# own insertion delay and the west column's mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk ring_clk} {
  foreach scene {slow fast} {
    set pins {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        lappend pins [get_pins [$inst getName]/$clock]
      }
    }
    lassign [mean_arrival $pins $scene $clock] pin_mean pin_low pin_high
    lassign [mean_arrival [flop_clock_pins $clock] $scene $clock] flop_mean
    puts [format "clock: %s at the %s corner, partition pins %.1f ps (%+.1f %+.1f), west column registers %.1f ps" \
      $clock $scene $pin_mean $pin_low $pin_high $flop_mean]
  }
}
