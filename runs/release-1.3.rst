.. ----------------------------------------------------------------------------
.. release-1.3.rst : input hold shares of the late change, record and release runs
.. ----------------------------------------------------------------------------

===================================================================
Input Hold Shares of the Late Change and the Runs of Release 1.3
===================================================================

1. Changes
==========

Release 1.3 keeps the frozen partition and top of releases 1.1 and 1.2 and
makes the late change again, as an engineering change on their signed-off
databases, so that the changed partition's part of every partition pin is
within its port budget in flat timing. Release 1.2's change left the
partition's part of the hold of ``ring_in_addr[7]`` into ``u_tuple0`` at
-1.4 ps at FF, which only flat timing judged on every pin showed, and that
judgement was not a step of ``make signoff``.

=====================================  ==================================================
item                                   change
=====================================  ==================================================
flat timing                            judges the ring hops between partitions, which
                                       it judged nowhere before, and lists every pin's
                                       row (section 2)
``make signoff``                       judges the late change's assembly on every pin
                                       (``make eco-flat-timing-pins``, section 2)
late change's partition                its route stage holds each ring and slot input's
                                       share of hold, counted as flat timing counts it,
                                       to a margin (section 3)
late change's assembly                 made again on the new views (section 4)
documents                              specification 9.3, integration notes 10,
                                       verification notes
=====================================  ==================================================

2. Flat Timing on Every Pin
===========================

Flat timing splits each crossing at the first cell pin inside the partition
and counts the partition's share from the instance's mean register clock
arrival at the corner, the reference of the partition's port constraints.
By default each group of pins of a budget (such as ``ring_in_*`` of one
instance) is judged on its path of least slack; ``make
eco-flat-timing-pins`` judges every pin on its own path and is now a step
of ``make signoff``, after ``make eco-flat-timing``. The frozen assembly's
judgement on every pin stays outside ``make signoff``, since it fails on
the frozen top's listed part of ``ring_in_data[24]`` (section 8).

Run on the databases of release 1.2's release run (a copy of the build of
``ad9b182``), the step fails at FF in both modes, on one of the 6,896 pin checks
of a session:

::

    fail: u_tuple0/ring_in_addr[7] hold: top 130.6 ps against 0.0, partition -1.4 ps against 0.0
    flat timing FF func: failed, 1 findings
    flat timing FF shift: failed, 1 findings
    FAIL flat timing: see build/megaflow_cache_eco/flat_timing_pins/*/flat.log

Until now flat timing took the other side of a partition input only from
top registers, and of an output only to them. The ring inputs of
``u_tuple1`` to ``u_tuple7`` are driven by the ring output of the partition
before, over top wires alone, so they read "no register path" and were
judged nowhere, in any of the eight placements but ``u_tuple0``. The other
side is now every register outside the instance; on a ring hop it holds the
upstream partition's part and the top's wires. Each session gains 28
crossing checks (80 in place of 52). On release 1.2's databases all of them
pass in both assemblies, and the step fails on the same single pin. The
least partition share of a hop input at FF is 6.9 ps in the late change's
assembly and 8.4 ps in the frozen one, both ``u_tuple4/ring_in_addr[7]``,
whose ring input comes from ``u_tuple3`` across the die. The scan chain
ends still read "no register path": each partition's chains start and end at
top ports.

3. Late Change's Partition
==========================

Cause
-----

The change routes the frozen nets of the south band again, but keeps the
frozen wires of the slot and result port paths and of the scan enable tree
(release 1.2, ``runs/release-1.2.rst``, section 3). The ring inputs' wires
are routed again. Timed alone at FF, with no driving cell at the pins, the
hold path of ``ring_in_addr[7]`` reads as below (ps).

=======================================  ==========  ============  =============
item                                     frozen      release 1.2   release 1.3
=======================================  ==========  ============  =============
slew at ``rebuffer110/A``                133.1       93.4          as 1.2
``rebuffer110`` delay                    31.9        28.1          as 1.2
capture clock after the mean             12.5        13.2          as 1.2
partition's part, alone                  9.1         4.5           not timed
partition's part, flat (``u_tuple0``)    2.2         -1.4          13.3
=======================================  ==========  ============  =============

The pin's wire to its first cell is routed again shorter (24.8 fF against
26.0 fF), and the edge at the first cell is faster, so the cell gives 3.8 ps
less delay; the wire itself counts to the top. The change's other wires move the capture
register's clock 0.7 ps further after the mean. Flat timing reads the part
5.9 ps lower again than the partition alone, because in ``u_tuple0`` the
ring slave at the top launches on a clock path that shares nothing with the
partition's registers, and the capture clock's late derate covers its whole
path through the top's ``ring_clk`` trunk. The frozen partition itself had
only 2.2 ps there. Those 5.9 ps are the derate on the top's clock path that
the present reference puts in the partition's share (design review, row
R22); with a reference that gives it to the top, not made in this release,
the delay cells below would have to be read again path by path.

Gap between the flow and flat timing
------------------------------------

The route stage now measures, for the worst path from each ring and slot
input into each register, at both corners, the partition's part of hold as
flat timing counts it: the path's slack less the delay from the input
delay's reference to the first cell pin. On release 1.2's layouts, against
flat timing's least value over the eight placements, the flow's estimate
read as below (ps, FF, flat less flow).

===============  =============  =============
inputs           frozen         release 1.2
===============  =============  =============
``ring_in_*``    -8.6 to +4.2   -8.1 to +4.7
``slot_*``       -0.3 to +10.9  -1.3 to +10.0
===============  =============  =============

Ring inputs therefore keep a margin of 15 ps in the flow, and slot inputs,
whose setup share is close to its 241 ps, keep 5 ps. Inside the partition a
ring input's setup takes at most 629 ps of its 1,000 ps at SS (flat
timing, ``u_tuple4``). An endpoint short of
its margin gets BUFx2 cells in front of its data pin, one for each 8 ps
missing; only these are legalized, and the nets whose pins changed are
routed again while every other wire stays. The round repeats on a new
extraction, three times at most, after which the stage fails.

Run eco13-1
-----------

Same placed database as release 1.2 (thread count 8), same route and repair.
The share step found seven ring node registers short and added eight cells
in one round; the detailed route left 0 markers.

::

    eco: 8 delay cells in front of 7 endpoints short of their input hold share
    eco: input hold shares, round 1, setup 21.6 ps, hash stage 22.8 ps, hold 10.1 ps
    eco: least input hold share of ring_in_*: 16.0 ps at ring_in_addr[9], fast
    eco: least input hold share of slot_*: 10.9 ps at slot_action[17], fast

==========================  ==============  ==============
figure                      release 1.2     release 1.3
==========================  ==============  ==============
cells added by the change   1,985           1,993
flow setup, SS              +21.6 ps        +21.6 ps
hash stage, SS              +22.8 ps        +22.8 ps
flow hold                   +10.1 ps        +10.1 ps
least ring input share      5.2 ps          16.0 ps
least slot input share      10.9 ps         10.9 ps
==========================  ==============  ==============

Sign-off passes every check (30), as does the outline check (die and 479
pin shapes as frozen), which fails on its spoiled case. Setup +24.6 ps and
hold +8.7 ps are those of release 1.2.

4. Late Change's Assembly
=========================

Run eco13-top reads the frozen top onto eco13-1's abstract and views, as in
release 1.2. The step that holds the top's part of hold adds 11 buffers on
ring inputs of ``u_tuple0`` and routes 19 nets again; the least top part at
FF is +6.6 ps after the route. Flat timing, on each group's path of least
slack and on every pin, passes all four sessions:

::

    flat: setup  wns     21.6 ps  tns        0.0 ps        (SS func)
    flat: hold   wns      7.7 ps  tns        0.0 ps        (FF func)
    flat timing FF func: passed, 80 crossing checks
    PASS flat timing: SS.func SS.shift FF.func FF.shift    (every pin)

The least partition parts, at the sessions where they are least (ps):

=====================================  ===========  ==============  ==============
part                                   budget       release 1.2     release 1.3
=====================================  ===========  ==============  ==============
``ring_in_*`` hold, ``u_tuple0``, FF   0 or more    -1.4            13.3
``ring_in_*`` hold, hop, FF            0 or more    6.9             19.9
``slot_*`` hold, FF                    0 or more    11.2            11.2
``lookup_*``, ``check_status`` hold    0 or more    11.9            11.9
``slot_*`` setup, SS                   241 at most  238.2           238.2
=====================================  ===========  ==============  ==============

The slot bus's setup part of 238.2 ps is ``u_tuple6/slot_key[83]``, in the
frozen assembly 220.3 ps; its wire is one that the change keeps, and its
part is as release 1.2 left it. A ring input's setup part is at most
628.8 ps of its 1,000 ps at SS (``u_tuple4/ring_in_addr[14]``, a hop). The
reset measurement reads as in release 1.2, within 0.1 ps.

5. Record Runs
==============

The late change's two levels were recorded in this build with ``signoff
run CONFIG --record``, the partition first and then the assembly:

======================  ============  ========  ========  ==========  =========
level                   verdict       setup SS  hold FF   power TT    checks
======================  ============  ========  ========  ==========  =========
``tuple_engine_eco``    SIGNOFF PASS  +24.6 ps  +8.7 ps   38.35 mW    29
``megaflow_cache_eco``  SIGNOFF PASS  +6.4 ps   +10.6 ps  333.98 mW   30
======================  ============  ========  ========  ==========  =========

Against release 1.2's records only the partition's cell area (+0.58 um2),
wire length (+5 um) and power (+0.9 uW) and the assembly's power
(+0.008 mW) moved.

6. Release Run
==============

The release run, of commit ``35c331f``, ran from a clean clone into an
empty build folder, with the locked limits beside the checkout::

    make signoff CPUS=4-14 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

It started at 14:57 UTC on 26 December, shared the machine with a CI run
for its first 18 minutes, and ended with status 0 after 126 minutes:

::

    SIGNOFF PASS tuple_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS checks: scan shift, reset X, SLVT share and scan exceptions, each also failing on its case
    PASS flat timing: SS.func SS.shift FF.func FF.shift                      (frozen assembly)
    PASS flat timing, tight reset spread: the run fails on it
    PASS clock levels: SS TT FF
    eco: directed cases match the generator
    outline check passed: die and 479 pin shapes as frozen
    PASS flat timing: SS.func SS.shift FF.func FF.shift                      (late change's assembly)
    PASS flat timing: SS.func SS.shift FF.func FF.shift                      (the same, every pin)

Every level's ``record`` check passed, and the timing and power figures
equal the record's:

======================  ========  ========  ==========  ========================
level                   setup SS  hold FF   power TT    coverage, mutants
======================  ========  ========  ==========  ========================
``tuple_engine``        +29.5 ps  +7.0 ps   37.53 mW    100/100%, 93/90%
``megaflow_cache``      +7.9 ps   +10.5 ps  327.38 mW   99.8/99.5%, 93/95%
``tuple_engine_eco``    +24.6 ps  +8.7 ps   38.35 mW    100/100%, 93/90%
``megaflow_cache_eco``  +6.4 ps   +10.6 ps  333.98 mW   99.8/99.5%, 97/95%
======================  ========  ========  ==========  ========================

The frozen top's mutant score is 93.3% where release 1.2's run read
96.7%: with the same RTL and bench, sign-off counted mutant 18, the result
link's clock gate held open (``megaflow_cache.sv`` line 597), a survivor,
where release 1.2's run had set it aside by rule and drawn another. It
changes power only (verification notes, section 3).

The final DEF and GDS files of the late change's levels equal those of the
record runs' build, and those of the frozen levels equal what release
1.2's release run built, which equal what a clean checkout of release 1.1
(``46e1af0``) builds. Every session of each flat timing made 80 crossing
checks. Flat timing of the frozen assembly reads setup +27.8 ps and hold
+3.3 ps, and of the late change's assembly setup +21.6 ps at SS and hold
+7.7 ps at FF, as in release 1.2; its per-pin rows equal those of the
record runs' build. The reset figures are those of release 1.2 (section 5
of ``runs/release-1.2.rst``). ``make handoff HANDOFF_ECO=1`` then built
the hand-off views of all four levels from the run's databases.

7. Open Items
=============

- The frozen assembly, judged on every pin (``make flat-timing-pins``,
  outside ``make signoff``), still reads the frozen top's part of the hold
  of ``ring_in_data[24]`` into ``u_tuple0`` at -1.8 ps at FF.
- The flow's estimate of an input's share differs from flat timing's by up
  to 8.6 ps on these layouts; the margins rest on that measured gap, and
  flat timing on every pin is the judgement.
- The reference of a share is still the instance's mean register arrival,
  so the derate on the top's clock path to a partition falls in the
  partition's share; no step compares the partition's own share with the
  place's; and the driver of a partition input is not fixed before hold
  repair (design review, rows R22 to R24 and R26).
- The top keeps its 1.5 ns bound on the raw resets; the late change's hash
  stage keeps +22.8 ps in the flow, not 95 ps.
