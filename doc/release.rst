.. ----------------------------------------------------------------------------
.. release.rst : release state of the megaflow cache
.. ----------------------------------------------------------------------------

==================================================
Harmony-MFC Megaflow Cache: Release 1.0 State
==================================================

1. Release 1.0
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

2. Runs behind it
=================

The verdict of each level in the release run of ``628af82`` is given in the
table below.

======================  =============================================  =========================================
level                   layout                                          sign-off (``--release``)
======================  =============================================  =========================================
``tuple_engine``        te-route-07, rebuilt file for file              SIGNOFF PASS, 29 checks
``megaflow_cache``      top-route-19 with the fix stage, file for file  SIGNOFF PASS, 30 checks
``tuple_engine_eco``    the late change on the release partition,       SIGNOFF PASS, 30 checks
                        routed incrementally (run eco-te-07)
``megaflow_cache_eco``  the late change on the release top, with one    SIGNOFF PASS, 31 checks
                        hold buffer (run eco-top-07)
======================  =============================================  =========================================

The own checks of the same run passed: the top's floorplan check (and its
spoiled case failed), ``make checks`` (scan shift, four-state reset, SLVT
share, scan exception proof), flat timing of the frozen and of the late
change's assembly in all four sessions each, the clock check across the
levels at SS, TT and FF, and the outline check of the late change's
partition. ``make handoff HANDOFF_ECO=1`` then built the hand-off views of
all four levels from the run's databases.

3. Known Weaknesses
===================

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
