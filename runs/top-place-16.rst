.. ----------------------------------------------------------------------------
.. top-place-16.rst : planned repeaters on the top's long wires
.. ----------------------------------------------------------------------------

==========================================
Top Placement: Planned Trunk Repeaters
==========================================

1. Cause
========

In top-place-15 every failing path was a wire across the die, and setup
repair had strung weak buffers along each one. The slot bus to the far
column took twenty BUFx2 stages:

.. code-block:: text

   u_key_broadcast.g_row[0].key_register[239]$_DFF_P_/QN   59.4
   rebuffer5940/Y (BUFx2_ASAP7_75t_L) ... rebuffer13045/Y   1128.3
   u_tuple3/slot_key[239] (tuple_engine)                   1132.1
   -274.7   slack (VIOLATED)

A trial on that net with one BUFx12f_ASAP7_75t_L a partition pitch
(152.9 um) reached ``u_tuple3`` at 548 ps, or 63 ps a pitch, which is the
figure of the specification's section 8.2.

2. Fix
======

The floorplan now places the repeaters itself, one a partition pitch, and
locks them:

=================  =====  ======================================================
chain              cells  sites
=================  =====  ======================================================
slot bus           1,764  below the pins of columns 0 to 2, in the south strip
                          (south row) or the channel between the rows (north row)
partition results  420    one pitch apart toward the west column, same bands
result outputs     292    from the column's edge to the east edge, in the channel
``result_ready``   5      from its pin (the port buffer) to the column's edge
=================  =====  ======================================================

The bits of the result bus are staggered over half a pitch, so that the
repeaters of one pitch do not pile up. The repeaters keep half their width
free on both sides, take rows spread over their band, and stay 3 um from a
partition's pin edge. Repair keeps off the repeaters and off the nets between
them. The nets that reach into the west column stay free, so that the scan
swap can rebuild their flops and repair can size their drivers.

The result bus is the one chain bound to M6 and M7, and its repeaters are
SLVT. The slot bus and the results are left to the router, for the reasons
of section 4.

3. Runs
=======

The table below gives each run of the series at the placement stage.

==============  ========  ==========  =========  ======  =====  ============  ============================================
run             WNS (ps)  TNS (ps)    hold (ps)  cells   SLVT   trial route   change
==============  ========  ==========  =========  ======  =====  ============  ============================================
top-place-15    -274.7    -46,876.7   +24.9      19,606  5.0%   will route    before the series
top-place-16    -242.9    -20,348.3   +8.6       22,132  6.0%   will route    planned repeaters, nets left to repair
top-place-17    -36.2     -181.8      +24.9      17,393  7.1%   will not      nets held, ``result_ready`` chain, every
                                                                              chain net on M6 and M7
top-place-18    -38.7     -291.3      +23.3      17,517  6.8%   will not      repeaters spread, 3 um from pin edges
top-place-19    -14.9     -57.4       +24.9      17,555  7.1%   will route    result bus alone on M6 and M7, bus chains
                                                                              from the column's edge
top-place-20    -13.3     -40.0       +24.3      17,813  9.0%   will route    SLVT repeaters on the result bus
==============  ========  ==========  =========  ======  =====  ============  ============================================

In top-place-16 the slot bus met, but repair split the pitches of the other
chains with buffers that it placed off the trunk, 100 um away in the other
band, and the result bus got worse. From top-place-17 on the nets between
repeaters are held. In top-place-16 the layer setting had passed the net
list as separate arguments, so only one net took it; a pitch of the result
bus then read a slew of 179 ps in the estimates, against 99 ps on M6 and M7.

4. Layers and routing
=====================

The trial route of the report said "will not route" for top-place-17 and 18,
so their placements were routed in detail in a scratch session (20
iterations, no timing repair, ideal clocks) and extracted with the
platform's rules. The table below gives the outcome for each layer setting.

==========================================  ==============================  ===============
layers of the nets between repeaters        detailed route                  extracted WNS
==========================================  ==============================  ===============
all 2,407 on M6 and M7                      106,475 left, router rests      --
all 2,407 on M4 to M7                       92,751 left, router rests       --
all free (M2 to M7)                         0 left                          -135.2 ps
result bus alone on M6 and M7               0 left                          -129.0 ps
==========================================  ==============================  ===============

Bound to M6 and M7, the chains crowded the channel and the south strip
(41,495 of the 58,476 shorts on M6 lay between repeater nets at y = 120 to
130 um) and left the partitions' M6 bands empty. Left free, the slot bus
met by +58 ps (north row) and +87 ps (south row) and the results by +140 ps,
while the result bus missed, its first wire from the column to the first
repeater (up to 230 um on low layers) taking 237 ps. That led to
top-place-19. A double spacing rule on the 297 bus nets was tried as well:
the trial route said "will not route" and the global-route estimate fell to
-172 ps, so it was dropped.

The trial route of the report is pessimistic on these layouts: it said "will
not route" (94,407 and 108,017 violations) for the free and the bus-only
layouts of top-place-18, both of which routed clean.

5. Result
=========

Run top-place-20 places at -13.3 ps, and the trial route passes:

.. code-block:: text

   The design will route. The tightest area, (242.8, 118.6) (245.1, 120.8) um,
   asks for 119% of what detailed routing fills with ease; 3% of the die asks
   for over 100%

Its worst path is ``result_ready``, which crosses the die at 73 to 80 ps a
pitch and then runs through the queue's logic:

.. code-block:: text

   425.0  v input external delay
   455.5  v input_repeater2189/Y (BUFx12f_ASAP7_75t_SL)
   763.3  v input_repeater2193/Y (BUFx12f_ASAP7_75t_SL)   column's edge, fanout 13
   899.6    data arrival time
   -13.3    slack (VIOLATED)

The same placement was routed in detail (0 violations) and extracted. The
table below compares the worst slack of each crossing.

==============================  ==================  ==========================
crossing                        placed (estimate)   routed trial (extracted)
==============================  ==================  ==========================
slot bus, south row             +141.9              +126.9
slot bus, north row             +155.9              +69.5
results to the merge registers  +216.6              +169.5
result outputs                  +53.7               -17.4
``result_ready``                -13.3               -52.5
all                             -13.3 (TNS -40.0)   -52.5 (TNS -673.6)
==============================  ==================  ==========================

The floorplan checks pass (22 and 29 checks, every port register in the
column), and the stage checks of the top pass. The partition was rebuilt
with the changed hooks and its placed DEF is unchanged (te-place-05).

6. Scan chain ends
==================

The functional SDC released the chain heads with ``set_false_path -from
scan_in*``, which left 18 endpoints without a check. The chain ends are now
timed in functional mode against the shift period, by multicycle paths of 11
``clk`` cycles (10.35 ns) or 3 ``ring_clk`` cycles (12 ns), with hold on the
launch edge; the false path to ``scan_out*`` went the same way, since the
stitched chain tails carry data. The stage check now reads:

.. code-block:: text

   checks: 19 endpoints timed by a path delay alone
   checks: constraints, endpoints, macros and supplies pass

The 19 are the resets, as before. The worst chain head at placement,
``u_tuple3/scan_in[1]``, has 8.6 ns to spare.

7. Open items
=============

``result_ready`` misses by 52.5 ps after the trial route. From its pin to
the column's edge it takes 378 ps on extracted wires (76 to 93 ps a pitch),
and the queue's pop and credit logic behind it another 137 ps, against the
461 ps that its budget and the register's setup leave. A register on
``result_ready`` in the west column, with a skid entry at the result queue's
output so that a result launched while ``result_ready`` falls is kept, would
leave the crossing and a setup alone on that path, about +80 ps. It changes
the result interface's reaction to ``result_ready`` by one cycle but not the
lookup latency. This is an RTL change and has not been made.

The result outputs miss by 17.4 ps after the trial route. Their extracted
pitches cost 93 to 120 ps, 15 to 45 ps more than the estimates of M6 and M7
foretold.

Not checked here: clocks are ideal, hold is not repaired, and the trial
routes ran without timing repair. The slot bus and the results are placed
with margin but are not bound to M6 and M7, so their layers are the router's
choice.
