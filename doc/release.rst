.. ----------------------------------------------------------------------------
.. release.rst : release state of the megaflow cache
.. ----------------------------------------------------------------------------

==================================================
Harmony-MFC Megaflow Cache: Release State
==================================================

1. Release 1.3
==============

Release 1.3 keeps the frozen partition and top of releases 1.1 and 1.2,
file for file, and makes the late change again as an engineering change on
their signed-off databases, so that the changed partition's part of every
partition pin is within its port budget in flat timing, in all eight
placements. It is defined as the releases before it are: one ``make
signoff`` with the release bars from a clean checkout that gives SIGNOFF
PASS at every level, with every project check and flat timing of both
assemblies passing; ``make signoff`` now also judges the late change's
assembly on every pin.

Release 1.3 is commit ``35c331f``. Its release run (``runs/release-1.3.rst``,
section 6) took 126 minutes from a clean checkout and ended with status 0:
SIGNOFF PASS with the release bars at all four levels (29, 30, 30 and 31
checks, each compared with the record), with the power goals met
(partition 37.53 mW, top 327.38 mW, the late change's 38.35 and
333.98 mW), and every own check, flat timing of both assemblies with its
spoiled cases, the late change's assembly judged on every pin, the clock
check across the levels, the hold table, and the late change's rank check,
directed cases and outline check passing. The frozen levels are compared
with release 1.1's record run (commit ``5f97d08``) and the late change's
levels with their record runs of this release. The frozen levels' final DEF
and GDS files equal those that release 1.2's release run built, and with
them those of a clean checkout of release 1.1 (``46e1af0``). ``make handoff
HANDOFF_ECO=1`` built the hand-off views of all four levels from the run's
databases.

The table below gives what release 1.3 changes against release 1.2.

=============================  ================================================
item                           change
=============================  ================================================
flat timing                    judges the ring hops from one partition to the
                               next, which no run judged before, and lists
                               every pin's row
``make signoff``               judges the late change's assembly on every pin;
                               the step fails on release 1.2's databases
late change's partition        its route holds each ring and slot input's
                               share of hold, as flat timing counts it, to
                               15 ps and 5 ps; eight delay cells in front of
                               seven ring node registers
late change's assembly         made again on the new views
documents                      specification 9.3, integration notes 10,
                               verification notes
=============================  ================================================

The known weaknesses of release 1.3 are listed below.

- Judged on every pin (``make flat-timing-pins``, outside ``make
  signoff``), the frozen assembly still reads the frozen top's part of the
  hold of ``ring_in_data[24]`` into ``u_tuple0`` at -1.8 ps at FF.
- The late change's route holds the input shares on its own estimate of
  flat timing's split, which read up to 8.6 ps above flat timing on release
  1.2's layouts; flat timing on every pin is the judgement.
- The top's setup is +7.9 ps at SS at the command key inputs, where the
  fix stage's hold padding takes setup.
- Leakage recovery by threshold voltage was not run (0.66 mW of a
  partition's 37.53 mW).
- A clock gate held open changes only power, so no bench run or mutant can
  catch it.
- The late change's hash stage keeps +22.8 ps in the flow, not the 95 ps
  that the specification expected, and its route covers the whole south
  band, but for the wires it keeps.
- The top bounds the raw resets at 1.5 ns; the documents' reset figures rest
  on flat timing's measurement of the routed layout, which fails when a
  spread reaches the period, and not on a tighter constraint.

2. Release 1.2
==============

Release 1.2 keeps the frozen partition and top of release 1.1, file for
file, and makes the late change again as an engineering change on their
signed-off databases, with a seed matrix whose every group has full rank in
its sum with the bucket matrix (specification, section 13). It is defined
as releases 1.0 and 1.1 are: one ``make signoff`` with the release bars from
a clean checkout that gives SIGNOFF PASS at every level, with every project
check and flat timing of both assemblies passing.

Release 1.2 is commit ``ad9b182``. Its release run (``runs/release-1.2.rst``,
section 7) took 108 minutes from a clean checkout and ended with status 0:
SIGNOFF PASS with the release bars at all four levels (29, 30, 30 and 31
checks, each compared with the record), with the power goals met
(partition 37.53 mW, top 327.38 mW, the late change's 38.35 and
333.98 mW), and every own check, flat timing of both assemblies with its
spoiled cases, the clock check across the levels, the hold table, and the
late change's rank check, directed cases and outline check passing. The
frozen levels are compared with release 1.1's record run (commit
``5f97d08``) and the late change's levels with their record runs of this
release. The frozen levels' final DEF and GDS files equal those that a
clean checkout of release 1.1 (``46e1af0``) builds. ``make handoff
HANDOFF_ECO=1`` built the hand-off views of all four levels from the run's
databases.

The table below gives what release 1.2 changes against release 1.1.

=============================  ================================================
item                           change
=============================  ================================================
seed matrix                    every 8x8 group of ``SEED_ROWS`` and of
                               ``HASH_ROWS XOR SEED_ROWS`` has full rank; the
                               rank check tests both and fails on release
                               1.1's matrix; bench run ``seed_groups``
late change's partition        made again from the frozen partition; the
                               frozen wires of the port paths of ``slot_*``,
                               ``lookup_*``, ``check_status`` and of the scan
                               enable tree are kept
late change's assembly         made again on the new views; the step that
                               holds the top's part of hold buffers seven ring
                               inputs of ``u_tuple0``
flat timing                    measures the raw resets' offsets at every
                               synchronizer and judges their spread
documents                      reset figures (specification 6, interface 7.1,
                               integration notes 10.4); register fields,
                               ring master, clear walk, lookups after a
                               status, clocks, two instances
partition constraints          comment only
CI                             the late change's rank check and directed cases
=============================  ================================================

The known weaknesses of release 1.2 are listed below.

- Flat timing judges each group of partition pins on its path of least
  slack. Judged on every pin (``make flat-timing-pins`` and ``make
  eco-flat-timing-pins``, not steps of ``make signoff``), it finds the
  frozen top's part of the hold of ``ring_in_data[24]`` into ``u_tuple0``
  at -1.8 ps at FF, and the late change's partition's part of the hold of
  ``ring_in_addr[7]`` at -1.4 ps at FF, whose wire the change routes again
  (verification notes, known gaps).
- The top's setup is +7.9 ps at SS at the command key inputs, where the
  fix stage's hold padding takes setup.
- Leakage recovery by threshold voltage was not run (0.66 mW of a
  partition's 37.53 mW).
- A clock gate held open changes only power, so no bench run or mutant can
  catch it.
- The late change's hash stage keeps +22.8 ps in the flow, not the 95 ps
  that the specification expected, and its route covers the whole south
  band, but for the wires it keeps.
- The top bounds the raw resets at 1.5 ns; the documents' reset figures rest
  on flat timing's measurement of the routed layout, which fails when a
  spread reaches the period, and not on a tighter constraint.

3. Release 1.1
==============

Release 1.1 recovers power (specification, section 17) and keeps every
target of release 1.0. It is defined, as release 1.0 is, by one
``make signoff`` with the release bars from a clean checkout that gives
SIGNOFF PASS at every level with every project check passing, and with the
power goals met (40.0 mW a partition, 350.0 mW for the top with its eight
partitions). Sign-off's ``record`` check compares each level with
``runs/signoff.csv``, and ``signoff run`` refuses ``--record`` beside
``--release``, so the figures are first recorded by a run of their own.

Release 1.1 is commit ``46e1af0``. Its release run (``runs/release-1.1.rst``)
took 88 minutes from a clean checkout and ended with status 0: SIGNOFF PASS
with the release bars at all four levels (29, 30, 30 and 31 checks, each
compared with the record), with the power goals met (partition 37.53 mW,
top 327.38 mW, the late change's 38.30 and 333.61 mW), and every own check,
flat timing of both assemblies, the clock check across the levels and the
hold table passing. The figures it compared with are those of the record
run of commit ``5f97d08`` for three levels, and for the late change's
assembly those of its judgement after the step that holds the top's part
of hold at the partition inputs (commit ``0d987f4``), which cured a miss of
2.7 ps in its flat timing. ``make handoff HANDOFF_ECO=1`` built the
hand-off views of all four levels from the run's databases. Release 1.0
(commit ``628af82``) still builds.

The table below gives what release 1.1 changes against release 1.0.

=============================  ================================================
item                           change
=============================  ================================================
partition RTL                  a clock gate for each macro, key registers
                               gated on the slots that act in the partition
top RTL                        result link launch register and result port
                               entries behind clock gates
partition clock tree           each macro's gate ahead of its leaf buffer;
                               scan chains stitched again by clock leaf
top clock tree                 result port stage: gates on the root, other
                               registers behind a buffer and delay buffers
top floorplan                  a cell fed only by the stage that drives a
                               port stands with the stage
top fix stage                  19.2 ps more hold behind ``result_ready``; the
                               command outputs take only the margin; a
                               buffer beside the driver of a net over the
                               slew limit into a cell that the stage added
late change                    two sites of room beside each new cell, M2
                               and M4 capacity cut below the channel mouth;
                               the frozen check's exceptions rewritten; the
                               assembly buffers the top's side of partition
                               inputs whose top part of hold is under 5 ps
checks                         ``make hold-ends`` and its spoiled case;
                               ``make power-record`` and its spoiled case
=============================  ================================================

The known weaknesses of release 1.1 are listed below.

- Flat timing judges each group of partition pins on its path of least
  slack. Judged on every pin (``make flat-timing-pins`` and ``make
  eco-flat-timing-pins``, not steps of ``make signoff``), it finds the
  frozen top's part of the hold of ``ring_in_data[24]`` into ``u_tuple0``
  at -1.8 ps at FF, and the late change's partition's part of the setup of
  four ``slot_key`` pins at up to 2.6 ps over its 241 ps at SS
  (verification notes, known gaps).
- The top's setup is +7.9 ps at SS at the command key inputs, where the
  fix stage's hold padding takes setup (+28.3 ps in release 1.0).
- Leakage recovery by threshold voltage was not run (0.66 mW of a
  partition's 37.53 mW).
- A clock gate held open changes only power, so no bench run or mutant can
  catch it.
- The late change's hash stage keeps +26.6 ps in the flow, not the 95 ps
  that the specification expected, and its route covers the whole south
  band.

4. Release 1.0
==============

Release 1.0 is defined as a commit from whose clean checkout one
``make signoff`` with the release bars (``SIGNOFF_FLAGS=--release``, so that
every ``signoff run`` runs with ``--release``) gives SIGNOFF PASS at every
level, the late change's levels included, with every project check passing.
Release 1.0 is commit ``628af82``. Its release run (``runs/release-1.0.rst``)
took 121 minutes and ended with status 0. Three release runs before it,
of commits ``bce7f14``, ``4a2e01c`` and ``fc493e4``, built the same frozen
databases, file for file, with the late change's partition routed again
whole by a new global route. The first two failed only on the late change's
assembly. In the first, that assembly missed hold by 0.36 ps at FF on one
end. In the second, the assembly buffers that end (commit ``0372e65``) and
failed only the ``frozen`` check, whose netlist comparison did not yet
allow the buffer; commit ``fc493e4`` lists it with its reason. The third,
of ``fc493e4``, gave SIGNOFF PASS at all four levels and was release 1.0
until commit ``54c9dbc`` made the late change's partition route
incrementally. ``628af82`` adds to ``fc493e4`` only that route (its own
stage and route trials), the top's floorplan check as a step of
``make signoff``, and documents. CI passed on ``bce7f14``, on ``3f92806``
and on ``59a4dc7`` (10 of 10 steps, 8 minutes); its run on the commits
after ``628af82`` is given in the README.

5. Runs behind Release 1.0
==========================

The verdict of each level in the release run of ``628af82`` is given in the
table below.

======================  ================================================  =========================================
level                   layout                                            sign-off (``--release``)
======================  ================================================  =========================================
``tuple_engine``        te-route-07, rebuilt file for file                SIGNOFF PASS, 29 checks
``megaflow_cache``      top-route-19 with the fix stage, file for file    SIGNOFF PASS, 30 checks
``tuple_engine_eco``    the late change on the release partition,         SIGNOFF PASS, 30 checks
                        routed incrementally (run eco-te-07)
``megaflow_cache_eco``  the late change on the release top, with one      SIGNOFF PASS, 31 checks
                        hold buffer (run eco-top-07)
======================  ================================================  =========================================

The own checks of the same run passed: the top's floorplan check (and its
spoiled case failed), ``make checks`` (scan shift, four-state reset, SLVT
share, scan exception proof), flat timing of the frozen and of the late
change's assembly in all four sessions each, the clock check across the
levels at SS, TT and FF, and the outline check of the late change's
partition. ``make handoff HANDOFF_ECO=1`` then built the hand-off views of
all four levels from the run's databases.

6. Known Weaknesses of Release 1.0
==================================

- The top's tightest end is ``result_ready`` into the result port's output
  registers: hold +0.5 ps at FF in sign-off, with setup +52.4 ps at SS.
  The flow reads it 17 ps better, because the layout tool's extraction
  gives the long east clock trunk less coupling capacitance than sign-off's
  extraction, so the result port's capture clock arrives 16.5 ps earlier
  in the flow (``runs/top-hold-gap.rst``). A delay cell there costs three
  to four times as much at SS as it gains at FF (trial fx6 of
  ``runs/top-fix.rst``). The late change's assembly buffers the registers
  behind ``result_ready`` that the flow reads under 20 ps. The fix stage
  still repairs hold on the layout tool's extraction.
- The top's part of the slot crossings into the far columns keeps 27 ps of
  its 700 ps, the partition's 17 ps of its 241 ps (flat timing). The
  partition's part includes its input buffer, which slows behind the long
  wire drops to some slot pins; the top buffers pins whose edge at SS is
  over 140 ps.
- The repair on extracted wires of the route stage strings up buffers on
  one spot and takes delay cells as buffers; the top's fix stage takes them
  out afterwards (102 and 85 in the release run), so the route stage's own
  figures are not the final ones.
- The late change's partition is routed incrementally, but over the whole
  south band, where most of its logic stands: 4,882 frozen nets are routed
  again with the change's 2,532, and 2,895 keep their wires; sign-off finds
  6,160 nets whose wires differ from the frozen layout. A route limited to
  the channel mouth closed only with detours that left the hash stage at
  -67.9 ps (``runs/eco-partition.rst``). The hash stage keeps 29.3 ps rather
  than the 95 ps that the specification's late-change section expected.
- The late change's assembly holds by +1.6 ps at FF, inside the top
  (``u_destination_resolve.result_dest[6]`` into ``u_result_queue``); the
  flow reads +2.0 ps and repairs only ends that miss, besides those behind
  ``result_ready``.
- CI runs the partition's floorplan check but not the top's; ``make
  signoff`` runs both.
- Weaknesses of the bench and mutants are listed in the verification notes.
