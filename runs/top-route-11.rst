.. ----------------------------------------------------------------------------
.. top-route-11.rst : second routed top after the first sign-off findings
.. ----------------------------------------------------------------------------

=============================================
Top Route: Power Straps, Abstract, Result Port
=============================================

1. Cause
========

The whole sign-off of ``top-route-01`` failed on six items. Four were traced
to their cause before this series, and the runs below fixed them one at a
time. The whole-design figures of each run are given in section 3.

- IR drop of 211% (VDD) and 232% (VSS). The M5 straps at a 5.4 um pitch and
  the M7 straps at 10.8 um both run upright and never met but where they
  happened to overlap in the west column. The strips and the channel between
  the rows were fed along the M1 and M2 rails from there.
- Two M6.W.2 markers at (24.88, 124.61) and (25.60, 124.61) um. These were
  the two via stacks of that one overlap, with an M6 piece 247 um long.
- Two LVS shorts at slot pins of ``u_tuple0`` and ``u_tuple4``. The partition
  routes its own wires as close as 0.1 um to its pin edge, right above a pin
  too (``_03027_`` on M5 from 0.192 um above ``slot_key[109]``), while the
  abstract left M5 open along that edge. The top's wires to the pins ran into
  them.
- Setup -155 ps on ``result_ready``, whose crossing fed the result queue's
  advance logic and the enables of its clock gates (RTL change, see the
  specification, section 8.3).

2. Fix
======

The changes of the series are listed below with the run that judged each.

==============================================  ===========  ===========================
change                                          run          result
==============================================  ===========  ===========================
held slot and result nets bound to M4 to M7     top-route-02 14,246 router markers in
                                                             the channel between rows
M6 straps join M5 and M7; abstract open only    top-route-03 6,748 router markers at the
at each pin and one spacing                                  pin edges
abstract holds the partition's own wires in a   top-route-04 0 markers; LVS 7 shorts,
1 um strip along each pin edge                               since the database kept the
                                                             placed partition's abstract
top takes the routed partition's views from     top-route-07 setup repair on global
its floorplan on                                             routes inserted 11,011
                                                             buffers, overflow on 4,181
                                                             gcell edges
the same repair with ``-few_cells`` and         top-route-09 11,154 buffers, overflow
without its finish                                           again
no setup repair on global routes at the top;    top-route-10 0 markers; one register fed
held nets over 300 ps routed again on M4 to M7               from the wrong flop (below)
scan restitch stops at a net shared with        top-route-11 0 markers, see section 3
functional loads
==============================================  ===========  ===========================

The whole sign-off of ``top-route-10`` failed its equivalence checks on one
register, ``u_priority_merge.group_action[19]``, whose logic read a command
key register of the slot arbiter. Probes of the clock tree stage showed the
fault appear in the top's scan restitch: walking back from ``scan_out[16]``
it moved the input of ``rebuffer4085``, which repair had hung on the old
chain end for ``captured_action[42]`` and a functional load at once, to the
new last flop. The walk now stops at a net with more than one load. That run
was stopped and is not recorded in ``runs/signoff.csv``.

Two more changes entered with ``top-route-04``: the clocks are balanced again
after the repair that follows the tree, which had moved the west column 48 ps
later than the trunks, and the RTL change of the result queue. The leaves of
the top's register tree hold 20 sinks over 30 um at most (24 over 40 before),
and the held nets of ``result_ready`` take twice the width and spacing, from
``top-route-07`` on.

3. Runs
=======

The table gives the figures of the flow's own reports at SS (setup) and SS
and FF (hold), on extracted wires for the final stage.

============  ==========  ==========  ===========  ========  ======  =====
run           stage       WNS (ps)    hold SS/FF   markers   cells   SLVT
============  ==========  ==========  ===========  ========  ======  =====
top-route-01  final       -115.4      +23.7/+10.1  0         22,001  11.5%
top-route-02  groute      -145.0      --           14,246    --      --
top-route-03  groute      -146.8      +13.0/+9.6   6,748     --      --
top-route-04  final       -116.5      +10.4/+10.1  0         22,271  10.7%
top-route-07  groute      -50.7       --           overflow  --      --
top-route-10  cts         +18.7       --/-9.8      --        --      --
top-route-10  groute      -84.7       --/-16.8     --        19,829  --
top-route-10  final       -134.2      +14.2/+10.0  0         22,766  5.1%
top-route-11  cts         +14.3       --           --        --      --
top-route-11  final       -69.8       +17.8/+9.7   0         22,581  5.0%
top-route-12  route       -136.4      --           7,171     --      --
top-route-13  final       -136.4      +17.7/+10.1  0         21,817  5.3%
============  ==========  ==========  ===========  ========  ======  =====

``top-route-04`` was judged by ``signoff run --only
ir,drc,lvs,slack,electrical,clocks``. IR passed at 0.94% for both supplies
(limit 2%), and the M6.W.2 markers were gone. It failed on four M5.S.2
markers where top wires meet partition pins ((90.16, 21.88) and
(85.02, 130.48) um among them), setup (-139.7 ps,
``result_ready``), result outputs (-46.6 ps), hold (-2.1 ps at SS on
``cmd_key[1]``, -7.0 ps at FF into ``u_tuple4/slot_kind[0]``), slew (84 pins,
up to 417 ps), LVS (7 shorts) and clock slew at TT (65.3 ps against 60 ps).
The whole sign-off of ``top-route-11`` is recorded in ``runs/signoff.csv``
and its open items in ``signoff/pending`` (section 5).

The top was routed again on the partition with the frozen outline
(``top-route-12``, from the same sources as ``top-route-11``). Its repair on
extracted wires ended at -136.4 ps, and the reroute of 95 held nets on M4 to
M7 left 7,171 router markers in the channel between the rows, so the final
check stopped it. The reroute is now a trial that is taken back when it
leaves violations (``top-route-13``). In ``top-route-13`` that reroute was
taken back, so 95 held nets keep edges over 300 ps, and the crossing of
``result_ready`` took 409 ps, against 338 ps in ``top-route-11``: the five
pitches cost 82 to 103 ps each, by where the router laid them.

4. Open Items
=============

``result_ready`` still misses by 70 ps in the flow's report of
``top-route-11``:

.. code-block:: text

   1022.3  v input external delay (425 ps after the reference register)
   1365.2  v input_repeater2193/Y          crossing, five repeaters: 338 ps
   1468.9  ^ u_result_queue.out_data[20]/D  INV, AND2, buffer, AO32: 104 ps
   1399.2    data required (capture clock 505.8 ps against 597.3 ps)
     -69.8   slack (VIOLATED)

The crossing alone takes 338 to 395 ps of the 486 ps that the port budget
leaves inside, and clock OCV on both sides of a path from a port costs about
55 ps more, so the logic behind the crossing does not fit. Double width on
the ready nets did not shorten it measurably, and a later clock for the port
registers would cost the result outputs, which leave the same registers
across the same distance. What remains is a change of the plan, which keeps every
port register in the west column (review finding R12): either the port and
skid registers of the result queue stand at the east edge on a branch of the
tree balanced into the port window, or the result ports move to the west
edge. Neither has been made.

The picture of the routed top is ``runs/megaflow_cache_final.png``, drawn
from ``final.def`` of ``top-route-13`` with ``flow/lib/image.tcl`` (filler
cells shown, wires hidden).
