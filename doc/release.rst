.. ----------------------------------------------------------------------------
.. release.rst : release state of the megaflow cache
.. ----------------------------------------------------------------------------

==================================================
Harmony-MFC Megaflow Cache: Release 1.0 State
==================================================

1. Release 1.0
==============

Release 1.0 is defined as a commit from whose clean checkout one
``make signoff`` gives SIGNOFF PASS at every level, the late change's levels
included, with every project check passing, and ``signoff run --release``
passing on each configuration. That release has not been made. The
candidate below is the last layout of each level with its whole sign-off,
and the hand-off views are built from it.

2. Candidate
============

The candidate's runs are given in the table below, with the sign-off
verdict of each level. The commit is the one that the README names for its
figures.

======================  =================================  ===============================
level                   run                                sign-off
======================  =================================  ===============================
``tuple_engine``        te-route-07                        SIGNOFF PASS, 28 checks
``megaflow_cache``      top-route-19 with its fix stage    SIGNOFF OPEN, 28 checks, hold open
``tuple_engine_eco``    eco-partition on te-route-07       SIGNOFF PASS, 29 checks
``megaflow_cache_eco``  eco-assembly on top-route-19       SIGNOFF PASS, 30 checks
======================  =================================  ===============================

``signoff run --release`` was not run: its bars allow nothing open, and the
top's hold item stands open. A whole ``make signoff`` from a clean checkout
was not run either. Each level was built and judged whole from the same
committed scripts, the frozen partition four times with the same layout,
file for file.

3. Known Weaknesses
===================

- Top hold at FF is 1.2 ps short on ``result_ready`` into the result port's
  output registers. Sign-off reads that input about 12 ps worse than the
  flow, whose multi-corner session takes the port's reference arrival
  differently.
- Flat timing fails: hold by 7.4 ps at FF on the ``cmd_ready`` output, and
  the split of the crossings between the levels. The top's part of the slot
  crossings into the far columns is up to 766 ps against its 700 ps, its
  part of the results of ``u_tuple6`` 825 ps, behind a chain of buffers that
  the repair on extracted wires strung up, and its hold part of the
  crossings nearest the west column up to 24 ps short. The whole paths meet
  setup at SS.
- The late change's partition was routed again whole after the
  incremental route failed, so its frozen wires moved (outline and pins did
  not), and its hash stage keeps 32.9 ps rather than the 95 ps that the
  specification's late-change section expected.
- The repair on extracted wires can string buffers with no wire between
  them (up to 17) on the results entering the west column. No fix has been
  found that keeps its slew and hold work.
- Weaknesses of the bench and mutants are listed in the verification notes.
