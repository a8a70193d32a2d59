.. ----------------------------------------------------------------------------
.. release-1.2.rst : mended seed matrix, reset figures, record and release runs
.. ----------------------------------------------------------------------------

=============================================================
Mended Seed Matrix, Reset Figures and the Runs of Release 1.2
=============================================================

1. Changes
==========

Release 1.2 keeps the frozen partition and top of release 1.1 and makes the
late change again, as an engineering change on their signed-off databases,
with a mended seed matrix. The frozen RTL, layouts and views are unchanged;
the partition's constraints change only in a comment. It also measures the
raw resets at every synchronizer of both levels and states the figures in
the documents.

=====================================  ==================================================
item                                   change
=====================================  ==================================================
seed matrix (``SEED_ROWS``)            drawn so that every 8x8 group and its sum with
                                       ``HASH_ROWS`` have full rank (section 2)
late change's partition                made again from the frozen partition, with the
                                       port paths' and the scan enable's frozen wires
                                       kept (section 3)
late change's assembly                 made again on the new views (section 4)
flat timing                            measures each reset synchronizer's offset and
                                       judges their spread (section 5)
documents                              interface, specification and integration notes
=====================================  ==================================================

2. Seed Matrix
==============

With seed bit *g* set, two keys that differ by *d* only inside group *g*
land in buckets that differ by (H\ :sub:`g` XOR M\ :sub:`g`) d. Release 1.1
drew the seed matrix M so that only its own blocks had full rank. The rank
of each block of H XOR M, computed by the mended rank check on release 1.1's
package, is given below.

=========  ==============================================================
rank       groups
=========  ==============================================================
6          0, 2, 3, 5, 11, 12, 15, 17, 29
7          1, 6, 7, 8, 9, 13, 14, 16, 18, 20, 22, 23, 25, 27, 28, 30, 31
8          4, 10, 19, 21, 24, 26
=========  ==============================================================

A seed with bit 5 set therefore put the 256 keys that differ only in key
bits 47:40 into 64 buckets, four to a bucket, and half of their inserts came
back bucket full.

The generator now draws each block of M until the block and its sum with
the block of H both have full rank, from the same generator seed. The rank
check tests H, M and H XOR M, and ``make eco-hash-check`` requires it to
fail on three spoiled packages: two equal rows of H, a seed matrix with two
equal columns, and release 1.1's seed matrix (``seed_sum_singular.sv``, on
the sum, in 26 groups). The directed case generator fails when a seed bit
merges keys that differ only in its group, and ``seed.hex`` gains a case of
256 such inserts under seed bit 5.

The bench's ``seed_groups`` sequence sends the input of the finding: both
resets, READY, MASK all ones, SEED 0x20 and ENABLE 1 to a random tuple, then
256 inserts of one random base key with bits 47:40 from 0 to 255, and the
same with seed bit 1. It requires every insert to succeed and every key to
hit. It is part of the ``seed`` run, since sign-off allows twelve runs, and
runs alone with ``+test=seed_groups``. Alone on the former matrix (the
patched copy with release 1.1's package) it failed, and on the new one it
passes, as do the 12 runs of ``make eco-bench``:

::

    ERROR 1577.822 ns, clk edge 1677: status 4, the sequence expects 0      (former matrix)
    BENCH FAIL: seed_groups, stopped after 20 errors
    513 results judged, 0 of them with more than one allowed outcome; 1024 statuses
    BENCH PASS                                                              (new matrix)

3. Late Change's Partition
==========================

The change is made as in release 1.1 (``runs/eco-partition.rst``): the
patched RTL is synthesized, its new cones are copied into the frozen
partition's routed database, placed in the free area beside mask and hash,
and routed incrementally with the frozen nets of the south band. The new
XOR trees change what the patch copies: 1,159 cells added (144.2 um2) and
173 removed, 2,432 nets touched.

The runs below start from the same placed database (thread count 8).

==========  ================================================  ==========  =========  ==========
run         route                                             markers     hash       whole
                                                                          stage      block
==========  ================================================  ==========  =========  ==========
eco12-1     release 1.1's settings: south band and channel    0           +24.9 ps   -48.1 ps
            mouth routed again (4,735 frozen nets)
trial       same, M2 and M4 cut by half below the channel     0           -27.5 ps   -57.9 ps
            mouth (``south_half``)
trial       same, no cut in the south band (``band_cut``)     shorts      not        not timed
                                                                          timed
scratch     frozen nets of the budgeted port paths keep       0           +35.0 ps   +26.7 ps
            their wires, found by the timer's fan-out
            (1,263 of 4,735)
eco12-2     the same, found by a walk over the netlist,       0           +26.9 ps   +20.8 ps
            which also takes the registers' output nets
            (1,580 of 4,735)
eco12-3     and those of the scan enable tree (1,666 kept,    0           +22.8 ps   +21.6 ps
            3,069 routed again)
trial       and those of ``ring_in_*`` and ``ring_out_*``     2,118       not        not timed
            (2,060 kept)                                                  timed
==========  ================================================  ==========  =========  ==========

In eco12-1 the worst path was the port path of ``slot_key[128]``: the wire
from its input buffer to its first hold buffer, 18 um in the frozen layout,
took 157 um round the crowded gcells at the south edge (x 54 to 72 um,
y 0 to 6 um, up to 20 wires against 3 to 6 tracks), and repair could not
touch the frozen buffers. The band trial without the south cut stopped in
the detailed route with hundreds of shorts and was ended. Keeping the frozen
wires of the port paths, which the change does not need to move, closed
setup. The scratch run found them with a fan-out command of the layout tool
that OpenROAD does not have; the flow walks the netlist instead, which keeps
317 more nets, and the route came out 5.9 ps worse. Sign-off of eco12-2 then read 0.335 ns of slew at the scan enable of
``u_ingress.kind[2]`` (limit 0.32 ns): its net, from the scan enable tree,
had gone from 110 to 202 um. eco12-3 keeps the scan enable tree's wires too,
and its sign-off passes every check but ``record``, which compared it with
release 1.1's change. The ring ports' wires were tried as well, since flat
timing judged on every pin reads the partition's part of the hold of
``ring_in_addr[7]`` in ``u_tuple0`` at -1.4 ps at FF in eco12-3 (section
6). Their wires along the south edge left the incremental route 2,118
markers, and that run was ended before the route's last resorts, which move
every frozen wire. eco12-3 is the change of release 1.2. Its first sign-off:

::

    SIGNOFF FAIL tuple_engine_eco (not signed off): 29 passed; failed: record
    fail wire_length_um: 1.7133e+05, recorded as 1.5568e+05 (within 3.11e+03)
    setup_slack_ns=0.024648 hold_slack_ns=0.008736 power_mw=38.35 cell_area_um2=1617

The outline check passes (die and 479 pin shapes as frozen), and fails on
its spoiled case.

4. Late Change's Assembly
=========================

The assembly reads the frozen top onto the new abstract and views. The
router's check found 45 markers against the new abstract, and their 31 nets
were routed again (0 markers). The step of release 1.1 that measures the
top's part of hold at each partition input found seven ring inputs of
``u_tuple0`` under 5 ps at FF (least -14.2 ps, ``ring_in_data[24]``), and
added 11 buffers ahead of the seven top cells that drive them; after the
route the least part is +6.6 ps at FF. One net over the slew limit took its
buffer as in release 1.1. Flat timing of the assembly passes:

::

    flat: setup  wns     21.6 ps  tns        0.0 ps        (SS func)
    flat: hold   wns      7.7 ps  tns        0.0 ps        (FF func)
    PASS flat timing: SS.func SS.shift FF.func FF.shift

5. Resets
=========

Flat timing now measures, in its functional sessions, each first stage of
a reset synchronizer that ``rst_n`` or ``ring_rst_n`` reaches: the arrival
from the port plus the flop's setup, less its clock arrival, which is the
offset after a change at which the synchronizer takes it at the next edge.
The offsets of one clock must spread over less than its period, and the
result port's synchronizer of ``rst_n`` must come 0 to one period after the
west column's; a spoiled case with the bound at 100 ps fails. The figures
below are at SS (FF in brackets), frozen assembly, with the late change's
assembly where it differs.

========================================  ==============================  ==============================
figure                                    frozen assembly                 late change's assembly
========================================  ==============================  ==============================
``rst_n`` on ``clk``, 19 synchronizers    -482.1 to +244.9 ps, spread     -485.2 to +245.6 ps, spread
                                          727.0 ps (388.6)                730.8 ps (390.9)
west column's synchronizer                -332.6 ps (-211.1)              same
result port after the west column         577.5 ps (290.3)                578.2 ps (290.7)
``ring_rst_n`` on ``clk``, 9              spread 777.4 ps (406.2)         775.4 ps (404.8)
``rst_n`` on ``ring_clk``, 9              spread 541.6 ps                 542.4 ps
``ring_rst_n`` on ``ring_clk``, 9         spread 774.1 ps                 767.2 ps
top's share to the partition pins         up to 630.2 ps ``rst_n``        up to 631.1 ps, 955.4 ps
                                          (``u_tuple7``), 957.0 ps
                                          ``ring_rst_n`` (``u_tuple3``)
partition's share, pin to synchronizer    up to 58.5 ps                   up to 59.9 ps
========================================  ==============================  ==============================

Every spread is under its period, so any two synchronizers of one clock take
a change at most one edge apart, a late resolve aside. The top's 1.5 ns bound
holds. The partition's constraints keep 391 ps from its pins; the top's
share, which the documents gave as 550 ps, is up to 957 ps, and what the
design needs is the spread, which flat timing now judges.

6. Flat Timing on Every Pin
===========================

Judged on every partition pin (``make flat-timing-pins``,
``make eco-flat-timing-pins``, not steps of ``make signoff``), flat timing
of the databases of eco12-3 and eco12-top finds one part over budget in
each assembly:

::

    fail: u_tuple0/ring_in_data[24] hold: top -1.8 ps against 0.0, partition 68.4 ps against 0.0    (frozen)
    fail: u_tuple0/ring_in_addr[7] hold: top 130.6 ps against 0.0, partition -1.4 ps against 0.0    (late change)

The first is the frozen top's, as in release 1.1. The second is the late
change's partition's part of a ring input whose wire the change routes
again; the four ``slot_key`` pins that release 1.1's change left up to
2.6 ps over the partition's 241 ps now pass, since their wires are kept.
Keeping the ring ports' wires too left the route 2,118 markers (section 3).

7. Record and Release Runs
==========================

The frozen levels keep release 1.1's recorded figures. The late change's
two levels were recorded in this build with ``signoff run CONFIG
--record``, the partition first and then the assembly beside the
partition's sign-off folder:

======================  ============  ========  ========  ==========  =========
level                   verdict       setup SS  hold FF   power TT    checks
======================  ============  ========  ========  ==========  =========
``tuple_engine_eco``    SIGNOFF PASS  +24.6 ps  +8.7 ps   38.35 mW    29
``megaflow_cache_eco``  SIGNOFF PASS  +6.4 ps   +10.6 ps  333.98 mW   30
======================  ============  ========  ========  ==========  =========

The assembly's first record run failed sign-off's design check, which
allows twelve bench runs, on the thirteenth run ``seed_groups``; the
sequence moved into the ``seed`` run and the record was made again.

The release run, of commit ``ad9b182``, ran from a clean clone into an
empty build folder, with the locked limits beside the checkout::

    make signoff CPUS=4-14 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

It started at 10:50 UTC on 26 December, shared the machine with a CI run
for its first 19 minutes, and ended with status 0 after 108 minutes:

::

    SIGNOFF PASS tuple_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tuple_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS megaflow_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS checks: scan shift, reset X, SLVT share and scan exceptions, each also failing on its case
    PASS flat timing: SS.func SS.shift FF.func FF.shift                      (frozen assembly)
    PASS flat timing, tight reset spread: the run fails on it
    PASS clock levels: SS TT FF
    eco: directed cases match the generator
    outline check passed: die and 479 pin shapes as frozen
    PASS flat timing: SS.func SS.shift FF.func FF.shift                      (late change's assembly)

Every level's ``record`` check passed. The figures equal the record's:

======================  ========  ========  ==========  ========================
level                   setup SS  hold FF   power TT    coverage, mutants
======================  ========  ========  ==========  ========================
``tuple_engine``        +29.5 ps  +7.0 ps   37.53 mW    100/100%, 93/90%
``megaflow_cache``      +7.9 ps   +10.5 ps  327.38 mW   99.8/99.5%, 97/95%
``tuple_engine_eco``    +24.6 ps  +8.7 ps   38.35 mW    100/100%, 93/90%
``megaflow_cache_eco``  +6.4 ps   +10.6 ps  333.98 mW   99.8/99.5%, 97/95%
======================  ========  ========  ==========  ========================

The final DEF files of all four levels equal those of the record runs'
build, and those of the frozen levels, with their GDS, equal what a clean
checkout of release 1.1 (``46e1af0``) builds. Flat timing of the frozen
assembly reads setup +27.8 ps and hold +3.3 ps, as in release 1.1, and of
the late change's assembly setup +21.6 ps at SS and hold +7.7 ps at FF.
``make handoff HANDOFF_ECO=1`` then built the hand-off views of all four
levels from the run's databases.

8. Open Items
=============

- Flat timing judged on every pin fails on one part in each assembly
  (section 6).
- The top keeps its 1.5 ns bound on the raw resets; the documents' figures
  rest on flat timing's measurement, which fails when a spread reaches the
  period.
- The late change's hash stage keeps +22.8 ps in the flow, against the
  95 ps that the specification expected.
