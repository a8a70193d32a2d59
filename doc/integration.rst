.. ----------------------------------------------------------------------------
.. integration.rst : what chip integration needs for the cache
.. ----------------------------------------------------------------------------

=============================================
Harmony-MFC Megaflow Cache: Integration Notes
=============================================

1. Design
=========

The megaflow cache (``megaflow_cache``) is delivered as one hardened block
that contains eight hardened ``tuple_engine`` partitions. It classifies one
flow key per ``clk`` cycle and returns an action and a destination bitmap,
takes insert and delete commands, and is configured over a register ring.
Ports, registers and behaviour are specified in *Harmony-MFC Megaflow Cache:
Interface*, and sizes, clocking and budgets in *Harmony-MFC Megaflow Cache:
Specification*, called the interface and the specification below.

2. Instances and Placement
==========================

The DPU carries two instances, one for each 400 Gb/s packet pipeline. Each
instance is placed with its west edge toward its pipeline's parser and its
east edge toward the queue manager, because the port budgets of the
specification (section 9.2) assume these neighbours. The table below lists
the neighbour on each edge.

=====  ==========================================  ===========================
edge   ports                                       neighbour
=====  ==========================================  ===========================
west   ``key_*``, ``clk``, ``rst_n``               parser
east   ``result_*``                                queue manager
north  ``cmd_*``, ``status_*``, ``ring_*``,        slow-path engine, ring
       ``ring_clk``, ``ring_rst_n``, ``scan_*``    master, test controller
=====  ==========================================  ===========================

Each instance needs a ring of its own. The ring addresses carry no instance
field, so on a shared ring both instances' nodes would take every transfer:
the first instance's node forwards the first pass unchanged (section 6.2 of
the interface), the second instance's node takes the same transfer and
applies it, and it stays busy after the first returns the transfer done. The
ring master therefore drives two ring ports, or each instance has a separate
master.

The block routes signals on M1 to M7, and its supply mesh is on M8 and M9.
The chip grid connects to that mesh. The IR drop limit of the specification
(section 10) is measured from the block's supply pins, and the chip's drop to
those pins comes on top of it.

3. Clocks
=========

Each instance takes ``clk`` from its packet pipeline and ``ring_clk`` from any
source asynchronous to it, and one ``ring_clk`` source can serve both
instances. Their frequencies are given in section 2.1 of the interface, and
the shift mode in section 8. Both clocks run without stopping in functional
mode, and they must run while either reset is asserted, because both resets
act synchronously (specification, section 6).

4. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, synchronized inside the
block. Their minimum lengths are given in section 7.3 of the interface and
derived in section 6 of the specification. At power-up the chip follows the
sequence below.

1. Assert both resets with both clocks running, and hold ``ring_in_valid`` low
   for at least the minimum length of ``ring_rst_n``.
2. Release both resets, in either order.
3. Read STATUS over the ring until READY is 1, which ends the clear walk
   (section 6).
4. Load the destination lists, masks and tuple enables (section 7).

The effect of each reset alone is given in section 7.1 of the interface.
After each ``rst_n`` the configuration is lost and must be loaded again.

5. Port Timing
==============

The chip must meet the external delays in section 9.2 of the specification,
counted from the mean clock arrival at the block's port registers. The key,
command and status port registers stand in the west column and the result
port registers at the east edge, each beside its pins (specification,
sections 8.3 and 9.2). ``key_ready`` and ``cmd_ready`` are register outputs
(interface, section 1).
The ring ports are timed against ``ring_clk`` and the scan ports in shift
mode.

6. Clear Walk and READY
=======================

After the release of ``rst_n`` and after a write of 1 to CONTROL.CLEAR the
block runs a clear walk (interface, section 7.2). It starts within 8 cycles of
the internal release and lasts 256 cycles. READY therefore rises about 264
``clk`` cycles (0.25 us) after the internal release. ``key_ready`` and
``cmd_ready`` stay low during the walk. A clear walk in mid-traffic holds
keys back for about 0.24 us, some 143 packets at the full packet rate, and the parser must
buffer or drop them.

7. Ring Master
==============

The ring master must follow the rules of section 6.3 of the interface: it
resends a transfer that comes back unchanged, keeps one transfer outstanding
per node, and ignores transfers that it did not send. A node that has taken
the first pass of a transfer stays busy until that transfer returns done or a
reset clears the crossing. The master must therefore not abandon a transfer
that it has sent.

An access takes two trips around the ring (interface, section 6.3). The master
can keep one access outstanding at each of the nine nodes at once. The table
below gives the resulting load times, counting 22 ``ring_clk`` cycles for
each access.

=======================================  ========  =============================
load                                     accesses  time
=======================================  ========  =============================
masks and enable of every tuple          9 each    198 cycles (0.8 us), in
                                                   parallel over the tuples
destination lists                        48        1,056 cycles (4.2 us), at the
                                                   top node
=======================================  ========  =============================

Writes to one node land in the order sent, and a tuple's ENABLE is sent
after its mask words.

8. Mask Changes
===============

Existing entries are not rehashed when a mask changes, and section 6.4 of the
interface gives the rule for software. To change the mask of one tuple,
software follows the sequence below.

1. Delete every entry of the tuple with delete commands.
2. Write the new MASK words.
3. Insert the entries again.

The tuple stays enabled throughout, because a delete to a disabled tuple
returns tuple disabled and removes nothing. While the mask words are written
the tuple holds no entries, and a lookup cannot hit on a partly written
mask. A clear walk (CONTROL.CLEAR) is the other way, and it empties every
tuple. The hash seed that the late change adds will follow the same rule
(specification, section 13).

9. Scan
=======

The block has the scan chains of section 8 of the interface, two for each
partition and two for the top, each on one clock. In shift mode ``scan_en``
is 1, both clocks run at the shift frequency and the clock gates are held
open through their test enable. The first stage of each synchronizer is off
the chains. Because the chains are stitched by placement, their order and
length are taken from the delivered netlist, and test patterns are generated
from that netlist. The scan port budget is given in section 9.2 of the
specification.

10. Partition Abstract
======================

10.1 Outline and pins
---------------------

The block places eight copies of the hardened partition (``u_tuple0`` to
``u_tuple7``) as a macro of class BLOCK, all in R0. The partition's die is
147.366 x 98.280 um, the outline frozen in section 7.1 of the
specification. Every signal pin sits on the die edge, as the table below
lists.

=====  =====  =========  ========================================================
edge   layer  direction  pins
=====  =====  =========  ========================================================
south  M5     input      ``slot_*`` (294), ``clk``, ``ring_clk``, ``rst_n``,
                         ``ring_rst_n``, ``scan_en``, ``scan_in[1:0]``,
                         ``tuple_id[2:0]``, 304 in all
south  M5     output     ``lookup_*`` (32), ``check_status[2:0]``,
                         ``scan_out[1:0]``, 37 in all
west   M4     input      ``ring_in_*`` (51)
east   M4     output     ``ring_out_*`` (51)
=====  =====  =========  ========================================================

The clock pins are marked as signal pins in the abstract. The assembly
identifies them by name.

10.2 Routing layers and M6 band
-------------------------------

The partition routes on M1 to M6. Its abstract closes M1 to M3 and V1 to V4
over the whole die. M4 and M5 are closed too, except for a strip
1.0 um wide along each edge that carries pins on that layer. In the strip
the abstract holds the partition's own wires, so that the top's router can
reach the pins without running into them. The partition's shapes that reach
a pin through others of its net are drawn as further geometry of that pin
(1,281 shapes), which the top's router keeps its spacing to. V5 and M6 are closed above
38.13 um from the south edge. Below that line lies the band of section 7.4
of the specification, in which the top runs its trunks directly above the
south pins. In the band only the partition's M6 supply straps stand, which
the top sees as pins and routes between.

10.3 Supply pins and IR drop
----------------------------

``VDD`` and ``VSS`` are pins on M6, 18 horizontal straps each across the
width of the partition, 5.4 um apart over its full height and through the
band. The top reaches them with M7 straps from its M8 and M9 mesh. Section
10 of the specification gives the partition 1.0% of static drop from its M6
pins, the top 2.0% to those pins, and 3% in all. The whole sign-off of the frozen partition (run te-route-07) found 0.89%.
The top's grid has a pair of M7 straps on the middle of each partition and
M8 and M9 at 10.8 um, and the whole sign-off of the frozen assembly (run
top-route-19) passes its IR check, as it did on top-route-17.

10.4 Port budgets
-----------------

Each crossing between a top register and a partition register is split
between the two levels (specification, section 9.3). The partition's
constraints and its sign-off configuration state the top's share as an
external delay. The partition keeps the rest of the period, from which its
clock uncertainty and the register's setup are taken. The budgets hold at
every corner, and hold is checked against a least external delay of 0. The
table below gives them by port group, with the partition's share that flat
timing measured on the frozen assembly over the eight instances, counted
from each instance's mean register clock arrival (run top-route-19 with the
fix stage of release 1.0; the release run in ``runs/release-1.0.rst``).

================  ====  ============  =======  ======  ============  ============  ============
ports             dir   clock         outside  inside  setup, SS     setup, FF     hold, FF
================  ====  ============  =======  ======  ============  ============  ============
``slot_*``        in    ``clk``       700 ps   241 ps  191 to 224    117 to 137    15 to 34
``lookup_*``      out   ``clk``       700 ps   241 ps  120 to 160    69 to 79      9 to 23
``check_status``  out   ``clk``       700 ps   241 ps  118 to 131    66 to 72      12 to 18
``ring_in_*``     in    ``ring_clk``  3.0 ns   1.0 ns  596           352           52
``ring_out_*``    out   ``ring_clk``  3.0 ns   1.0 ns  325           173           39
``scan_*[0]``     both  ``clk``       550 ps   391 ps  not measured  not measured  not measured
``scan_*[1]``     both  ``ring_clk``  3.0 ns   1.0 ns  not measured  not measured  not measured
================  ====  ============  =======  ======  ============  ============  ============

The partition's share includes its input buffer, whose delay follows the
edge that the top delivers; the budget allows for a BUFx4 at the pin, so the
top puts a buffer of its own beside each slot pin whose edge at SS is over
140 ps (45 pins in the frozen assembly).

The measured figures are in ps. The ring figures come from ``u_tuple0``
(input) and ``u_tuple7`` (output), the only ones whose far side is a top
register. The other ring hops run from one partition to the next over top
wires alone. Flat timing judges them too, with the upstream partition and
the top's wires as the other side: at FF the partition's least share of the
hold of such a ring input is 8.4 ps in the frozen assembly and 19.9 ps in
the late change's, both at ``u_tuple4``, whose ring input comes from
``u_tuple3`` across the die (``make flat-timing-pins`` and ``make
eco-flat-timing-pins`` in the build of ``runs/release-1.3.rst``). Each
partition's scan chains start and end at top ports, so no register path
crosses their pins. The scan budgets are those of the functional mode. In
shift mode every scan port takes 5.0 ns outside.

Three inputs carry a bound instead of a budget, with no hold check.
``rst_n`` and ``ring_rst_n`` must reach every synchronizer within 391 ps of
the partition pin, and the partition's routed reset paths take at most
60 ps. The top bounds the raw resets at 1.5 ns, and its routed share up to
the partition pins is at most 631 ps for ``rst_n`` (``u_tuple7``) and
957 ps for ``ring_rst_n`` (``u_tuple3``) at SS, in both assemblies (flat
timing in the release run of release 1.2). What
the design needs is that the synchronizers of each clock take a change at
most one edge apart, which flat timing measures across both levels
(specification, section 6). ``tuple_id`` is bounded by 941 ps. ``scan_en`` is held by case analysis,
0 in the functional mode and 1 in shift mode.

10.5 Clock insertion and balance point
--------------------------------------

The timing views carry the partition's own clock insertion from its pins to
the registers. At SS a rising edge on ``clk`` reaches the latest register
236 to 267 ps after the pin, over the range of input slews. The earliest
sinks are the SRAM clock pins on their own branch, 103 to 135 ps after the
pin (specification, section 5.3).

The top must drive each partition's ``clk`` pin so that the partition's
register mean lands on the mean of the top's registers. The project holds
the difference to 50 ps at each corner. The figures of the routed frozen
assembly (run top-route-19) are given in the table below (ps, from the
``clk`` and ``ring_clk`` ports). All 32 crossings of each corner stay within
the bound.

======  ============  =================  ===============
corner  clock         top register mean  partition means
======  ============  =================  ===============
SS      ``clk``       590.5              562.5 to 575.1
TT      ``clk``       436.1              429.2 to 434.6
FF      ``clk``       346.7              350.7 to 356.4
SS      ``ring_clk``  466.2              463.1 to 466.4
TT      ``ring_clk``  345.1              353.5 to 360.4
FF      ``ring_clk``  275.0              292.1 to 300.0
======  ============  =================  ===============

The top's tree is balanced at SS, where its registers come about 20 ps after
the partitions'. The result port stage at the east edge is clocked from the
partitions' trunk, aimed 30 ps ahead of the west column. The port registers
stay within 21 ps of their mean at every corner (window 47 ps).

10.6 Resets, scan and tuple index
---------------------------------

The assembly connects each partition as listed below.

==================  ==================================================================
pin                 connection in the assembly
==================  ==================================================================
``rst_n``           the block's raw ``rst_n``, synchronized inside each partition
``ring_rst_n``      the block's raw ``ring_rst_n``, synchronized inside each partition
``clk``             the top's ``clk`` tree, one branch for each partition
``ring_clk``        the top's ``ring_clk`` tree
``scan_en``         the block's ``scan_en``
``scan_in[1:0]``    block ports ``scan_in[2t+1:2t]`` for partition *t*
``scan_out[1:0]``   block ports ``scan_out[2t+1:2t]``
``tuple_id[2:0]``   tied to *t*
``ring_in_*``       ring output of the previous node (top node for ``u_tuple0``)
``ring_out_*``      ring input of the next node (ring output register after ``u_tuple7``)
==================  ==================================================================

Chain 0 of a partition holds 2,393 ``clk`` flops and chain 1 holds 130
``ring_clk`` flops. The top's chains 16 and 17 hold 5,257 and 232 flops. The
synchronizer first stages are off every chain.

11. Flat Timing of the Frozen Assembly
======================================

The frozen assembly is the top of run top-route-19, with the fix stage of
release 1.0, on the partition of run te-route-07. It was timed flat with both
extracted netlists, one corner and mode a session (*Flat Timing Across the
Hierarchy*, section 8). The path splits at the partition's input pin, so the
partition's input buffer counts to the partition, and each side's share
counts from the partition instance's mean register clock arrival. Every
session passed, as the table below shows (trial fx5 of
``runs/top-fix.rst``; the release run's figures are in
``runs/release-1.0.rst``).

========  ============  ===========  ========  ==========================================
session   setup WNS     hold WNS     findings  tightest share
========  ============  ===========  ========  ==========================================
SS func   +13.0 ps      +8.5 ps      0         slot bus into ``u_tuple7``, partition
                                               224.2 ps of 241, top 673.2 of 700
SS shift  +411.4 ps     +8.5 ps      0         the same shares
FF func   +183.7 ps     +10.1 ps     0         ring input of ``u_tuple0``, top hold
                                               +12.6 ps
FF shift  +862.1 ps     +10.1 ps     0         the same
========  ============  ===========  ========  ==========================================

The fix stage on the routed top took out 102 buffers that the repair on
extracted wires had strung up on single spots (up to 17 on the results of
``u_tuple6``) and gave 85 delay cells that it had used as buffers the plain
buffer of their strength; the top's part of the slot crossings into the far
columns came from 727 and 766 ps to 673 ps at most. It padded the top's side
of the crossings with the partition's measured share as extra hold
uncertainty, with the held nets into the partitions released for that
repair, so that the top's hold share is at least +12.6 ps at FF.

12. ECO Assembly
================

The late change of section 13 of the specification is applied to the frozen
layout as an engineering change, built as the levels ``tuple_engine_eco``
(run eco-te-07) and ``megaflow_cache_eco`` (run eco-top-07). The changed
partition keeps the frozen outline and every pin, which
``make eco-outline-tuple_engine`` proves on the databases; it is routed
incrementally, with the frozen nets of its south band routed again. The
assembly takes the changed partition's views in all eight placements. The
nets of the 114 router markers that the new abstract showed were routed
again, and one BUFx2 was put ahead of ``u_result_port.result_data[0]``,
whose hold from ``result_ready`` the flow reads under 20 ps
(``runs/top-hold-gap.rst`` gives why the flow reads that end too well). The
assembly's whole sign-off under the release bars passes with hold +1.6 ps
at FF, inside the top, and setup +26.4 ps at SS (``runs/release-1.0.rst``).
Flat timing of the ECO assembly (``make eco-flat-timing``) in the release
run passed in all four sessions: setup +13.3 ps at SS, hold +8.9 ps at SS
and +2.0 ps at FF, with the slot crossing into ``u_tuple7`` at 665.8 ps on
the top's side and 226.5 ps on the partition's.

13. Hand-off Views
==================

The views are built from the routed databases and never committed.
``make handoff`` builds those of the partition and of the frozen assembly
into ``build/handoff/LEVEL/``. ``make handoff HANDOFF_ECO=1`` adds the ECO
levels, and ``make handoff-LEVEL`` builds one level. A level fails when any
of its views is missing or empty. The files of each level are given in the
table below. ``DESIGN`` is ``tuple_engine`` or ``megaflow_cache``,
``CORNER`` is ``ss``, ``tt`` or ``ff`` and ``MODE`` is ``func`` or ``shift``.

=========================  ======  ==============  ============================================
file                       levels  corner or mode  contents and how it is built
=========================  ======  ==============  ============================================
``DESIGN.gds``             all     none            the streamed final layout, copied
``DESIGN.lef``             all     none            abstract written from the routed database.
                                                   The partition's is the one of section 10,
                                                   the same file that the assembly was built
                                                   on. The assembly's closes every layer that
                                                   it uses over the die, except for its pins.
``DESIGN_CORNER.lib``      all     SS, TT, FF      timing model of the routed database on its
                                                   extracted wires, one corner a session, from
                                                   the ``func`` constraints without driving
                                                   cells and derates
``DESIGN.v``               all     none            netlist of the routed database without taps
                                                   and fill, as the final stage wrote it
``DESIGN_CORNER.spef``     all     SS, TT, FF      the final stage's extraction, copied for
                                                   each corner
``DESIGN.MODE.sdc``        all     func, shift     constraints that the level was signed off
                                                   with, unchanged
=========================  ======  ==============  ============================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. The SDC files place their port delays at the
register of mean clock arrival, which they find in the routed layout with
its propagated clocks. They must therefore be read with the layout, as in
sign-off. The timing models leave out path exceptions that use ``-to`` or
``-through``, such as the multicycle paths to the scan outputs, so they are
tighter than the SDC on those paths.

Because the macros have a typical view only, the Liberty views and all timing
figures through a macro are estimates (specification, section 11).

14. Power
=========

The power below is sign-off's power check at TT on the testbench's
sustained workload, in the record run of release 1.1 (``runs/power-1.1.rst``).
A macro's figure is the specification's stated power at one access per cycle
(5 mW for a 256x128 macro, 3 mW for the 256x64 macro) on top of the macro's
own Liberty power at the workload's activity, and the IR analysis draws the
same sum. At the top, each partition counts with the power of its own
sign-off run.

======================  ==========  ===============================================
level                   power       of which
======================  ==========  ===============================================
``tuple_engine``        37.53 mW    stated macro power 23.00 mW, the macros'
                                    Liberty power 9.17 mW, cells 5.36 mW
``megaflow_cache``      327.38 mW   eight partitions 300.21 mW, the top's own
                                    cells 27.17 mW
======================  ==========  ===============================================

Each macro is clocked only when its chip enable is high, through a clock
gate whose test enable is ``scan_en``, so in shift mode every macro clock
runs. A workload with more lookups or commands per cycle than the testbench's
clocks the macros more often: at one access per cycle a macro's Liberty power
returns to its release 1.0 figure of about 3.0 mW.
