.. ----------------------------------------------------------------------------
.. release-1.0.rst : the release run, one make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==================================
Release Run 1.0
==================================

1. Run
======

The release commit ``bce7f14`` was cloned into an empty folder, with
``build`` a new link to an empty folder under ``/var/cache``, and one command
built and judged every level::

    make signoff CPUS=0-7 THREADS=4 SIGNOFF_FLAGS=--release

Every ``signoff run`` of that target therefore ran with ``--release``, whose
bars allow nothing open. The run started at 22:59 and ended after 199
minutes (UTC). It ended with status 2: every level but the late change's
assembly signed off (section 4).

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

Sign-off lines of ``megaflow_cache``::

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

The own checks of the same run::

    PASS checks: scan shift, reset X, SLVT share and scan exceptions, each also failing on its case
    PASS slvt: tuple_engine 7.9%, megaflow_cache 28.4%, all 14.1% (limit 35%)
    PASS flat timing: SS.func SS.shift FF.func FF.shift
    PASS clock levels: SS TT FF

``make check-floorplan-megaflow_cache`` (utilization, channels, the M6 band,
pin sides and the top's cells by region) is not part of ``make signoff``;
run afterwards on the release run's top it passed 23 checks on the
floorplan and 30 on the placement, but its spoiled case (a west-column
register taken out of its group and moved east) passed too. The check now
takes any top register outside every region as a stray; so changed, it
passes on the release top and fails on the case (commit after ``b905f68``).
The partition's floorplan check runs in CI.

Flat timing: setup +13.0 ps at SS and hold +8.5 ps (SS) and +10.1 ps (FF),
every crossing within its split; the crossing rows are the same as trial
fx5's (integration notes, section 11).

4. Late change
==============

The late change's partition took the seed register and seeded hash as the
ECO script places them on the release partition (frozen cells locked, the
partition routed again whole): hash stage 32.9 ps after repair, setup
+15.7 ps at SS and hold +8.4 ps at FF in sign-off. ``make
eco-outline-tuple_engine`` proved the die and all 479 pin shapes unchanged,
and failed on its moved-pin case. Sign-off::

    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The assembly took the new views in all eight placements: 150 router markers
on the new abstract, 84 nets routed again, 0 markers, no cell added, and the
flow read no miss. Sign-off::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00036 ns (at least 0), result_ready to
            u_result_port.result_data[0]$_SDFF_PP0_/D; 1 of 14071 endpoints miss
            fail hold/shift/FF: the same end
    SIGNOFF FAIL megaflow_cache_eco (not signed off): 30 passed; failed: slack

Setup +16.3 ps at SS. Flat timing of the late change's assembly passed in
all four sessions: setup +16.7 ps at SS, hold +7.6 ps (SS) and +10.0 ps
(FF); the slot crossing into ``u_tuple7`` took 657.8 ps on the top's side
and 225.0 ps on the partition's.

``make signoff`` therefore ended with status 2, and release 1.0 was not
made from this run.

After the run
-------------

The flow read that end at +16.6 ps at FF, with the fast library's driver,
against sign-off's -0.36 ps. The ECO assembly now puts one BUFx2 ahead of
each register behind ``result_ready`` whose hold the flow reads under
20 ps (commit ``0372e65``). Rebuilt from the release run's databases
(1 cell added, 2 nets routed again), it gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

with setup +16.3 ps at SS and hold +8.2 ps at FF. Only these two checks
and flat timing (section 5) ran on it: no whole sign-off and no release
run of that commit was made.

5. Not checked
==============

Flat timing of the mended ECO assembly (commit ``0372e65``, rebuilt from the
release run's databases) passed in all four sessions (setup +16.7 ps at SS, hold +7.6 ps at SS and
+10.0 ps at FF). Its other sign-off
checks, and a release run of that commit, were not run. The rule deck ran
on the windows that sign-off draws, not the whole die. The mutants that
survive are listed in the verification notes.
