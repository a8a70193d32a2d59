.. ----------------------------------------------------------------------------
.. flat-timing.rst : flat timing of the top with its eight partitions
.. ----------------------------------------------------------------------------

=================================
Flat Timing Across the Hierarchy
=================================

1. Method
=========

``megaflow_cache`` holds eight hardened ``tuple_engine`` partitions
(``u_tuple0`` to ``u_tuple7``). Sign-off times each level alone, the top
through the partition's Liberty view, so no run there sees a path from a top
register into a partition register. ``make flat-timing`` times the whole
design flat: both final netlists are linked under ``megaflow_cache``, the top's
SPEF is read, and the partition's SPEF once for each instance with
``read_spef -path``. The top's SDC of the mode is read with the tree taken as
built, so the port budgets of the top count from the mean register arrival of
the flat design. Clocks are propagated and one corner is loaded a session.
The four sessions are listed below.

=======  ======  ==============================================
corner   mode    Liberty
=======  ======  ==============================================
SS       func    cells at SS, macros' typical view (10% derate)
SS       shift   cells at SS, macros' typical view
FF       func    cells at FF, macros' typical view
FF       shift   cells at FF, macros' typical view
=======  ======  ==============================================

Each session prints setup and hold WNS and TNS, and for every partition
instance and every port budget of the partition's sign-off configuration the
worst setup and hold path from a register on one side to a register on the
other. The path is split where it enters or leaves the partition. The crossing
net counts to the top. The top's part on the way in, and the partition's part
on the way out, count from the partition instance's mean register clock
arrival of that clock at the session's corner, midway between early and
late, which is the reference of the partition's own port constraints. The
other side takes the rest of the period (setup) or of the slack (hold). Up to
the runs of top-route-19 the split counted from the clock of the one
register at the end of the path instead, which charged the partition's own
skew (its ingress registers come up to 42 ps before its mean at SS) to the
top. The shares that the checks hold them to are given in the
table below.

========  ==========================  ===============================
check     top                         partition
========  ==========================  ===============================
setup     at most the budget (550)    at most the period less budget
hold in   at least the least delay    at least its negative
hold out  at least the negative       at least the least delay
========  ==========================  ===============================

A session fails on a missing input, a section that is not found or not
parsed, a negative WNS, a negative crossing slack, a share over its budget,
or a driver without parasitics. A missing top SPEF fails the session too,
but the figures are still printed.

2. Inputs
=========

The top was still at global routing (congestion, GRT-0116), so no top
``final.v`` or ``final.spef`` existed. The runs below therefore took the
top's netlist from its clock-tree database and no top SPEF. They are a
development run of the script, not flat sign-off figures. The inputs are
listed below (first 16 digits of the sha256).

=================================  ================  =========================
file                               sha256            note
=================================  ================  =========================
``tuple_engine/final.v``           0d4bfdaa82008db5  routed partition
``tuple_engine/final.spef``        496ca367a273ef8f  routed partition
``megaflow_cache.cts.v``           553dcbfc18beec66  top after the tree, written
                                                     from ``cts.odb``
top SPEF                           none              not yet extracted
=================================  ================  =========================

The run was made as follows, with the scratch build of the layout::

    make -f tools/flat_timing.mk BUILD=<partition build> FLAT_DIR=<scratch> \
         FLAT_TOP_NETLIST=<scratch>/megaflow_cache.cts.v FLAT_TOP_SPEF= flat-timing

Each session took about 6 s on four cores.

3. Figures
==========

The whole-design figures of the four sessions are given below. Every session
failed, on the missing top SPEF (22,394 top drivers without parasitics) and
on hold.

=======  ======  ===========  ============  ==========  =============
corner   mode    setup WNS    setup TNS     hold WNS    hold TNS
=======  ======  ===========  ============  ==========  =============
SS       func    -200.4 ps    -65,532 ps    -697.2 ps   -268,294 ps
SS       shift   805.9 ps     0             -697.2 ps   -268,219 ps
FF       func    57.1 ps      0             -401.8 ps   -165,274 ps
FF       shift   872.3 ps     0             -401.8 ps   -165,236 ps
=======  ======  ===========  ============  ==========  =============

The worst setup paths at SS func end on the top's output ports
(``cmd_ready``, ``status_valid``), whose wires carry no parasitics here. The
worst hold path is the top's own (``u_slot_arbiter`` to ``u_slot_tracker``),
before any hold repair of the top. Neither says anything of the crossings.

The crossings of ``u_tuple0`` and ``u_tuple7`` at SS func are given below
(ps). The other instances lie between them.

========  ==========  ======  =====  ======  ======  ======  =====  ======
instance  ports       way     check  slack   top     budget  part   budget
========  ==========  ======  =====  ======  ======  ======  =====  ======
u_tuple0  slot_*      input   setup  428.9   387.6   550     124.5  391
u_tuple0  slot_*      input   hold   -121.6  -165.9  0       44.3   0
u_tuple0  lookup_*    output  setup  441.2   359.4   550     140.4  391
u_tuple0  lookup_*    output  hold   301.0   216.8   0       84.2   0
u_tuple0  ring_in_*   input   hold   271.5   284.7   0       -13.2  0
u_tuple7  slot_*      input   setup  347.4   450.0   550     143.6  391
u_tuple7  slot_*      input   hold   -97.0   -145.9  0       48.9   0
u_tuple7  ring_out_*  output  hold   28.1    -79.1   0       107.2  0
========  ==========  ======  =====  ======  ======  ======  =====  ======

Setup across the slot and result buses meets both shares at both corners,
with the top's part between 347 and 450 ps at SS. Hold into the partition
fails at every instance and corner (-86 to -159 ps at SS, -60 to -96 ps at
FF), because the partition's registers are clocked about 280 ps after the top's
launch registers (381.7 against 103.0 ps at SS on ``u_tuple0``). That is the
latency that the top's tree must add ahead of each ``u_tupleN/clk``, and it is
to be judged again on the routed top. The ring crossings meet their slack but
fail a hold share by 13 to 79 ps, each side leaning on the other's margin.

4. Spoiled Cases
================

``make flat-timing-case`` runs SS func twice, and each run must fail on the
finding named below. Both did.

===================================  ==================================  ========
case                                 finding                             result
===================================  ==================================  ========
partition SPEF missing               ``fail: missing input ...spef``     fails
``flat_timing_tight_budget.toml``    slot_* setup rows over budget       fails
(slot bus budget 200 ps)             (top 347 to 450 ps against 200)
===================================  ==================================  ========

Without the top's final files, ``make flat-timing`` stops each session at
once with ``fail: missing input .../megaflow_cache/final.v``.

5. Open Items
=============

- The sessions are to be run again on the routed top's ``final.v`` and
  ``final.spef``. Only those figures count.
- The partition's SPEF leaves 446 loads of 443 nets without a resistor to
  their driver. These are counted, not failed.
- A share counts from one register's clock arrival, not from the mean that the
  partition's SDC uses, so a share can be off by the partition's own skew.
- Ports whose far side is a port or another partition (scan chain ends, most
  ring ports) have no register on the top's side and are listed as having no
  register path.

6. Routed Top
=============

``make flat-timing`` ran on the routed top of run top-route-01 (commit
72d31bb) with the routed partition, both with their extracted SPEF. Every
session failed, as the table below shows. The top's SPEF leaves 1,154
drivers without parasitics (tie cells and unloaded outputs), which the script
counts as a failure of its own.

========  ============  ===========  ========  =====================================
session   setup WNS     hold WNS     findings  worst crossing
========  ============  ===========  ========  =====================================
SS func   -141.9 ps     -7.5 ps      23        slot bus to ``u_tuple7``, -71.7 ps
SS shift  +705.6 ps     -7.5 ps      22        the same functional crossings
FF func   +68.0 ps      +8.7 ps      5         ``u_tuple0`` results, hold -13.6 ps
FF shift  +872.3 ps     +8.7 ps      5         the same
========  ============  ===========  ========  =====================================

The top's part of the slot bus crossing takes 634 to 881 ps at SS against its
550 ps share, while the partition's part takes only 108 to 152 ps of its
391 ps. The crossings into the merge take 551 to 743 ps. The split of the
crossing budget therefore no longer fits the layout: the partition needs
about 160 ps, and the top could be given about 730 ps, which the far column
still misses by up to 150 ps. Moving the budgets means new partition views,
and is left to the next run.

7. Routed Top of top-route-11
=============================

``make flat-timing`` ran again on ``top-route-11`` with the partition of its
last whole sign-off, under the split of 700 ps for the top and 241 ps for
the partition. Every session failed, as the table below shows. The 1,188
drivers without parasitics are tie cells and unloaded outputs of the top,
which the script counts as a failure of its own.

========  ============  ===========  ========  ======================================
session   setup WNS     hold WNS     findings  worst crossing
========  ============  ===========  ========  ======================================
SS func   -101.3 ps     +22.1 ps     11        results of ``u_tuple7``, -28.3 ps
SS shift  +453.1 ps     +22.1 ps     10        the same shares over budget
FF func   +43.3 ps      -1.3 ps      3         slot bus into ``u_tuple4``, hold share -13.7 ps
FF shift  +865.8 ps     -1.3 ps      3         the same
========  ============  ===========  ========  ======================================

The partition's part of the slot and result crossings is 112 to 192 ps of
its 241 ps at SS. The top's part is 361 to 848 ps of its 700 ps: the slot bus
into ``u_tuple2`` (706.6 ps), ``u_tuple3`` (774.5), ``u_tuple6`` (738.5) and
``u_tuple7`` (847.7 ps, -26.9 ps of slack), and the results of ``u_tuple4``
(805.9), ``u_tuple6`` (734.0) and ``u_tuple7`` (791.7 ps, -28.3 ps of slack)
are over it. The worst path of the whole design is ``result_ready``
(section 4 of ``runs/top-route-11.rst``). Hold at SS passes, since the clocks
are balanced again after repair.

8. Routed Top of top-route-13
=============================

``top-route-13`` is the top routed on the partition with the frozen outline.
``make flat-timing`` on it failed every session, as the table below shows.

========  ============  ===========  ========  ======================================
session   setup WNS     hold WNS     findings  worst crossing
========  ============  ===========  ========  ======================================
SS func   -134.6 ps     +21.7 ps     9         slot bus to ``u_tuple7``, -13.2 ps
SS shift  +348.6 ps     +21.7 ps     8         the same shares over budget
FF func   -14.5 ps      +1.5 ps      4         slot bus into ``u_tuple4``, hold share -15.1 ps
FF shift  +847.3 ps     +1.5 ps      3         the same
========  ============  ===========  ========  ======================================

The top's part of the slot and result crossings is 318 to 833 ps of its
700 ps, over it into ``u_tuple3`` (714.5), ``u_tuple6`` (705.9) and
``u_tuple7`` (833.0 ps, -13.2 ps of slack) and on the results of ``u_tuple5``
(804.4) and ``u_tuple7`` (819.0 and 796.7 ps). The partition's part is 96 to
128 ps of its 241 ps. At SS the hold share of the results of ``u_tuple0`` is
-37.7 ps for the top, against +86.9 ps inside the partition.
