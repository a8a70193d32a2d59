.. ----------------------------------------------------------------------------
.. eco-assembly.rst : routed top on the seeded partition's views
.. ----------------------------------------------------------------------------

=========================================
ECO Assembly: Top on the Seeded Partition
=========================================

This record gives the assembly as releases 1.0 and 1.1 made it. Release 1.2
makes it again on the views of the mended change, with the same steps; its
run is in ``runs/release-1.2.rst``, section 4, and release 1.3's in
``runs/release-1.3.rst``, section 4.

1. Change
=========

The late change (hash seed register and seeded bucket hash, specification
section 13) lies inside ``tuple_engine``. The top takes it as new views of
the partition in all eight placements. The start is the routed top of run
``top-route-16`` (flow's final setup +1.7 ps, hold +22.4 / +10.7 ps at SS /
FF).

A database keeps the abstract that its floorplan read. A LEF read ahead of
``read_db`` is dropped, and the instances still point at the stored master
(seen with an extra M7 obstruction in a test LEF). The change therefore
reads the top's route-stage DEF onto the new abstract, with the new timing
views at both corners. DEF carries no dont-touch marks, so a first session
lists the 5,604 held trunk nets of the routed database, and they are held
again once the DEF is read. The steps are listed below.

1. The new abstract must keep the frozen size, every pin and every shape of
   each frozen pin. It may draw more shapes in a pin.
2. The router's DRC on the read layout finds top wires that break the rules
   against the new abstract. Each net of a marker is routed again
   incrementally.
3. The top is extracted, the SPEF written and read back, and setup and hold
   are reported at SS and FF.
4. The top's own part of hold at each partition input that a top register
   drives is measured at SS and FF: the earliest data arrival at the pin,
   less the partition's clock pin arrival and the partition's mean
   register insertion from its final figures. A pin under 5 ps gets a
   buffer ahead of the top cell that drives it, one more while it stays
   under (added in release 1.1, see below).
5. Only an end that misses, or a pin of step 4, is repaired (hold or setup
   buffers, the top's cells held at their size, new cells legalized with
   the others locked, their nets routed again). The new cells and nets take
   the prefix ``eco_``. After the route the repaired top fails if any end
   misses or any part of step 4 is under zero.
6. The flow's final stage fills, checks and extracts the result, and the GDS
   is streamed with the changed partition's GDS.

The top's RTL is not changed by the patches. The patched sources, synthesized
with the frozen top's script, recipe and partition timing, give a netlist
identical to the frozen top's (12,431 cells, 5,653 registers, worst slack
+56.2 ps).

2. Runs
=======

The runs are listed in the table below. Each ECO snapshot is the views and
final layout of one run of the ECO partition's build, taken at the time
given (UTC). The snapshot of 16:33 is the change as delivered.

==================  ======================================  ==============================
run                 partition views                         purpose
==================  ======================================  ==============================
stand-in            frozen partition                        must give the frozen timing
abstract writer     frozen partition, views written again   the present writer draws the
                    by the present abstract writer          open strip shapes as pins
ECO 15:44           ECO partition, own setup -208.9 ps      first snapshot
ECO 16:15           ECO partition, own setup -3.5 ps        second snapshot
ECO 16:33           ECO partition, own setup +9.3 ps        the change
ECO 16:33, drawn    the same layout, views written again    as the abstract writer run
                    by the present abstract writer
hold case           frozen partition, hold uncertainty      exercises hold repair
                    20 ps (``eco_assembly_hold_miss``)
==================  ======================================  ==============================

The stand-in reproduces the frozen top. The final netlist holds the same
instances and connections (only the order of the wire declarations differs),
the DEF's components, nets, pins and special wiring are identical, and the
special nets list their connections by instance in place of ``( * VDD )``.
Flat timing and sign-off's slack gave the same figures as the frozen top.
The views of the present abstract writer differ from the partition build's
only in the open strip shapes drawn as pin geometry (1,281 for the frozen
partition, 1,269 for ECO 16:33). Their Liberty files are identical.

Every new abstract put top wires in conflict with partition shapes, as the
router's DRC on the read layout shows below.

=================  =======  ======  ===========================================
run                markers  nets    kinds
=================  =======  ======  ===========================================
abstract writer    1        2       Short on M5 at (148.99, 130.04) um,
                                    ``result_repeater_net4845`` and
                                    ``slot_repeater_net3073``
ECO 15:44          85       54      Short, Metal Spacing at the pin strips
ECO 16:15          85       59      Short, Metal Spacing at the pin strips
ECO 16:33          121      66      Short, Metal Spacing at the pin strips
ECO 16:33, drawn   121      66      the same nets
=================  =======  ======  ===========================================

The short of the abstract writer run is the LVS short that sign-off finds in
the frozen top. The ECO partition's signal wires were routed again in full,
so its own wires in the 1 um edge strips moved, and the top's wires to the
pins ran into them. In every run one incremental route left 0 markers.

3. Slack
========

The flow's figures on extracted wires are given in the table below (ps,
worst over all reported groups), at the start of the change (the new views,
after the marker nets were routed again) and after the final stage. Where
nothing missed, the two are equal and one row is given.

=================  ==========  ==========  =========  =========  ======  ========
run                setup, SS   setup, FF   hold, SS   hold, FF   cells   rerouted
=================  ==========  ==========  =========  =========  ======  ========
frozen top         +1.7        +183.1      +22.4      +10.7      26,163
stand-in           +1.7        +183.1      +22.4      +10.7      26,163  0
abstract writer    +1.7        +183.1      +22.4      +10.7      26,163  2
ECO 15:44          +2.3        +183.4      +24.5      +9.3       26,163  54
ECO 16:15, start   -0.7        +183.3      +24.3      +10.8      26,163  59
ECO 16:15, final   +2.0        +183.3      +24.3      +10.8      26,166  65
ECO 16:33          +1.4        +183.6      +23.9      +7.1       26,163  66
ECO 16:33, drawn   +1.5        +183.2      +23.2      +9.3       26,163  66
hold case, start   +1.7                    +10.4      -1.3       26,163  0
hold case, final   +1.7                    +22.3      +12.0      26,175  24
=================  ==========  ==========  =========  =========  ======  ========

Nothing missed in the ECO 16:33 run, so no cell was added. Its worst hold
at FF lies inside the top (``u_slot_arbiter.g_command_entry[0]`` to
``u_key_broadcast.g_row[0].action_register[2]``), 3.6 ps below the frozen
top's. The ``clk`` register mean moved from 590.8 to 587.5 ps at SS and from
345.4 to 343.5 ps at FF with the new views. The drawn run was made before
the held nets were held again. A run of the same snapshot without them read
+1.5 ps of setup, so the incremental route differs by a few ps between
runs.

In the ECO 16:15 run, made before the held nets were held again, one end
missed setup at SS, the credit into ``u_slot_arbiter.results_owed[4]``
(-0.7 ps), which sign-off reads at -24.2 ps in the frozen top. Setup repair
added three buffers (``eco_rebuffer1`` to ``eco_rebuffer3``), two of them on
the held credit trunk (``credit_repeater_net5676`` and ``5677``), and six
nets were routed again with 0 markers. With the held nets held, the same
snapshot routed its 59 marker nets differently and met setup at the start
(+1.7 / +22.9 / +10.1 ps), so no repair ran. In the hold case, also with the
held nets held, 12 ends missed by up to 1.3 ps, 12 hold buffers were added
and 24 nets routed again with 0 markers. The hold case's final figures are
under the usual 8 ps uncertainty.

4. Flat Timing
==============

``make eco-flat-timing`` runs the four flat sessions on both ECO netlists and
SPEF files against the budgets of the ECO partition's configuration. The
table compares it with the frozen assembly, whose lines the stand-in gave
exactly (setup / hold WNS in ps).

========  ================  ================  ================
session   frozen top        ECO 15:44         ECO 16:33
========  ================  ================  ================
SS func   -6.4 / +22.3      -208.9 / +24.2    -9.1 / +24.3
SS shift  +426.0 / +22.3    +422.1 / +24.2    +430.4 / +24.3
FF func   +164.7 / +6.7     +162.4 / +4.4     +161.6 / +3.7
FF shift  +872.3 / +6.7     +872.3 / +4.4     +872.3 / +3.7
========  ================  ================  ================

The -208.9 ps of the first snapshot lay inside every partition, from
``u_registers.g_mask[2]``. The ECO 16:33 run has the findings of the frozen
assembly, a few ps apart, and one more at FF, as listed below.

- SS func, 8 findings: the slot bus into ``u_tuple7`` at -9.1 ps (-6.4 ps
  frozen, -4.7 ps in the run without held nets). The top's share of the
  slot crossing is 708.1 ps into ``u_tuple2`` and 786.7 ps into
  ``u_tuple3``, and of the results of ``u_tuple7`` 837.4 ps, against
  700 ps. The top's hold shares are under 0 on ``u_tuple0`` ``lookup_*``
  (-55.4 ps) and ``check_status`` (-14.3 ps) and on ``u_tuple4``
  ``lookup_*`` (-32.2 ps).
- SS shift, 7 findings: the same shares, and the slot share into
  ``u_tuple7`` (813.9 ps).
- FF func and FF shift, 3 findings each: the top's hold shares of
  ``u_tuple0`` ``lookup_*`` (-5.8 ps) and ``ring_in_*`` (-14.6 ps), and of
  the slot bus into ``u_tuple4`` (-1.9 ps), which the frozen assembly met.

Flat timing ran with the flat timing script of commit ``ba4713e``, before
it split crossings at the partition's input pin.

5. Sign-off Trial
=================

``signoff run signoff/megaflow_cache_eco.toml --only frozen,slack,clocks,lvs``
gave the lines below on the ECO 16:33 run.

::

   ERROR frozen       0 of 1 items passed, 89 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   PASS  lvs          7 of 7 items passed, 426 s
   FAIL  slack        35 of 36 items passed, 533 s
           fail setup/func/SS: -0.029206 ns (at least 0), u_result_port.credit$_SDFF_PP0_/QN to u_slot_arbiter.results_owed[4]$_SDFF_PP0_/D; 9 of 14164 endpoints miss, by 0.1053 ns in all
   PASS  clocks       16 of 16 items passed, 805 s
   figures: period_ns=0.941 setup_slack_ns=-0.029206 hold_slack_ns=0.007242

The setup miss is the frozen top's path, which sign-off reads at -24.17 ps
in the frozen top (7 endpoints) and which the flow reads at +1.4 ps. Hold
passed at every corner, +7.2 ps at FF. The earlier runs gave the results in
the table below.

====================  ===========  ========  ===========================================
run                   slack        hold, FF  lvs
====================  ===========  ========  ===========================================
stand-in              -24.17 ps    +6.0 ps   1 short, ``result_repeater_net4845`` to
                                             ``slot_repeater_net3073`` (the frozen top's)
ECO 15:44             -28.22 ps    +9.3 ps   the same short
ECO 16:15             -29.68 ps    +9.5 ps   1 short, ``slot_repeater_net2451`` to
                                             ``slot_repeater_net3954``
ECO 16:33, unheld     -29.81 ps    +7.2 ps   pass
ECO 16:33             -29.21 ps    +7.2 ps   pass
====================  ===========  ========  ===========================================

The runs marked unheld, and those of 15:44 and 16:15, were made before the
held nets were held again. The ECO 15:44 run also failed ``min_period`` at
``u_tuple0/clk`` by 148.4 ps, the partition's own miss as its timing view
carries it. In the
ECO 16:15 run the flow's repair had raised the credit path to +2.0 ps, and
sign-off still read -29.7 ps. Its short lies between nets that were not
among the marker nets: the incremental router moves neighbours too, and the
abstract as built leaves the partition's strip wires open, so a moved top
wire can run over one unseen. ``clocks`` passed in every run.

``frozen`` cannot run as configured: its start is the layout tool's
``.odb``, which sign-off's reader refuses (schema revision 0.139 > 0.129).
The runs below took ``start = "build/megaflow_cache/final.def"``.

=================  ===============================  ==========================================
run                keep                             result
=================  ===============================  ==========================================
abstract writer    as configured                    7 of 7, 0 cells changed, 61 nets
                                                    rerouted; ``lvs`` 7 of 7
ECO 15:44          as configured                    7 of 7, 0 cells changed, 2,617 nets
                                                    rerouted
ECO 16:33          as configured                    7 of 7, 0 cells changed, 2,842 nets
                                                    rerouted
ECO 16:33, drawn   as configured                    7 of 7, 0 cells changed, 2,765 nets
                                                    rerouted; ``lvs`` 7 of 7
hold case          as configured,                   ``netlist`` fails on the 12 registers
                   ``except = ["eco_*"]``           that the new buffers drive
hold case          ``logic`` for ``netlist``,       7 of 7 (``except`` fails as matching no
                   no ``except``                    change)
=================  ===============================  ==========================================

The nets rerouted count every net whose wires differ, and the incremental
router moved far more nets than it was given. The [frozen] table keeps
``netlist``, ``placement`` and ``clock_tree`` as long as nothing misses. If a repair adds cells, ``netlist`` cannot be kept, because
the cells that the new buffers drive change their connections. ``logic``
allows added buffers and needs no except list, and ``placement`` and
``clock_tree`` still hold.

6. Run on the Signed-off Top
============================

The change was then run on the top of run ``top-route-19``, from its fix
stage, with the changed partition of run ``eco-partition`` (views written by
the present abstract writer, which draws the open strip shapes as pin
geometry). The frozen pins were read from the partition's outline record.

- 154 router markers on the new abstract; the nets of them (85) were routed
  again incrementally, with 0 markers left.
- No end missed on the new views, so no cell was added.
- The first sign-off failed its grid check: the fill of the final stage was
  left on no supply net, because a DEF carries no supply rules. They are set
  again after the DEF is read.

Flat timing of this assembly (``make eco-flat-timing``) failed every
session: setup -3.0 ps at SS from ``u_key_broadcast.g_row[1].key_register[46]``
into ``u_tuple7``, hold -8.2 ps at FF, the top's part of the slot crossing
into ``u_tuple7`` 780.1 ps against 700 (766.3 ps in the frozen assembly), and
the other shares as in the frozen assembly.

The lines of the whole sign-off of the rebuilt assembly are::

    PASS  grid         7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS megaflow_cache_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

7. Run on the Incrementally Routed Partition
============================================

Run eco-top-07 put the views of the incrementally routed partition (run
eco-te-07, ``runs/eco-partition.rst``) into the release top of run
``top-route-19`` with its fix stage, as ``make signoff`` does.

- The partition pin check passed: 445 pins and the outline kept.
- 114 router markers on the new abstract; the nets of them (68) were routed
  again incrementally, with 0 markers left.
- No end missed on the new views. The end behind ``result_ready`` with the
  least hold (17.6 ps in the flow, under its 20 ps bar) got one hold buffer,
  as in release 1.0: 1 cell added, 2 nets routed again.
- The flow's final figures: setup +5.8 ps at SS, hold +2.0 ps at FF.

Lines from its whole sign-off with ``--release``, from a checkout without
the locked limits beside it, were::

    PASS  frozen       8 of 8 items passed, 358 s
    PASS  slack        36 of 36 items passed, 888 s
    PASS  clocks       16 of 16 items passed, 1277 s
    PASS  grid         7 of 7 items passed, 1383 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS megaflow_cache_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Setup is +26.4 ps at SS (``cmd_key[23]`` into the slot arbiter) and hold
+1.6 ps at FF, from ``u_destination_resolve.result_dest[6]`` into
``u_result_queue.g_entry[1].entry_register[6]``, a path inside the top.
In release 1.0 the same top on the partition that was routed again whole
gave +16.3 ps and +8.2 ps (at ``result_ready``). Sign-off counts 1 cell
added and 3,244 nets whose wires differ from the frozen top (3,330 in
release 1.0). ``make eco-flat-timing`` passed every session, with 52
crossing checks each:

========  ================
session   setup / hold
========  ================
SS func   +13.3 / +8.9
SS shift  +411.3 / +8.9
FF func   +183.6 / +2.0
FF shift  +862.1 / +2.0
========  ================

8. Release 1.1: the Top's Part at the Partition Inputs
======================================================

On the power-recovered databases of release 1.1 flat timing of the
assembly read the top's part of the hold of the ring inputs into
``u_tuple0`` at -2.7 ps against its 0 ps budget at FF, while the crossing
held by +37.5 ps (record run of ``5f97d08``): the new partition's paths from
those pins are shorter, and the top's repair sees only whole paths through
the partition's timing view. Step 4 of section 1 now measures that part in
the assembly's own session. Flat timing with every pin judged on its own
path (first a copy of the flat timing script, later
``make eco-flat-timing-pins``) read on the same databases the top's part of
``ring_in_data[24]`` at -2.7 ps and of ``ring_in_data[21]`` at +1.5 ps at
FF, and of every other ring input at +10.2 ps or more. Before repair this
step read the least part, of ``ring_in_data[24]``, at -12.2 ps at FF and
+15.5 ps at SS.

This step reads the partition's mean register insertion from the
partition's own final figures (78.9 ps of ``ring_clk`` at FF), where flat
timing, counting over the same registers in place, reads it 9.3 ps shorter,
so the step's part is the more cautious. It buffered six ring inputs of
``u_tuple0`` (``ring_in_data[1]``, ``[8]``, ``[21]``, ``[24]``, ``[26]``,
``[31]``) with eight ``BUFx2`` cells ahead of the top cells that drive them,
and after the route read at least +5.4 ps at FF and +48.3 ps at SS over
2,403 partition inputs. ``make eco-flat-timing`` then passed every
session, with the top's part of the ring input hold into ``u_tuple0`` at
+20.8 ps at FF and the setup and hold of the whole design as before
(+22.3 / +9.9 ps at SS, +178.5 / +9.1 ps at FF). These figures are from a
copy of the record run's build in which only this stage and the ones after
it ran again (commit ``0d987f4``); the release run of ``46e1af0`` built the
same final DEF file and gave the same lines.

On the frozen partition's views, in the spoiled timing case of
``make -f flow/eco_assembly.mk eco-assembly-case`` run in the release run's
folder, the step read five ring inputs of ``u_tuple0`` under 5 ps, the
least ``ring_in_data[24]`` at -10.9 ps at FF, where ``make
flat-timing-pins`` reads the frozen top's part at -1.8 ps. Both spoiled cases still failed on their own
findings. The frozen top itself was not changed.

9. Open Items
=============

- Sign-off reads the credit path into ``u_slot_arbiter.results_owed`` and
  hold at FF worse than the flow. The change repairs only ends that miss in
  the flow, at 0 ps of margin.
- The held nets are held again from a list of the routed database. Only
  the hold case has run repair since.
- The error when ends still miss after repair, and the one when markers
  stay after the routing again, were never seen to fire.
- The assembly on the incrementally routed partition holds by +1.6 ps at
  FF inside the top (flow +2.0 ps). The change repairs only the ends that
  miss in the flow, and the end behind ``result_ready``.
- The step of section 8 counts from the partition's own figures, 9.3 ps
  more insertion at FF than flat timing reads in place, so it buffers more
  pins than flat timing asks for. Its error after the route, when a part is
  still under zero, has not been seen to fire.
