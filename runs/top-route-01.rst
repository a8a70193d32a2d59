.. ----------------------------------------------------------------------------
.. top-route-01.rst : first routed top and its whole sign-off run
.. ----------------------------------------------------------------------------

=============================================
Top Route: Chains by Leaf, First Sign-off
=============================================

1. Cause
========

The top placed by ``top-place-20`` routed globally without overflow, but
the clock tree and its repair did not. Two groups of buffers filled the
west column (``top-cts-02``):

- 2,574 hold buffers on the scan inputs of the top's chains. The chains
  were stitched by location before the tree, so that neighbours on a chain
  hung on different leaves and gated branches, up to 37 ps apart at FF.
- 1,690 hold buffers behind the input ports. A key input with its minimum
  input delay of 0 misses hold by 43.5 ps at FF against the 540 ps tree,
  and the dont-use list left only BUFx2 stages of about 15 ps each to pad
  it.

On the repaired placement the route then overflowed on 4,329 gcell edges.
A first route of the new tree in this series showed a third cause: the
electrical repair on global routes buffered 9,079 nets into or over the
partitions for sharper edges (9,890 buffers), and the route overflowed on
1,929 edges (M2 612, M4 655, M6 639), tightest at (52.4, 110.6) um, where
the west column's wires turn at the first partition's edge.

2. Fix
======

The changes are listed in the table below.

============================================  ==================================================
change                                        files
============================================  ==================================================
each top chain stitched again on the built    ``flow/megaflow_cache/clock.tcl``
tree, leaf by leaf: leaves in a serpentine
over the column, flops of a leaf by nearest
neighbour, buffers left idle removed
hold repair may use HB2 to HB4 delay cells    ``flow/megaflow_cache/setup.tcl``,
at the top                                    tool hooks
no electrical repair on global routes at      ``flow/megaflow_cache/setup.tcl``,
the top                                       ``flow/lib/route.tcl``
============================================  ==================================================

The partition has no hold cells and keeps its electrical repair, and
``make final-tuple_engine`` rebuilt it with the same final DEF.

The restitched chains are shorter than before (12,825 um against
15,034 um for chain 16 over 262 leaves, 468 um against 1,036 um for chain
17 over 16 leaves). Hold repair after the tree found 1,167 ends in place of
3,668 and inserted 1,033 cells in place of 4,603, well within its buffer
limit. The final layout holds 1,049 delay cells (HB2 435, HB3 483, HB4 131).

3. Runs
=======

The table below follows the top through the stages of the main build,
against ``top-cts-02``.

===================  =========  =========  ===========  ==========  ======  =====  ==========
stage                WNS (ps)   TNS (ns)   hold SS/FF   overflow    cells   SLVT   DRC
===================  =========  =========  ===========  ==========  ======  =====  ==========
02, tree repaired    -127.3     -3.35      +10.2/-5.4   --          22,829  8.3%   --
02, global route     --         --         --           4,329       --      --     --
01, tree repaired    -130.0     -3.38      +4.3/-0.4    --          19,314  10.6%  --
01, global route     -169.5     -6.48      -14.6/-12.3  0           19,314  10.6%  --
01, repaired         -137.9     -3.82      +7.9/+2.2    0           19,650  11.7%  --
01, final            -115.4     -3.16      +23.7/+10.1  --          22,001  11.5%  0
===================  =========  =========  ===========  ==========  ======  =====  ==========

The global route's tightest spot asks for 118% of what detailed routing
fills with ease, and 3.6% of the die for over 100%. The detailed route
ended with no violation, and the repair on extracted wires kept 47 of its
53 rounds, which brought the pins at or over the tool's limits from 7,835
to 1,184. The final layout has no antenna violation, router marker or wire
in an obstruction. The GDS merge took the partition's GDS and the cells
(183 cells, the two SRAMs without layout). The routed top is pictured in
``runs/megaflow_cache_final.png``.

4. Open items
=============

Setup misses by 115.4 ps on ``result_ready``. The path is that of
``top-place-16``, now against the clock gates of the result queue, which
the tree clocks 146 ps before the register mean:

.. code-block:: text

   1058.0  v input external delay
   1390.4  v input_repeater2193/Y (BUFx12f_ASAP7_75t_SL)   column's edge
   1440.6  ^ u_result_queue.g_entry[12].u_gate.u_icg/ENA
   1398.1  ^ u_result_queue.g_entry[12].u_gate.u_icg/CLK   487.1 ps tree
   -115.4  slack (VIOLATED)

The crossing alone takes 332 ps. A register on ``result_ready`` in the
west column with a skid entry at the result queue's output would leave the
crossing and one register setup on that path. This is an RTL change and has
not been made. All other failing ends are those of ``result_ready``.

The slew of 97 pins exceeds the library's 320 ps limit, up to 467 ps: the
inputs of 33 result repeaters and 32 slot repeaters, and 32 slot pins of
``u_tuple5`` and ``u_tuple6``. These are the held nets of a partition pitch
(153 um) that the router laid on the lower layers, and no repair may touch
them. Stronger drivers at the partition outputs are not available without
a change of the partition, so the next step is to bind these nets to M4 to
M7 or to split each pitch with a second repeater.

The worst clock slew of the final layout reads 74.9 ps at SS on the west
column's tree.

5. Sign-off
===========

The whole run ``signoff run signoff/megaflow_cache.toml --record`` on this
layout ended with SIGNOFF FAIL, and its figures are recorded in
``runs/signoff.csv``. Every check that failed outright did so only on
pending rows under which nothing failed any more, and these rows were
removed. The checks that still fail are given in the table below.

==============  ===============================================================
check           figure and cause
==============  ===============================================================
slack           setup -155.2 ps at SS and -36.6 ps at TT on ``result_ready``
                (38 ends), result outputs -31.7 ps at SS; hold +9.2 ps
electrical      slew over 320 ps on 42 pins at SS (400 ps at most) and 25 to 28
                at TT and FF, the held trunk nets of section 4
lvs             2 shorts, net17470 into ``u_tuple0`` and net17844 (with
                net4272, net4285) into ``u_tuple4``, at slot pins where the
                top's last M5 and M6 pieces enter the partition's outline
ir              211% on VDD and 232% on VSS at slot repeaters in the channel
                between the rows (cause not traced)
drc             2 markers of M6.W.2 at (24.88, 124.61) and (25.60, 124.61) um
                in the west column (cause not traced)
crossings       the entry for ``u_tuple*.scan_out`` matches no crossing
levels          the partition's GDS has had no whole run of its own
==============  ===============================================================

Equivalence, the bench (16 tests), coverage, mutants, the gate-level runs
and the goals (595.1 Mlookup/s, 11 cycles) pass. Power reads 21.7 mW.
The sign-off STA reads setup 40 ps worse than the layout tool's extracted
figure (-115.4 ps).
