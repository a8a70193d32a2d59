.. ----------------------------------------------------------------------------
.. eco-partition.rst : hash seed change on the routed partition
.. ----------------------------------------------------------------------------

=============================================
Hash Seed Change on the Routed Partition
=============================================

This record gives the change as releases 1.0 and 1.1 made it, with their
seed matrix. Release 1.2 makes it again with the mended seed matrix, and its
route keeps the frozen wires of the port paths and of the scan enable tree;
its runs are in ``runs/release-1.2.rst``, section 3. Release 1.3's route
also holds each ring and slot input's share of hold as flat timing counts
it (``runs/release-1.3.rst``, section 3).

1. Change
=========

The late change of section 13 of the specification (the seed register at
the reserved ring address and the seeded bucket hash) was put into the
signed-off partition (run te-route-07, rebuilt file for file in every
release run) as a script on its routed database. The
patched RTL was synthesized as the frozen RTL is, and the layout tool's
netlist patch paired the registers by name and copied the cones whose inputs
changed. Before the patch the new netlist was given the frozen scan chains,
so that only the functional cones differ. The table below gives what
changed in run eco-te-07, as the change script counts it and as the
``frozen`` check of sign-off counts it in the final layout.

================================  ==============================================
item                              count
================================  ==============================================
nets whose pins changed           1,734
cells added by the patch          1,170 (147.8 um2), all in the area beside
                                  mask and hash (26.7 to 114.3 um by 1.1 to
                                  57.5 um, 1,013.4 um2 free)
cells removed by the patch        175 (gates and repeaters of the old cones)
seed register                     32 SDFHx1 scan flops, clock gate ICGx4,
                                  three BUFx4f clock leaves (9, 12, 11 flops)
cells added by repair             736
cells added in all                1,906 (1,881 in the area)
nets routed again                 2,532 nets of the change and 4,882
                                  frozen nets; 6,160 by sign-off's count
                                  of nets whose wires differ
================================  ==============================================

The seed flops were swapped for their scan twins and go into the ``clk``
chain as one segment, west to east, between
``u_ingress.ingress_key[235]`` and ``u_ingress.ingress_op``. The rest of
both chains keeps its frozen order. Each seed flop takes the scan enable of
its nearest frozen flop. The chain is 32 flops longer, and its inversion
count stays even.

The patch hung the seed clock gate on ``clknet_leaf_47_clk``. It is moved to
``clknet_leaf_3_clk``, the leaf of the nearest mask clock gate, and the gate
drives its flops through one leaf buffer for each group of at most 12 flops
that stand within 15 um of each other. The worst clock slew at TT is 32.3 ps,
at ``u_registers.seed[5]``.

2. Placement and Route
======================

The change runs in two stages of its own. The placement stage
(``flow/tuple_engine/eco.tcl``) patches the netlist, places the new cells
and repairs them on estimates, and saves ``placed.odb`` with the names of
the nets that the change touches. The route stage
(``flow/tuple_engine/eco_route.tcl``) starts from that database.

Frozen cells were LOCKED while the new ones were spread by an incremental
global placement and legalized, and set PLACED again after. No frozen cell
moved.

The route is incremental. The 2,532 nets of the change lose their wires,
and so do the 4,882 frozen nets whose wires reach into the south band below
the macros (0 to 147.4 um by 0 to 14 um) or into the mouth of the channel
east of ``u_way1_low`` (55 to 100 um by 14 to 25 um). Over ``u_way1_low``
and the channel beside it, just above the reserved M6 band (55 to 80 um by
30 to 60 um), the global route loses 70% of its capacity on M6 and 30% on
M5. The global route then routes only the nets without wires, and the
detailed route works around every wire that was kept. The first detailed
route left 0 markers, so neither last resort ran (every signal wire routed
again along the guides, then a new global route of the whole partition).
Of the 7,796 frozen nets with wires, 2,895 (58 of them clock nets) were not
routed again. The detailed router may still move a kept wire to make way,
and repair routes again the nets that it changes: sign-off finds 6,160 nets
whose wires differ from the frozen layout, against 6,918 after a new global
route of the whole partition.

Each setting comes from the route trials below, which run the same route
stage, with its repair, from the same placed database
(``make eco-route-trial-NAME``, settings in
``flow/tuple_engine/eco_setup.tcl``, thread count 8 as in the flow):

===========  ==============================  ==========  =========  ==========  ==========
trial        frozen nets routed again        capacity    markers    hash stage  hold
                                             cut                    repaired    repaired
===========  ==============================  ==========  =========  ==========  ==========
incremental  none                            none        10,479     not timed   not timed
mouth        2,175 (55 to 100 by 0 to 20)    none        137        not timed   not timed
mouth_cut    2,175 (55 to 100 by 0 to 20)    M6 and M5   0          -67.9 ps    -11.5 ps
wide_cut     4,582 (25 to 120 by 0 to 25)    M6 and M5   0          +15.7 ps    +10.2 ps
band         4,882 (band and mouth)          none        1,586      not timed   not timed
stage        4,882 (band and mouth)          M6 and M5   0          +29.3 ps    +10.1 ps
===========  ==============================  ==========  =========  ==========  ==========

With the change's nets alone, the incremental global route overflowed to
202% of what the detailed router fills at the south band's top edge under
``u_way1_low`` (65.0, 12.5 um), and the router stopped with 10,479 markers.
The frozen wires there held the tracks that the new cones needed. Routing
the frozen nets at the channel mouth again took the overflow down to 145%,
now over ``u_way1_low``, and the router's last 137 markers stood there, on
M5 and M6 next to the edge of the reserved M6 band (70 to 75 um by 35 to
55 um); the router named wires over ``u_way1_low`` as the cause. With the
capacity cut there, the route closed, but the change's nets took detours
round the band: a two-pin net of the hash tree from (56.6, 10.0) to
(86.2, 16.7) um had 162 um of wire, up to 75.6 um high, and the hash stage
was -152.5 ps after the route and -67.9 ps after repair. With every frozen
net of the band routed again, the timing-driven global route could give the
hash nets the short ways: -105.0 ps after the route and +29.3 ps after
repair. A region as wide, from 25 to 120 um and up to 25 um high
(``wide_cut``, 4,582 frozen nets), closed as well, with the hash stage at
+15.7 ps; the whole band buys 13.6 ps more for 300 more nets. Without the
capacity cut, the whole band left 1,586 markers (``band``). A trial that
leaves markers is not timed.

Before this route stage, the change took a new global route of the whole
partition (release 1.0, commit ``fc493e4``): its incremental route had left
8,266 markers and a route of every wire along its guides 12,597, and the new
global route moved every frozen wire (6,918 nets by sign-off's count). In an
earlier trial the south band was closed to the new cells, which then took
the free rows of the channels. Routing was no easier, and the longer wires
left the hash stage at -623 ps after repair.

3. Timing
=========

All timing figures of the change are read from a SPEF that was written after
extraction and read back. The new cells were sized and buffered before the
route with the hash stage aimed at 100 ps on estimates, and the routed
layout was repaired by the layout tool's round of extraction, repair and
routing. Frozen cells were dont_touch and LOCKED during both repairs. The
hash stage (the paths into ``u_mask_hash.hash_bucket`` and
``u_command.kept_bucket``) is given below at SS, for run eco-te-07 and, in
brackets, for the change of release 1.0 with its new global route.

=================================  ======================  ======================
stage of the change                hash stage              whole block
=================================  ======================  ======================
frozen layout (final.spef)         +150.9 ps               +29.4 ps
placed, on estimates               +124.2 ps (+124.2)
routed                             -105.0 ps (-28.7)       -105.0 ps (-102.0)
repaired                           +29.3 ps (+32.9)        +17.5 ps (+21.0)
final layout, after fill                                   +17.5 ps (+9.3)
=================================  ======================  ======================

The worst hash path runs from ``u_registers.g_mask[0].mask_value[0]``
through the patched XOR tree into ``u_mask_hash.hash_bucket[0]``. The stage
keeps 29.3 ps of the 150 ps that the frozen design held for the change. The
specification expected about 95 ps. The loss is in wire and buffering, since
the patched gates had to be spread out of the crowded south band:

.. code-block:: text

     5   40.0   54.7   29.9  433.4 v rebuffer3465/Y (BUFx6f_ASAP7_75t_SL)
     2    2.8   55.8  102.7  536.1 ^ eco2841/Y (INVx2_ASAP7_75t_L)
     1   20.4   63.8   40.4  916.6 v load_slew3258/Y (BUFx3_ASAP7_75t_SL)
                             1088.1   data arrival time
                               29.3   slack (MET)

The trials below, of the route that release 1.0 used, led to the placement
and repair settings.

=========  ================================================  ===========  ==========
run        change                                            hash stage   sign-off
=========  ================================================  ===========  ==========
eco-te-01  new cells spread, ICGx1 with three leaves by      not routed   not run
           count, no repair before the route
eco-te-02  south band closed to the new cells, new global    -623.3 ps    not run
           route as last resort
eco-te-03  band open, leaves by gap, ICGx4, repair before    -208.9 ps    not run
           the route at 0 ps
eco-te-04  repair may pay ten times as much area for         +2.7 ps      +18.1 ps
           speed, at high effort
eco-te-05  margins of 100 ps placed and 20 ps routed, port   +23.7 ps     +1.5 ps,
           paths left out of them                                         slew fails
eco-te-06  scan pins joined before the repair, every path    +32.9 ps     +15.7 ps
           held to 10 ps after the route
=========  ================================================  ===========  ==========

In eco-te-02 the seed flops launched 220 ps after the mean, because an ICGx1
drove three leaves spread over 70 um (256 ps slew at its output). In
eco-te-03 repair stopped with 4,837 um2 free, since at its price of area
for speed the hash stage was not worth buying. In eco-te-05 the
final extraction read the port path ``slot_key[129]`` at -3.5 ps, and
sign-off found 12 scan-enable pins of a frozen net at 0.41 ns, a net that
the new global route had moved. Holding every path to 10 ps after the route
covers the first. The second did not recur.

4. Sign-off
===========

Sign-off ran whole on eco-te-07 with ``--release``, from a checkout without
the locked limits beside it (so the lock check had nothing to compare):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 56 s
   PASS  slack        36 of 36 items passed, 50 s
   PASS  routing      6 of 6 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 81 s
   PASS  drc          3 of 3 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 508 s
   figures: ... setup_slack_ns=0.022218 hold_slack_ns=0.00801
   SIGNOFF PASS tuple_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its report gives the figures of the ``frozen`` check as cells_added 1,905,
cells_removed 174, cells_resized 1, cells_moved 1 and nets_rerouted 6,160.

The ``frozen`` check reads the frozen partition's DEF as its start, keeps
ports, pins, pin order, outline, placement and the clock tree, and lists the
seed register, its clock gate and the 175 cells that the patch removes under
``except``. Sign-off counts one of them (``_08182_``) as resized and moved,
since the patch gave its name to a new gate. The worst items:

===========================  ==============================================  ==========
item                         worst                                           limit
===========================  ==============================================  ==========
setup, SS                    +22.2 ps, ``slot_kind[2]`` port path            0
hold, FF                     +8.0 ps, ``slot_key[187]`` port path            0
clock slew, TT               32.3 ps, ``u_registers.seed[5]``                60 ps
port skew, SS                13.4 ps                                         47.1 ps
slew, SS                     0.307 ns                                        0.32 ns
===========================  ==============================================  ==========

The change of release 1.0 signed off with setup +15.7 ps and hold +8.4 ps.

5. Open Items
=============

- The route is incremental, but its region is the whole south band, where
  most of the partition's logic stands: 4,882 frozen nets are routed again
  with the change and 2,895 keep their wires. Smaller regions closed the
  route only with detours that left the hash stage short (trial
  ``mouth_cut``, -67.9 ps after repair).
- The hash stage keeps 29.3 ps, not the 95 ps that section 13 of the
  specification expected.
- Hold at FF is 8.0 ps in sign-off, under the flow's 10 ps margin, since
  the flow repairs hold on the layout tool's extraction.
