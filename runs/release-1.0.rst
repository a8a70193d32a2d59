.. ----------------------------------------------------------------------------
.. release-1.0.rst : the release run, one make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==================================
Release Run 1.0
==================================

1. Runs
=======

A release run clones the commit into an empty folder, with ``build`` a new
link to an empty folder under ``/var/cache``, and builds and judges every
level with one command::

    make signoff CPUS=0-7 THREADS=4 SIGNOFF_FLAGS=--release

Every ``signoff run`` of that target therefore runs with ``--release``, whose
bars allow nothing open. Four such runs were made, starting on 24 and
25 December (times in UTC). All four built the frozen levels file for file
alike, so sections 2 and 3 hold for each. The first three also built the
late change's partition alike, routed again whole by a new global route;
the ECO assembly of the second and third runs has one hold buffer more than
that of the first, and is the same file for file in both (section 4). The
third run, of commit ``fc493e4``, gave SIGNOFF PASS at every level and was
release 1.0 until the late change's partition was routed incrementally
(commit ``54c9dbc``). The fourth run, of commit ``628af82``, builds the late
change with that route (section 5), gave SIGNOFF PASS at every level and is
release 1.0. The third and fourth runs ran with ``CPUS=8-14 SIGNOFF_JOBS=10``
and ``CPUS=0-14 SIGNOFF_JOBS=10`` in place of ``CPUS=0-7``, which set only
the cores and the number of sign-off checks run at once, not the flow's
thread count.

=========  ========  ========  ================================================
commit     start     minutes   result
=========  ========  ========  ================================================
bce7f14    22:59     199       status 2: ``megaflow_cache_eco`` missed hold by
                               0.36 ps at FF, every other level signed off
4a2e01c    03:01     189       status 2: ``megaflow_cache_eco`` failed its
                               ``frozen`` check on the hold buffer that
                               ``0372e65`` adds, every other level signed off
fc493e4    06:12     107       status 0: SIGNOFF PASS at all four levels,
                               every own check passed
628af82    09:40     121       status 0: SIGNOFF PASS at all four levels,
                               every own check passed; the late change
                               routed incrementally
=========  ========  ========  ================================================

Between the second and third runs, the second run's ECO assembly was judged
again, whole and with ``--release``, under the configuration of
``fc493e4`` (section 4). The fourth run shared the machine with a sign-off
of another checkout for its first 30 minutes.

2. Frozen levels
================

The partition came out the same as that of run ``te-route-07``, file for file
(``route.def``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``),
now from synthesis on. The top's ``route.def`` is that of ``top-route-19``,
built before from another checkout, and its ``fix.def``, ``final.def`` and
``final.v`` are those of trial fx5 of ``runs/top-fix.rst``, which ran on
other cores with the same thread count. The top therefore repeats file for
file too. Its fix stage took out 102 buffers in series, made 85 delay cells
plain buffers, put 45 buffers beside slow slot pins and 105 delay cells on
the ends that missed hold (237 cells changed, 548 nets routed again, 0 router
markers).

Sign-off lines of ``tuple_engine``::

    PASS  drc          3 of 3 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS tuple_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +25.7 ps at SS and hold +9.2 ps at FF.

Sign-off lines of ``megaflow_cache`` in the first run (the second gave the same
verdicts, with drc ending at 3,604 s)::

    PASS  lvs          7 of 7 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 1580 s
    PASS  slack        36 of 36 items passed, 1582 s
    PASS  clocks       16 of 16 items passed, 1928 s
    PASS  ir           2 of 2 items passed, 2020 s
    PASS  routing      6 of 6 items passed, 2507 s
    PASS  mutants      2 of 2 items passed, 2895 s
    PASS  drc          3 of 3 items passed, 3775 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS megaflow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +28.3 ps at SS and hold +0.5 ps at FF (``result_ready`` into
``u_result_port.result_data[0]``, the tightest end of the top at both
corners). 26,660 cells after routing; cell area 5,076.6 um2; power
380.96 mW on the workload.

3. Own checks
=============

The own checks gave the same lines in all three runs::

    PASS checks: scan shift, reset X, SLVT share and scan exceptions, each also failing on its case
    PASS slvt: tuple_engine 7.9%, megaflow_cache 28.4%, all 14.1% (limit 35%)
    PASS flat timing: SS.func SS.shift FF.func FF.shift
    PASS clock levels: SS TT FF

``make check-floorplan-megaflow_cache`` (utilization, channels, the M6 band,
pin sides and the top's cells by region) was not part of ``make signoff``
in the first three runs; run after the first release run on its top it
passed 23 checks on the floorplan and 30 on the placement, but its spoiled
case (a west-column register taken out of its group and moved east) passed
too. The check now takes any top register outside every region as a stray;
so changed, it passes on the release top and fails on the case (commit
``58c38d4``, ahead of the second run). Since commit ``11e1c9e`` it is a step
of ``make signoff``, and in the fourth run it gave::

    floorplan check passed: 23 checks
    floorplan check passed: 30 checks
    floorplan check, spoiled case: megaflow_cache tests/cases/floorplan_stray_cell.tcl
    floorplan check failed: 1 of 30 checks

The partition's floorplan check runs in CI.

Flat timing: setup +13.0 ps at SS and hold +8.5 ps (SS) and +10.1 ps (FF),
every crossing within its split; the crossing rows are the same as trial
fx5's (integration notes, section 11).

4. Late change, routed again whole
==================================

In the first three runs the late change's partition took the seed register and seeded hash as the
ECO script places them on the release partition (frozen cells locked, the
partition routed again whole): hash stage 32.9 ps after repair, setup
+15.7 ps at SS and hold +8.4 ps at FF in sign-off. ``make
eco-outline-tuple_engine`` proved the die and all 479 pin shapes unchanged,
and failed on its moved-pin case. Sign-off, in all three runs::

    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The assembly took the new views in all eight placements: 150 router markers
on the new abstract, 84 nets routed again, 0 markers.

In the first run (``bce7f14``) no cell was added, and the flow read no miss.
Sign-off::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00036 ns (at least 0), result_ready to
            u_result_port.result_data[0]$_SDFF_PP0_/D; 1 of 14071 endpoints miss
            fail hold/shift/FF: the same end
    SIGNOFF FAIL megaflow_cache_eco (not signed off): 30 passed; failed: slack

The flow had read that end at +16.6 ps at FF, with the fast library's
driver. The gap is traced in ``runs/top-hold-gap.rst``: 16.5 ps of it is the
layout tool's extraction of the east clock trunk. Commit ``0372e65`` puts one
BUFx2 ahead of each register behind ``result_ready`` whose hold the flow
reads under 20 ps.

In the second run (``4a2e01c``) the assembly added that buffer ahead of
``result_data[0]`` (1 cell added, 2 nets routed again), and hold passed, but
the ``frozen`` check, which keeps the top's netlist, failed on it::

    PASS  slack        36 of 36 items passed
    FAIL  frozen       6 of 7 items passed
            fail netlist: 2 changes: eco_hold_input1 (added),
            u_result_port.result_data[0]$_SDFF_PP0_ (... D=hold12100.Y ..., is ... D=eco_hold_input1.Y ...)
    SIGNOFF FAIL megaflow_cache_eco (not signed off): 30 passed; failed: frozen

Setup +16.3 ps at SS and hold +8.2 ps at FF. Commit ``fc493e4`` lists the hold
buffers and the result port registers behind ``result_ready`` under the
check's ``except``, with the reason. The second run's databases were then
judged again with that configuration (``signoff run --release``, whole, on
its own output folder):

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 1019 s
    PASS  slack        36 of 36 items passed, 1347 s
    PASS  routing      6 of 6 items passed, 2288 s
    PASS  mutants      2 of 2 items passed, 2964 s
    PASS  drc          3 of 3 items passed, 3829 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 64 minutes. The third run (``fc493e4``) built that assembly file for
file again and gave the same verdict from one ``make signoff``::

    PASS  frozen       8 of 8 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  slack        36 of 36 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1479 s
    PASS  routing      6 of 6 items passed, 1592 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` ended with status 0.

Flat timing of the late change's assembly passed in all four sessions in
all three runs: setup +16.7 ps at SS, hold +7.6 ps (SS) and +10.0 ps (FF); the
slot crossing into ``u_tuple7`` took 657.8 ps on the top's side and
225.0 ps on the partition's.

5. Late change, routed incrementally
====================================

In the fourth run (``628af82``) the late change's partition took the route
stage of commit ``54c9dbc`` (``runs/eco-partition.rst``): the change's 2,532
nets and the 4,882 frozen nets of the south band and the channel mouth were
routed again, with global routing capacity cut over ``u_way1_low``, and the
first detailed route left 0 markers. Hash stage +29.3 ps after repair, setup
+22.2 ps at SS and hold +8.0 ps at FF in sign-off. Every file of the
partition (``placed.def``, ``route.def``, ``final.def``, ``final.v``,
``final.spef``, ``final.gds``) equals that of run eco-te-07, and every file of
the assembly (``route.def``, ``final.def``, ``final.v``, ``final.gds``) that
of run eco-top-07. The outline check proved the die and all 479 pin shapes
unchanged, and failed on its moved-pin case. Sign-off::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 61 s
    PASS  frozen       7 of 7 items passed, 61 s
    PASS  routing      6 of 6 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 96 s
    PASS  drc          3 of 3 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The assembly took the new views in all eight placements: 114 router markers
on the new abstract, 68 nets routed again, 0 markers, and one hold buffer
ahead of ``u_result_port.result_data[0]`` (1 cell added, 2 nets routed
again). Sign-off, with setup +26.4 ps at SS and hold +1.6 ps at FF
(``u_destination_resolve.result_dest[6]`` into
``u_result_queue.g_entry[1].entry_register[6]``, inside the top)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 274 s
    PASS  slack        36 of 36 items passed, 757 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  lvs          7 of 7 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  routing      6 of 6 items passed, 1996 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing of that assembly passed in all four sessions: setup +13.3 ps at
SS, hold +8.9 ps (SS) and +2.0 ps (FF); the slot crossing into ``u_tuple7``
took 665.8 ps on the top's side and 226.5 ps on the partition's.
``make signoff`` ended with status 0 after 121 minutes. Then
``make handoff HANDOFF_ECO=1`` on the same checkout and databases built the
11 hand-off views of each of the four levels in 48 seconds.

6. Not checked
==============

The rule deck ran on the windows that sign-off draws, not the whole die.
The mutants that survive are listed in the verification notes. The top's
floorplan check was a step of ``make signoff`` only in the fourth run; it
ran apart on the tops of the first and third runs, and passed on the third
(23 and 30 checks, the spoiled case failing).
