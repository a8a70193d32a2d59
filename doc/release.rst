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
Release 1.0 is commit ``fc493e4``. Its release run (``runs/release-1.0.rst``)
took 107 minutes and ended with status 0. Two release runs before it, of
commits ``bce7f14`` and ``4a2e01c``, built the same frozen databases and the
same late change's partition, file for file, and failed only on the late
change's assembly. In the first, that assembly missed hold by 0.36 ps at FF
on one end. In the second, the assembly buffers that end (commit
``0372e65``) and failed only the ``frozen`` check, whose netlist comparison
did not yet allow the buffer. Commit ``fc493e4`` lists it with its reason.
CI passed on ``bce7f14``, on ``3f92806`` and on ``59a4dc7`` (10 of 10
steps, 8 minutes). The one commit after that changes only this document.

2. Runs behind it
=================

The verdict of each level in the release run of ``fc493e4`` is given in the
table below.

======================  =============================================  =========================================
level                   layout                                          sign-off (``--release``)
======================  =============================================  =========================================
``tuple_engine``        te-route-07, rebuilt file for file              SIGNOFF PASS, 29 checks
``megaflow_cache``      top-route-19 with the fix stage, file for file  SIGNOFF PASS, 30 checks
``tuple_engine_eco``    the late change on the release partition        SIGNOFF PASS, 30 checks
``megaflow_cache_eco``  the late change on the release top, with one    SIGNOFF PASS, 31 checks
                        hold buffer
======================  =============================================  =========================================

The own checks of the same run passed: ``make checks`` (scan shift,
four-state reset, SLVT share, scan exception proof), flat timing of the
frozen and of the late change's assembly in all four sessions each, the
clock check across the levels at SS, TT and FF, and the outline check of the
late change's partition.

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
- The late change's partition is routed again whole after the incremental
  route failed, so its frozen wires move (outline and pins do not), and its
  hash stage keeps 32.9 ps rather than the 95 ps that the specification's
  late-change section expected.
- Weaknesses of the bench and mutants are listed in the verification notes.
