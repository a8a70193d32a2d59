.. ----------------------------------------------------------------------------
.. top-route-17.rst : top routes with the result port stage
.. ----------------------------------------------------------------------------

=========================================
Top Route: Result Port Stage and Closure
=========================================

1. Cause
========

The whole sign-off of ``top-route-13`` failed on setup of the result
interface, slew on held trunk nets, IR drop inside two partitions and
112 end-of-line markers at partition pins, and flat timing put the top's part
of the slot crossings over its 700 ps. The runs below took the fixes one
class at a time, each judged by the flow's last report, sign-off and flat
timing. All are on the partition of run ``te-route-07``, which the flow
rebuilt three times from its clock tree on with the same result, file for
file (``final.odb``, ``final.def``, ``final.v``, ``final.spef``).

2. Runs
=======

The table below gives each run's change and what judged it.

============  ==============================================  ==============================================
run           change                                          result
============  ==============================================  ==============================================
top-route-14  trunk repeaters split per pitch from a slew     flow setup -46.2 ps (``result_ready`` only);
              estimate; port buffers restored; hold margin    flat SS: slot bus into ``u_tuple3`` and
              16 ps after routing                             ``u_tuple7`` -57.3 and -52.3 ps, 380 ps of it
                                                              in weak buffers before the first column
top-route-15  result port stage at the east edge; slot bus    flow setup +6.3 ps, hold +14.0/+9.0 ps;
              from the column's edge                          sign-off: LVS 3 shorts between top trunk
                                                              nets, port skew 48.0 (TT) and 51.6 ps (FF)
                                                              on the stage, clock slew 62.6 ps at TT
top-route-16  M7 pair on each partition's middle, M8 and M9   flow setup +1.7 ps; sign-off (slack,
              at 10.8 um                                      electrical and IR only): IR passes, setup
                                                              -24.2 ps on the credit into the slot
                                                              arbiter's owed count, against the flow's
                                                              +1.7 ps
top-route-17  open pin shapes drawn as pin geometry; clock    flow setup +26.2 ps, hold +19.6/+11.7 ps;
              leaves sized for slew; credit chain SLVT and    sign-off: LVS, routing rules, IR, slack
              ended at the column's edge; 25 ps setup margin  (setup +19.1 ps at SS, hold +3.7 ps at FF)
              in the repair on extracted wires                and clock slew pass; port skew 48.0, 55.9
                                                              and 60.4 ps (SS, TT, FF); one pin at 326 ps
top-route-18  SLVT slot and result repeaters; stage clock     flow setup +20.8 ps; flat timing: setup
              aimed 45 ps ahead of the column; link and       -3.3 ps at SS (status_valid), 17 BUFx2 strung
              credit repeaters kept short of their aim;       up with no wire between them on the results
              10% slew margin in the repair on extracted      of u_tuple6 and u_tuple7; stage 45.9 ps
              wires                                           early at SS (window 47.1); sign-off stopped
top-route-19  no slew margin; stage aimed 30 ps ahead; the    flow setup +26.0 ps, hold +22.1/+6.4 ps;
              top pads its own side of the partition          sign-off: LVS, routing rules, IR, clocks and
              crossings in its hold repairs; GDS without      port skew pass; 9 pins up to 367 ps at SS on
              timestamps                                      the scan_en tree, hold -1.5 ps at FF on
                                                              ``result_ready``
fix stage     on top-route-19's routed database: drivers of   2 drivers made larger, 21 cells changed or
              pins over 300 ps made larger, ends that miss    added, 42 nets routed again, 0 router
              hold padded, the registers behind               markers; flow hold at FF +10.8 ps; whole
              ``result_ready`` to 6 ps more                   sign-off in section 3
============  ==============================================  ==============================================

3. Findings
===========

The three LVS shorts of ``top-route-15`` were top wires over partition
shapes that the abstract left open (via pads just past a pin, left open to
cure the end-of-line markers) without drawing them. Written as further
geometry of their pin, 1,281 of them, they closed LVS and kept the routing
rules clean from ``top-route-17`` on.

The result port stage was balanced to the west column on placement
estimates. Routed, its registers came 12 ps after the port register mean in
``top-route-16`` and 48 ps in ``top-route-17`` at SS, and 26 and 60 ps at
FF, against a window of 47 ps. Aimed 45 ps early it came 46 ps early at SS
(``top-route-18``); aimed 30 ps early, the port registers stayed within
20.8, 15.3 and 14.3 ps of their mean at SS, TT and FF (``top-route-19``).

A 10% slew margin in the repair on extracted wires made it string up to
17 BUFx2 with no wire between them (``top-route-18``). Without the margin the
chain came back on the results of ``u_tuple6`` (``top-route-19``), so it is
the repair's own behaviour on these nets; it costs the top's share of that
crossing but not the path (flat setup +10.6 ps).

Sign-off read ``result_ready`` into the result port's output registers
about 12 ps worse at FF than the flow: the input's reference arrival is the
port register mean, which a session with both corners takes differently.
The fix stage padded the 78 registers behind ``result_ready`` to 6 ps more
hold, which did not reach the one end that misses by 1.2 ps; padding the
whole port by 15 ps took 435 delay cells and left 680 router markers.

Flat timing now splits the crossings at the partition's input pin (its
input buffer had counted to the top). The top's part of the slot crossings
into the far columns is still over its 700 ps (727 and 766 ps in
``top-route-19``): SLVT repeaters cut each half pitch to 60 to 75 ps, and
the rest is the top's clock arriving 20 to 36 ps after the partitions' at
SS. Hold on the top's side of the crossings nearest the west column is
padded by the hold repairs with extra uncertainty on the capturing clock
pins, which cured ``u_tuple0``'s results; the slot and ring inputs stay
short (-5.6 to -24.1 ps at FF), since their top side is a held trunk net.

4. Sign-off of top-route-19
===========================

The whole sign-off of ``top-route-19`` with its fix stage (2 drivers made
larger, 21 cells changed or added, 42 nets routed again) gave these lines::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.001176 ns (at least 0), result_ready to
            u_result_port.result_data[0]$_SDFF_PP0_/D; 1 of 14071 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN megaflow_cache (not signed off): 28 passed; open: slack

Setup is +20.7 ps at SS. Flat timing and the clock check of the same layout
are summed up in the integration notes, section 11 and 10.5.

5. Repeat runs
==============

The partition was rebuilt four times from its clock tree on, with the same
sources and the thread count pinned, and gave the same ``final.odb``,
``final.def``, ``final.v`` and ``final.spef`` each time; since the GDS is
written without timestamps, its GDS too. The late change's partition gave
the same result in two builds. No top was rebuilt from the same sources
twice, so the top's repeatability is not shown.

6. Not checked
==============

The rule deck ran on 345 of the die's 1,725 windows, as sign-off draws them.
``top-route-16`` ran only the slack, electrical and IR checks, and
``top-route-18``'s sign-off was stopped.
