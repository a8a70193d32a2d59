.. ----------------------------------------------------------------------------
.. release-1.1.rst : record and release runs of release 1.1
.. ----------------------------------------------------------------------------

==========================================
Record and Release Runs of Release 1.1
==========================================

1. Runs
=======

Release 1.1 is judged like release 1.0: a clean clone of the commit into an
empty folder, with ``build`` a new link to an empty folder under
``/var/cache``, and one ``make signoff`` that builds and judges every level.
Sign-off's ``record`` check compares each level's main figures with
``runs/signoff.csv``, which still held release 1.0's, and ``signoff run``
refuses ``--record`` beside ``--release``. The first run, of commit
``efa98b8`` with both flags, stopped at the partition's sign-off with that
refusal and was ended. The record run, of commit ``5f97d08``, therefore ran
with ``--record`` alone::

    make signoff CPUS=0-14 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It started at 17:29 UTC on 25 December. The late change's assembly then
gained a step (section 5) and its figures were recorded again. The release
run, of commit ``46e1af0``, which holds all recorded figures, ran with the
release bars alone (section 6)::

    make signoff CPUS=0-14 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

2. Frozen Levels
================

The table below gives the verdict and main figures of each frozen level.

====================  ============  ========  ========  ==========  =======
level                 verdict       setup SS  hold FF   power TT    cells
====================  ============  ========  ========  ==========  =======
``tuple_engine``      SIGNOFF PASS  +29.5 ps  +7.0 ps   37.53 mW    7,541
``megaflow_cache``    SIGNOFF PASS  +7.9 ps   +10.5 ps  327.38 mW   25,211
====================  ============  ========  ========  ==========  =======

The partition passed 28 checks and the top 29, with ``record`` written and
not compared. The final DEF files of both levels equal, file for file, those
of the scratch runs te-p2 and top-p5 (``runs/power-recovery.rst``). The top's worst setup end is ``cmd_key[45]``
into ``u_slot_arbiter.g_command_entry[1].key_register[45]``, and its worst
hold end ``cmd_key[131]`` into ``g_command_entry[0].key_register[131]``.

The top's die is 682.128 x 249.210 um, 1.296 um narrower than release 1.0's,
because the floorplan sizes the west column from the top's cell area, which
synthesis gives 812 fewer cells (11,611 against 12,423). The partition's
outline is as frozen.

The own checks of the same run passed: the top's floorplan check (23 and 30
checks, and its spoiled case failed), ``make checks`` (scan shift through
the 18 chains of the top and 2 of the partition, four-state reset on both
levels' RTL and netlists, SLVT share 29.0% top and 7.3% partition, scan
exception proof, each failing on its spoiled case), flat timing in all four
sessions, the clock check across the levels at SS, TT and FF, and the hold
table of the worst ends with its spoiled case. The lines below are from the
run's log.

::

    flat: setup  wns     27.8 ps  tns        0.0 ps        (SS func)
    flat: hold   wns      3.3 ps  tns        0.0 ps
    flat: u_tuple7 slot_*  input  setup  54.9  679.5  700.0  206.6  241.0  met
    PASS clock levels: SS TT FF
    PASS slvt: tuple_engine 7.3%, megaflow_cache 29.0%, all 13.8% (limit 35%)

3. Review Findings R18 to R21
=============================

The run covers the four findings of the review of the power recovery as the
table below gives.

=====  ==========================================  ==========================================
row    cover                                       result
=====  ==========================================  ==========================================
R18    flat timing of the slot crossings into      top 646.4 and 679.5 ps of 700 ps,
       ``u_tuple3`` and ``u_tuple7`` at SS and FF  partition 204.6 and 206.6 ps of 241 ps at
                                                   SS; both met at FF
R19    partition clocks and electrical checks at   pass; clock-pin slew 36.2 ps at TT at
       every corner, hold at the macro inputs at   most; macro inputs hold +38.4 ps at FF and
       FF                                          macro gate enables +181.1 ps setup at SS
                                                   on the flow's extraction
R20    the bench's clear run and every run's       gate-level simulation passed 24 of 24
       prefill with the macro gates in the         items at each level
       netlist
R21    four-state reset check on both levels' RTL  pass, and the mutants of both levels
       and netlists, mutant runs                   (93% and 97% caught)
=====  ==========================================  ==========================================

4. Hold at the Worst Ends
=========================

``make hold-ends`` times sign-off's ten worst hold ends at FF and the flow's
own ten worst in the layout tool on the flow's extraction. At the top, the
flow reads the command and key inputs 10 to 17 ps worse than sign-off, since
its session loads both corners and keeps the slow library's driving cell at
FF, and the scan and ring ends within 5 ps. The ends behind ``result_ready``
are no longer among the worst ten: the fix stage gave them 19.2 ps more hold.
The table below gives the first rows of each level's table.

=================================================================  ========  ======
end                                                                sign-off  flow
=================================================================  ========  ======
``u_slot_arbiter.g_command_entry[0].key_register[131]/D`` (top)    +10.5     -6.7
``u_slot_arbiter.g_key_entry[0].data_register[40]/D`` (top)        +11.5     -1.9
``u_slot_arbiter.g_key_entry[0].data_register[162]/SI`` (top)      +11.7     +16.2
``u_ring_slave.input_addr[6]/D`` (top)                             +11.8     +12.9
``u_ring_node.ring_out_addr[10]/D`` (partition)                    +7.0      +10.1
``u_ring_node.ring_out_addr[8]/D`` (partition)                     +7.8      +11.1
``u_compare.access_key[174]/D`` (partition)                        +8.6      +10.4
=================================================================  ========  ======

5. Late Change
==============

The late change was applied again by its scripts on the new frozen
databases. The partition's route stage left 0 markers after its first
detailed route, with 4,715 frozen nets routed again, and its repair left
the hash stage at +26.6 ps and setup +13.1 ps in the flow. The assembly
found 60 markers on the new abstract, routed their 42 nets again to 0
markers and added no cell. In the record run the partition's sign-off
failed only the ``frozen`` check, whose exceptions still named 117 cells of
release 1.0's netlist, and the assembly's failed ``frozen`` (two exceptions
that matched no change), ``electrical`` (one hold cell's input at 320.1 ps
at SS against 320 ps, ``hold13180/A``) and ``levels`` (the partition's
verdict). Commits ``43ccab0`` and ``fadce56`` rewrote the exceptions and
gave the assembly a buffer beside the driver of a net over 300 ps on its
extracted wires, which buffers that one net. Both levels were then judged
again in the record run's folder, one at a time, with ``--record``. The
table below gives the results.

======================  ============  ========  ========  ==========
level                   verdict       setup SS  hold FF   power TT
======================  ============  ========  ========  ==========
``tuple_engine_eco``    SIGNOFF PASS  +13.3 ps  +8.0 ps   38.30 mW
``megaflow_cache_eco``  SIGNOFF PASS  +7.4 ps   +9.6 ps   333.61 mW
======================  ============  ========  ========  ==========

The partition passed 29 checks, its ``frozen`` check finding 0 changes
beyond the 176 removed cells and the seed register. The assembly passed 30,
its ``frozen`` check allowing 4 changes (the slew buffer and the three loads
of its net). A first judgement of the assembly after ``fadce56`` was ended
when its ``frozen`` check had failed on an exception that named the driving
register rather than the loads (commit ``97aa20d``). ``runs/signoff.csv``
holds the figures of the record run for the frozen levels and of these two
runs for the late change's. Flat timing of the late
change's assembly failed one budget in both FF sessions: the top's part of
the hold of the ring inputs into ``u_tuple0`` is -2.7 ps against its 0 ps,
while the whole crossing holds by +37.5 ps and the partition's part by
+40.2 ps. In the frozen assembly the top's part of that crossing is +2.4 ps.
Its setup at SS is +22.3 ps and its hold +9.1 ps. The assembly's extra
buffer did not change this, as a second run of ``make eco-flat-timing``
showed.

The assembly's script now measures the top's own part of hold at each
partition input that a top register drives and buffers the top cells that
drive a pin under 5 ps (commit ``0d987f4``, ``runs/eco-assembly.rst``,
section 8). On a copy of the record run's build it put eight buffers ahead
of six ring inputs of ``u_tuple0``, and ``make eco-flat-timing`` passed
every session, with the top's part of the ring input hold at +20.8 ps at
FF. Its frozen check then allowed 18 changes (commit ``af2db1f``). The
assembly was judged again on that copy with ``--record``, beside the
partition's sign-off folder of the record run, whose GDS is the same file:
SIGNOFF PASS, 30 checks, setup +7.4 ps, hold +9.6 ps, 333.61 mW, cell area
4,966.36 um2 (commit ``46e1af0``). A first judgement on the copy without
that folder failed ``levels`` (no run of the partition's own had judged its
GDS) and counted the top's power alone (27.19 mW); the figures it wrote
were discarded.

6. Release Run
==============

The release run of commit ``46e1af0`` started at 21:26 UTC on 25 December
from a clean clone and an empty build folder, took 88 minutes, and ended
with status 0. Every level gave SIGNOFF PASS with the release bars, with
``record`` compared with ``runs/signoff.csv`` (within 2%), as the table
below gives.

======================  ============  ======  ========  ========  ==========
level                   verdict       checks  setup SS  hold FF   power TT
======================  ============  ======  ========  ========  ==========
``tuple_engine``        SIGNOFF PASS  29      +29.5 ps  +7.0 ps   37.53 mW
``megaflow_cache``      SIGNOFF PASS  30      +7.9 ps   +10.5 ps  327.38 mW
``tuple_engine_eco``    SIGNOFF PASS  30      +13.3 ps  +8.0 ps   38.30 mW
``megaflow_cache_eco``  SIGNOFF PASS  31      +7.4 ps   +9.6 ps   333.61 mW
======================  ============  ======  ========  ========  ==========

The final DEF files of the frozen levels and of the late change's
partition equal, file for file, those of the record run, and the late
change's assembly's equals that of the copy of section 5. The own checks of
the same run passed: the top's floorplan check (23 and 30 checks, its
spoiled case failing), ``make checks`` (each check failing on its spoiled
case), flat timing of the frozen assembly (setup +27.8 ps and hold +3.3 ps
at SS, +183.2 and +6.0 ps at FF), the clock check across the levels at SS,
TT and FF, the hold table of the worst ends and its spoiled case, the late
change's outline check (die and 479 pin shapes as frozen, its spoiled case
failing) and flat timing of the late change's assembly (+22.3 and +9.9 ps at
SS, +178.5 and +9.1 ps at FF). The lines below are from the run's log.

::

    SIGNOFF PASS tuple_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
    eco: 6 partition inputs with the top's part under 5.0 ps: u_tuple0/ring_in_data[1] ...
    eco: repaired, top's part of hold at 2403 partition inputs at least 5.4 ps at fast (u_tuple0/ring_in_data[30])
    PASS flat timing: SS.func SS.shift FF.func FF.shift
    make signoff rc=0

7. Not Checked
==============

``signoff/pending`` lists no open item. Leakage recovery by threshold voltage
was not run. Flat timing judges each group of partition pins on its path of
least slack. Judged on every pin (``make flat-timing-pins`` and
``make eco-flat-timing-pins``, run afterwards on the same databases, not
steps of ``make signoff``), each assembly has parts over budget that the
default judgement does not see: the frozen top's part of the hold of
``ring_in_data[24]`` into ``u_tuple0`` (-1.8 ps at FF), and the late
change's partition's part of the setup of four ``slot_key`` pins (up to
243.6 of 241 ps at SS) (verification notes, known gaps).
