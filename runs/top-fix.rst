.. ----------------------------------------------------------------------------
.. top-fix.rst : the fix stage on the routed top, trials fx1 to fx6
.. ----------------------------------------------------------------------------

=====================================
Top Fix Stage: Crossings and Hold
=====================================

1. Cause
========

The whole sign-off of ``top-route-19`` with its first fix stage missed hold
by 1.2 ps at FF on ``result_ready`` into the result port, and flat timing of
the same layout failed in every session (``top-route-17.rst``, section 3).
Reading the failing paths gave four causes:

- The repair on extracted wires of the route stage buffers nets into or over
  the partitions for sharper edges (5,543 buffers in its rounds), and each
  round put another buffer ahead of the last one on the same spot. The
  results of ``u_tuple6`` crossed 17 BUFx2 with no wire between them
  (300 ps at SS), a slot wire into ``u_tuple7`` seven (190 ps). Its setup
  repair also took the hold cells as plain buffers: 85 of them, 83 ps at SS
  for one HB2xp67 on a slot wire into ``u_tuple3``.
- With both corners loaded, the SDC's driving cell keeps the slow library's
  delay at FF too. Sign-off, one corner at a time, reads an input's edge
  from the fast library, so ``result_ready`` arrived later in the flow than
  in sign-off. The reference pin that the SDC's helper picks for both
  corners is not the cause: it came 0.6 ps from the FF mean (trial fx1).
- The top's hold on its side of the crossings was held to extra
  uncertainty that fell short of the partition's part at SS, and the nets
  into the nearest partitions are held trunk nets, which no repair pads.
- Flat timing split each crossing against the clock of the one register at
  the end of the path. The partition's constraints measure its port budgets
  from its mean register arrival, and its ingress registers come up to 42 ps
  before that mean at SS, so the partition's own skew was charged to the
  top. The split now counts from the partition instance's mean
  (``flat-timing.rst``, section 1).

2. Trials
=========

Each trial ran the fix stage of the working tree on the routed database of
``top-route-19`` (``route.odb``, partition ``te-route-07``), then the final
stage and flat timing. Trials fx2, fx5 (fix stage only) ran on other cores
than the rest, with the same thread count.

=====  ================================================  ==========================================
trial  fix stage                                         result
=====  ================================================  ==========================================
fx1    102 buffers in series taken out, 85 hold cells    441 delay cells, 529 cells changed, 0
       made plain buffers; budget extras 85 (results),   router markers; flat SS setup -3.3 ps on
       45 (slot), 55 (ring) ps; clk outputs 60 ps more   ``status_code[1]`` (a delay cell from the
       hold; held nets into partitions released for the  outputs' extra); by the register's clock the
       repair                                            top's part into ``u_tuple3`` 719.8 ps; by
                                                         the partition's mean the partition's part
                                                         into ``u_tuple5`` 248.3 ps against 241
fx2    as fx1, with the fast library's driver in place   439 delay cells; 1,352 router markers in the
       of the reference gap                              west column after the router's rounds
fx3    budget extras 45, 50, 55 ps from the partition's  105 delay cells, 191 cells changed, 0
       part by its mean; outputs 50 ps; router called    markers; flat timing passes but for the
       again while markers remain                        partition's part into ``u_tuple6`` (243.0
                                                         ps against 241), behind a slow edge at its
                                                         pin
fx4    a buffer beside each slot pin with an edge over   332 pin buffers; flat: the top's part into
       90 ps at SS                                       ``u_tuple7`` 718.3 ps against 700
fx5    the same over 140 ps                              45 pin buffers, 237 cells changed, 0 markers;
                                                         flat timing passes in all four sessions;
                                                         sign-off slack, electrical and clocks pass,
                                                         hold +0.5 ps at FF on ``result_ready``
fx6    the registers behind ``result_ready`` 12 ps more  179 delay cells, 310 cells changed, 0
       hold                                              markers; flat SS setup -18.1 ps on
                                                         ``result_ready`` into
                                                         ``u_result_port.result_data[0]``, behind a
                                                         new delay cell of 56 ps at SS; taken back
=====  ================================================  ==========================================

The fix stage of the release commit is that of fx5. Its whole sign-off is
that of the release run (``release-1.0.rst``). ``result_ready`` into
``result_data[0]`` is the tightest path of the top at both corners: hold
+0.5 ps at FF in sign-off, and a delay cell that repair takes for a few ps
of hold at FF costs three to four times that at SS.

3. Sign-off lines of fx5
========================

``signoff run --only slack,electrical,clocks,routing`` on fx5 (20 minutes) gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row megaflow_cache:slack: remove the row
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

The one failing item was the pending row itself: every slack item passed,
hold +0.5 ps at FF (``result_ready`` to ``u_result_port.result_data[0]``),
+22.6 ps at SS and +18.1 ps at TT. The row was removed.

4. Not checked
==============

The trials ran no rule deck, LVS or IR check, and fx1 to fx4 and fx6 no
sign-off at all; the release run runs every check.
