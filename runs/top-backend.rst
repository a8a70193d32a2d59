.. ----------------------------------------------------------------------------
.. top-backend.rst : first clock trees and global routes of the top
.. ----------------------------------------------------------------------------

=============================================
Top Clock Tree and First Global Route
=============================================

1. Clock tree
=============

The top's trees were built on placements of the committed sources, with the
views of the routed partition (run ``te-route-04``). In the first run,
``top-cts-01``, the partitions' ``clk`` and ``ring_clk`` pins were sinks of
the tree builder, which knows the insertion delay of the view. That run
balanced them: the pins saw ``clk`` at 363 ps and the west column at 586 ps
(SS), 223 ps apart against the partition's 239 ps. On a later placement the
same settings left the pins of the three far columns 230 ps late:

.. code-block:: text

   u_tuple0 slow 223.3   u_tuple1 slow 434.1   u_tuple2 slow 426.6   u_tuple3 slow 447.4
   west column registers 441.8 ps

Hold repair then put 2,029 buffers on the slot repeaters toward those
partitions. The pins are now taken off the clocks before the registers'
trees are built, and each clock gets trunks of its own (``top-cts-02``): an
H-tree along the south strip for the south row and along the channel for the
north row, repeaters every 120 um from the port, a leaf buffer under each
pin, delay buffers that pad the pins to the latest one, and delay buffers
ahead of the west column's tree until a top register and a partition
register see the clock within one delay buffer of each other at SS. The
arrivals after the trees are given in the table below.

=============  ===================  ===================  =================
clock (SS)     partition pins       west column flops    view insertion
=============  ===================  ===================  =================
``clk``        293.5 ps (+-2)       537.7 ps             239.0 ps
``ring_clk``   322.8 ps (+-2)       425.0 ps             99.9 ps
=============  ===================  ===================  =================

At FF the delay buffers scale less than the partition's tree, and a
partition register sees ``clk`` about 20 ps after a top register. Fifty delay
buffers were needed in all, most of them to bring the west column's
registers 244 ps behind the pins.

2. Repair after the tree
========================

The long insertion costs the top's port paths, whose budgets count from the
mean arrival: a 5% late capture against a 5% early reference takes about
54 ps of hold at SS. Hold repair found 3,833 ends under the 10 ps margin,
inserted 4,569 buffers and stopped at its buffer limit, with -1.8 ps at SS
and -8.7 ps at FF. Of these buffers, 2,574 sit on scan inputs of the top's
chains, whose neighbours on a chain hang on different leaves, and 1,690
behind the input ports. In the crowded west column the new cells pushed
registers away from their leaves: the mean arrival rose by 57 ps, the spread
grew from -10.6/+4.9 ps to +-22 ps, and the worst clock slew from 44 ps to
77 ps.

=============  ==========  ==========  ==========  ==========  ===========
run, stage     WNS (ps)    TNS (ns)    hold (ps)   cells       utilization
=============  ==========  ==========  ==========  ==========  ===========
01, tree       -122.0      -3.40       -65.4       18,338      73.6%
01, repair     -117.4      -3.66       -2.8        23,583      73.8%
02, tree       -131.8      -3.38       -67.6       17,972      73.6%
02, repair     -135.6      -3.46       -8.7        22,630      73.8%
=============  ==========  ==========  ==========  ==========  ===========

The worst setup path runs from ``result_ready`` on the east edge across the
die to the result queue's clock gates, which their tree clocks before their
registers.

3. Global route
===============

The global route of the repaired placement ends with overflow, nearly all on
the horizontal layers. In ``top-cts-01`` it overflowed on 10,272 gcell edges
(M2 4,026, M4 3,126, M6 3,107) with setup at -393 ps on its wires, and in
``top-cts-02`` on 4,329 (M2 1,549, M4 1,403, M6 1,367):

.. code-block:: text

   Total   13656979   2047792   14.99%   18 / 5 / 4329
   Tightest area (52.4, 99.2) (54.7, 101.5) um: 194% of what detailed routing can fill

The crowded gcells lie where the west column's horizontal wires leave it,
between x = 38 and 55 um, near the channel between the partition rows. On
one placement the route before any repair had no overflow. Hold repair on its
wires added 5,463 buffers, after which it overflowed on 26,402 edges, and
with electrical repair as well, which buffered 9,172 nets into or over the
partitions with 10,310 buffers, on 130,962. The top was therefore
not routed in detail and has had no sign-off run. The GDS merge was tried on
the placed top with the partition's final GDS: all eight partitions and the
standard cells came in as instances, and no cell but the SRAMs lacked a
layout.
