.. ----------------------------------------------------------------------------
.. clock-levels.rst : clock insertion and skew across the levels
.. ----------------------------------------------------------------------------

==========================================
Clock Insertion and Skew Across the Levels
==========================================

1. Method
=========

``megaflow_cache`` holds eight hardened ``tuple_engine`` partitions
(``u_tuple0`` to ``u_tuple7``) and runs at 941 ps. Sign-off judges the clock
tree of each level alone, so no run there compares a top register with a
register inside a partition. ``make clock-levels`` links both netlists flat,
reads the top's SPEF and the partition's SPEF once for each instance, reads
the top's functional SDC with the tree taken as built, and propagates the
clocks. One corner is loaded a session (SS, TT, FF). The insertion delay of a
pin is its clock arrival from the ``clk`` or ``ring_clk`` port, midway between
early and late.

Each session prints the insertion (pins, min, mean, max) of the top's
registers, of each partition instance's registers and of each instance's SRAM
clock pins, and holds it to the checks below.

====================  ========================================================
check                 limit
====================  ========================================================
top port registers    within max(5% of the period, 30 ps) of the mean of all
                      the top's registers of the clock (47.1 ps on ``clk``,
                      200 ps on ``ring_clk``), as sign-off takes it for ASAP7
crossing skew         capture mean less launch mean, at most 50 ps either way
                      (``CLOCK_SKEW_BOUND``)
====================  ========================================================

A port register captures from an input port or launches to an output port.
The scan enable and the resets (case analysis or a maximum delay only) time
no register and are left out. For the crossing skew, the launch and capture
registers are found on both sides of each partition's data pins: the top's
launch and the partition's capture registers on the way in, the partition's
launch and the top's capture registers on the way out. Ring crossings
between neighbouring partitions are held to the same bound. The 50 ps bound
is the project's own, not the specification's. It is under a tenth of the
550 ps share of the slot and result buses in the partition's port budgets,
which count from the partition's own mean arrival.

A session fails on a missing input, an unparsed arrival or annotation
report, a clock driver without parasitics, an empty group, a check over its
limit, or a crash (no verdict line).

2. Inputs
=========

The top's global route stopped with congestion, so no top
``final.v`` or ``final.spef`` existed. The figures below therefore come from
the top's clock tree stage. Its netlist and SPEF were written from
``cts.odb`` with the flow's placement estimates (clock wires on M5), after
the clocks were propagated. The top's wires are estimated, not extracted.
The partition is the routed and extracted one. The inputs are listed below
(first 16 digits of the sha256).

====================================  ================  ==========================
file                                  sha256            note
====================================  ================  ==========================
``megaflow_cache/cts.odb``            32df461846563290  top after the tree
``megaflow_cache.cts.v``              c2dd103b24e7bd14  written from ``cts.odb``
``megaflow_cache.cts.spef``           87ae43388a081e62  placement estimates
``tuple_engine/final.v``              0d4bfdaa82008db5  routed partition
``tuple_engine/final.spef``           496ca367a273ef8f  routed partition
====================================  ================  ==========================

The run was made as follows::

    make -f tools/clock_levels.mk BUILD=<scratch build> CLOCK_SOURCE=<main build> \
         CLOCK_TOP_STAGE=cts CPUS=8-13 THREADS=6 clock-levels

The three sessions and the netlist took 16 s together. The partition's SPEF
leaves 1,466 drivers without parasitics (tie nets and unloaded outputs),
none of them on a clock network.

3. Figures
==========

3.1 Insertion
-------------

The insertion at each level is given below (ps). The partition rows span the
eight instances. ``u_tuple0`` to ``u_tuple3`` sit 6 to 10 ps later than
``u_tuple4`` to ``u_tuple7``.

======  ==========  ==========================  =====  =====  ============  =====
corner  clock       group                       pins   min    mean          max
======  ==========  ==========================  =====  =====  ============  =====
SS      clk         top registers               5259   560.3  582.5         604.4
SS      clk         partition registers         2396   515.2  523.6..530.4  542.9
SS      clk         partition SRAMs             5      408.8  411.0..417.8  418.8
SS      ring_clk    top registers               234    444.0  449.1         452.1
SS      ring_clk    partition registers         132    407.3  410.0..411.5  424.6
TT      clk         top registers               5259   412.1  428.4         447.5
TT      clk         partition registers         2396   386.5  394.7..403.1  412.4
TT      clk         partition SRAMs             5      312.4  314.5..322.9  324.0
TT      ring_clk    top registers               234    326.9  331.3         334.5
TT      ring_clk    partition registers         132    312.9  314.9..320.9  332.4
FF      clk         top registers               5259   325.3  339.4         358.0
FF      clk         partition registers         2396   313.4  321.5..331.1  341.3
FF      clk         partition SRAMs             5      257.5  259.7..269.3  270.4
FF      ring_clk    top registers               234    258.7  262.8         266.6
FF      ring_clk    partition registers         132    259.3  261.7..269.5  279.7
======  ==========  ==========================  =====  =====  ============  =====

3.2 Port Registers of the Top
-----------------------------

The port registers of the top meet their window at every corner, as shown
below (ps).

======  ========  =====  =====  ==========  ======  =======
corner  clock     pins   mean   worst off   window  result
======  ========  =====  =====  ==========  ======  =======
SS      clk       1240   582.5  8.4         47.1    met
SS      ring_clk  104    449.1  3.1         200.0   met
TT      clk       1240   428.4  7.9         47.1    met
TT      ring_clk  104    331.3  2.5         200.0   met
FF      clk       1240   339.4  7.6         47.1    met
FF      ring_clk  104    262.8  2.6         200.0   met
======  ========  =====  =====  ==========  ======  =======

3.3 Skew Across the Levels
--------------------------

The crossing skew between the top and the partitions is given below (ps,
range over the eight instances). A negative skew on the way in means that
the partition captures before the top launches. A positive one on the way
out means that the top captures after the partition launches.

======  ========  ===  =========  ==============  ======
corner  clock     way  instances  skew            result
======  ========  ===  =========  ==============  ======
SS      clk       in   all        -49.5 to -45.5  met
SS      clk       out  all        53.8 to 56.9    over
SS      ring_clk  in   u_tuple0   -33.9           met
SS      ring_clk  out  u_tuple7   38.1            met
TT      clk       in   all        -23.7 to -22.0  met
TT      clk       out  all        27.8 to 30.8    met
TT      ring_clk  in   u_tuple0   -7.4            met
TT      ring_clk  out  u_tuple7   15.5            met
FF      clk       in   all        -9.7 to -5.1    met
FF      clk       out  all        11.4 to 14.5    met
FF      ring_clk  in   u_tuple0   9.4             met
FF      ring_clk  out  u_tuple7   0.0             met
======  ========  ===  =========  ==============  ======

The ring crossings between neighbouring partitions stay within 7 ps at
every corner. SS fails on the eight ``clk`` result crossings::

    fail: u_tuple4 clk out top skew 56.9 ps (launch 522.2, capture 579.1) over the project's bound of 50.0 ps
    clock levels SS: failed, 8 findings
    clock levels TT: passed, 32 crossings within 50 ps
    clock levels FF: passed, 32 crossings within 50 ps

4. Cause
========

The top's registers are clocked 52 to 59 ps after the partitions' at SS, and
the gap shrinks to 8 to 18 ps at FF. The clock tree stage balanced the
partition pins against the west column at the slow corner (pins 292.6 ps
plus the view's insertion of 239.0 ps, against 532.7 ps). Its report after
the tree still gives a top mean of 532.9 ps, but after repair the mean is
581.0 ps. The trunks to the partitions are held by ``set_dont_touch``, so
the repair and legalisation after the balance moved the register side alone,
by about 48 ps. The flat mean of 582.5 ps agrees with that.

For the result buses this adds about 55 ps to the top's hold requirement on
``lookup_*`` and ``check_status``, whose budget allows a least delay of 0
from the partition's mean. On the slot bus the partitions capture about
48 ps early, which takes that much from the top's 550 ps setup share. The
balance is to be run again after the repair, or the register tree held as
the trunks are, and the figures taken again on the routed top.

5. Spoiled Cases
================

``make -f tools/clock_levels.mk clock-levels-case`` runs SS twice, and each
run must fail on the finding named below. Both did.

========================================  ====================================  ========
case                                      finding                               result
========================================  ====================================  ========
partition SPEF missing                    ``fail: missing input ...spef``       fails
``clock_levels_late_partition.tcl``       u_tuple5 ``clk`` in +151.5 ps and     fails
(200 ps on the clock wire into u_tuple5)  out -141.0 ps, over the bound
========================================  ====================================  ========

By hand, a top SPEF without its ``clknet_*`` nets failed with ``fail: 349
clock drivers without parasitics``, a report that gave no arrival failed with
``fail: no clock arrival parsed at 25757 clock pins``, and a broken top
netlist stopped the session with no verdict, which fails the target.

6. Open Items
=============

- The figures are of the top's clock tree stage with estimated wires. They
  are to be taken again on the routed top's ``final.v`` and ``final.spef``
  (``CLOCK_TOP_STAGE=final``, the default). Only those figures count.
- ``tools/clock_levels.mk`` is not yet included by the Makefile, so the
  targets run with ``make -f tools/clock_levels.mk``.
- The SRAM clock pins stand 112 ps before the partition's register mean at
  SS, 80 ps at TT and 62 ps at FF. The specification asks for about 50 ps
  before the registers that launch the SRAM inputs, which is not checked
  here.
- The partition's crossing groups lie within 2 ps of the partition's whole
  register mean, from which its port budgets count, so the two are not told
  apart in the skew.

7. Routed Top
=============

``make clock-levels`` ran on the routed top of run top-route-01 (commit
72d31bb). TT and FF pass with all 32 crossings within 50 ps. SS fails on nine
crossings: the top's registers launch at a mean of 591.7 ps into the south
row's partitions, whose registers capture at 534 to 535 ps (-57.4 ps), and
capture at 595 to 596 ps from partition registers at 532 to 533 ps (+63.7 ps).
The top's register tree sits about 60 ps late against the trunks at SS, as
on the clock-tree stage, because repair after the tree raised the top's
register mean while the trunks were held.

8. Routed Top of top-route-11
=============================

With the trunks and the register tree balanced again after repair,
``make clock-levels`` on ``top-route-11`` passed at every corner, with all 32
crossings within 50 ps: -21.8 to +28.9 ps at SS, -37.8 to +39.1 ps at TT and
-48.2 to +46.6 ps at FF. The top's port registers stayed within their window
(19.7 ps worst on ``clk`` at FF against 47.1 ps). The trunks are balanced at
the slow corner only, so the FF figures lie close to the bound. On
``top-route-10`` FF had failed on the ring crossing out of ``u_tuple7``
(-52.9 ps).

On ``top-route-13``, the top on the partition with the frozen outline, all
32 crossings stayed within 50 ps at every corner: -13.2 to +22.6 ps at SS,
-18.1 to +25.0 ps at TT and -30.2 to +36.3 ps at FF.
