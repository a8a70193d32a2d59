.. ----------------------------------------------------------------------------
.. te-backend.rst : partition clock tree, routing and first sign-off
.. ----------------------------------------------------------------------------

=============================================
Partition Clock Tree, Routing and Sign-off
=============================================

1. Flow
=======

The partition is taken from placement to GDS in four stages, each a make
target of its own: clock tree and repair (``cts``), global route, repair and
detailed route (``route``), fill and extraction (``final``), then the GDS and
the views for the top. Setup is repaired at SS and hold at SS and FF, both
corners loaded in one session. The SDC is read again once the tree stands,
so the port budgets count from the mean register arrival. The settings that
the runs below settled are given in the table.

===============================  ==========================================
setting                          value
===============================  ==========================================
skew bound of the tree           20 ps
leaf cluster                     24 sinks, 40 um span at most
macro clock                      own branch from the ``clk`` port, five
                                 delay buffers ahead of the register tree
setup margin of every repair     150 ps (hash stage, late change)
hold margin of every repair      10 ps
signal layers                    M2 to M6, none in the top's M6 band
fill                             FILLER and FILLERxp5, LVT and SLVT
===============================  ==========================================

2. Macro clock branch
=====================

The macros' clock pins sit at the north end of their pin edges, about 85 um
from the ``clk`` pin. In run ``te-cts-01`` the branch left the tree at the root
buffer's output, with one trunk buffer and a leaf buffer at each macro. The
trunk's wire alone took about 60 ps, so the macros saw the clock 30 ps after
the registers that launch their inputs:

.. code-block:: text

   79.4   clock network delay (propagated)          launch, kept_key[173]
  110.2   ^ u_bucket_store.u_way1_high.u_macro/clk  capture
  -30.4   slack (VIOLATED)                          FF

Hold repair then put 1,644 buffers on the macro inputs and stopped at its
buffer limit with -24 ps at SS and -18 ps at FF. The branch now leaves the
``clk`` net at the port and climbs the middle channel, and buffers are added
ahead of the register tree's root until the launch registers of every macro
see the clock at least 50 ps after the macro at FF. Five buffers were needed.
The offsets of the final layout are given below. They rest on the macros'
typical view and are estimates.

========  ==============================  ==============================
corner    offset, five macros (ps)        register tree insertion (ps)
========  ==============================  ==============================
SS        111 to 122                      242
FF        60 to 68                        140
========  ==============================  ==============================

No hold buffer is left on a macro input.

3. Estimates against extraction
===============================

Hold is repaired on global-route estimates, which price the clock trees
slower than extraction. On the extracted wires of the detailed route, hold
read -2.2 ps in ``te-route-02`` and +3.9 ps in ``te-route-04``, under the 10 ps
margin. A repair round on extracted wires after the detailed route, in the
layout tool's hooks, brings it back to +10.5 ps and +10.1 ps. The first
report of a final layout read no parasitics and was discarded; the final
stage now reads back the SPEF that it extracts. The first layout with the
repair round, ``te-route-01``, passed every layout and timing check of the
first whole sign-off run, ``te1``, with 98 ps of setup slack:

.. code-block:: text

   pass setup/func/SS: 0.098216 ns (at least 0), u_registers.g_mask[1].mask_value[16]$_SDFF_PP0_/QN to u_mask_hash.hash_bucket[3]$_DFF_P_/D
   pass hold/func/FF: 0.006191 ns (at least 0), slot_key[127] to u_ingress.ingress_key[127]$_DFF_P_/D

The worst path is the hash stage, which must keep 150 ps for the late change.
Its mask registers stand behind their clock gate and launch 26 ps after the
mean, the bucket registers capture 23 ps before it, and one NOR2 drives 36 fF
with a 200 ps slew. With a setup margin of 150 ps in every repair, which
touches only the twelve hash and compare endpoints under it, the hash stage
keeps 179 ps (``te3``).

4. Hold buffers
===============

Runs ``te-route-02`` and ``te-route-03`` carried about 2,400 hold buffers, 28%
of the placed cells. About 480 of them sat between SRAM read data and the
stage B read registers, which keep 100 ps of hold at FF and 40 ps at SS
without them. The layout tool's hold repair pads ends that already meet the
margin as well, unless told to pad only those that miss it. With that option
in the tools' hooks the final layout holds 1,349 hold buffers and hold still
meets the 10 ps margin (``te-route-04``). Of these, 890 sit on the slot
inputs, whose minimum input delay of 0 meets a capture clock 5% late against
a reference 5% early, 421 on the scan inputs of registers whose gated branch
arrives later than their neighbours on the chain, and 38 elsewhere.

5. Clock slew
=============

In ``te3`` the clock slew at TT came to 58.2 ps, against the 60 ps limit, at
the second stage of the ring reset synchronizer. Placement had put that flop
74 um east of the other sinks of its leaf, which the tree builder took into a
cluster with them. A leaf now spans 40 um at most, and the worst clock slew
fell to 30.3 ps (``te4``).

6. Results
==========

The global route of every run ended with no overflow. Its tightest spot asks
for about 122% of what detailed routing fills with ease, in the middle
channel, and about 5.5% of the die for over 100%. The detailed route ended
with no violation. The sign-off figures of the whole runs are given in the
table below; ``te7`` ran on ``te-route-04``.

=====================  ==========  ==========  ==========  ==========  ==========
figure                 ``te1``     ``te3``     ``te4``     ``te7``     limit
=====================  ==========  ==========  ==========  ==========  ==========
setup slack, SS        +98.2 ps    +179.4 ps   +174.2 ps   +179.0 ps   0
hold slack, FF         +6.2 ps     +8.5 ps     +12.2 ps    +8.6 ps     0
clock slew, TT         35.0 ps     58.2 ps     30.3 ps     30.5 ps     60 ps
port skew              8.7 ps      11.0 ps     15.6 ps     13.8 ps     47 ps
clock latency, SS      235 ps      238 ps      241 ps      239 ps
cell area              1,464 um2   1,557 um2   1,530 um2   1,443 um2
placed cells           8,199       8,808       8,775       7,689
utilization            56.2%       56.9%       56.7%       56.1%
router and DRC         0 and 0     0 and 0     0 and 0     0 and 0
power                  not run     44.7 mW     44.6 mW     44.3 mW
IR drop                not run     0.36%       0.38%       0.36%       1.0%
=====================  ==========  ==========  ==========  ==========  ==========

``te7`` passes sign-off: all 27 checks that apply pass, among them every
layout, timing, logic and deck check, the bench, coverage, mutants (93%) and
the gate-level runs. ``te1`` ran before the bench built, and ``te4`` failed
on a bench test of the RTL that was mended before ``te7``. The power and IR
figures rest on the macros' typical view and on 5 mW and 3 mW a macro, and
are estimates. The figures of ``te7`` are recorded in ``runs/signoff.csv``.

Not checked here: flat timing of the partition inside the top, and whether
the routed views move the top's slack, since the top is not routed yet.

7. Budget Split and Frozen Outline
==================================

Flat timing of the routed top showed the partition using at most 152 ps of
its 391 ps share of the slot and result crossings, so the split moved to
700 ps for the top and 241 ps for the partition. In the first rebuild the
slot inputs came out at +55 ps, but repair had spent its passes on them,
which cannot reach the 150 ps margin of every repair, and the hash stage
ended at +136 ps in the whole sign-off. Repair now leaves the slot and result
port paths out while it holds the margin, and holds them to zero after
(``te-route-05``). The outline was then frozen at 145.206 x 96.120 um of
core, one site wider than the 145.152 um that the flow computes from the
frozen netlist, since at that width the floorplan check failed on the action
macro 0.142 um from the core's east edge (``te-route-06``).

The whole sign-off of the partition that the tops of ``top-route-10`` and
``-11`` read passed (SIGNOFF PASS, 27 checks): setup +48.5 ps at SS on
``slot_op``, the hash stage +183 ps, hold +6.4 ps at FF, and 5,425 cells
after synthesis. The partition with the frozen outline (``te-route-06``)
passed its whole sign-off too: setup +25.7 ps at SS on a slot input, the hash
stage +157.5 ps, hold +9.2 ps at FF. Its figures stand in
``runs/signoff.csv``.
