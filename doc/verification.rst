.. ----------------------------------------------------------------------------
.. verification.rst : testbench runs, coverage, mutants and known gaps
.. ----------------------------------------------------------------------------

=============================================
Harmony-MFC Megaflow Cache: Verification
=============================================

1. Testbench
============

The top-level testbench (``megaflow_cache_tb``) is written from the interface
specification and checks every output in every cycle against a reference
model of the tables, the configuration and the queues. It has twelve runs,
selected by ``+test=NAME``, which the sign-off command runs in Verilator and
``make bench`` runs on the simulator. Each run ends with ``BENCH PASS`` and
stops on a watchdog. The runs are listed below.

==================  ===========================================================
run                 content
==================  ===========================================================
``workload``        keys offered at 595 M/s and commands at 200 M/s over a
                    window of 10,200 cycles; prints ``lookup_mps`` and
                    ``command_mps`` and gives the activity for power
``latency``         one key on an idle cache; prints ``latency_cycles``
``commands``        every outcome of section 5.2 of the interface, every
                    ``cmd_tuple`` value, two commands on one bucket, lookups in
                    every slot offset from a check, direct answers between
                    inserts, writes followed by idle slots
``priorities``      ties across tuples, each priority bit deciding a contest,
                    all 48 destination lists and list indexes 48 to 63
``result_ready``    one result a cycle with ``result_ready`` held high, the
                    port toggling every cycle, random at four densities and
                    held low past every queue, each without loss, repeat or
                    reordering; random ``status_ready`` and full queues;
                    ``rst_n`` alone with results in the link and the receive
                    queue, and a key and a ring access in the first cycle
                    after each reset
``ring``            every register of every node, back-to-back writes to one
                    node, reads with their repeat, unmapped addresses
``ring_live``       mask and enable writes swept over a check and its write in
                    every tuple, and the software rule for mask changes
``resets``          each reset alone in mid-traffic, both together, at their
                    minimum lengths, an access in the first cycle after each
``reset_crossing``  each reset alone in each cycle of a write and a read
                    crossing, after odd and even numbers of earlier writes
``buckets``         two inserts in every bucket of every tuple after reset,
                    and keys one 16-bit group away from a stored key
``cases``           replay of the directed cases in ``tests/cases``, whose
                    expected results the Python model gives
``clear``           CONTROL.CLEAR in mid-traffic and swept over a command
==================  ===========================================================

The Python model (``model/mfc_model.py``) is a second reference, written from
the same specification, and ``tests/cases/generate.py`` writes the directed
cases with its expected results.

The testbench and its stimulus are locked from release 1.1. A new run is
added in a new file, and the locked files are not changed.

2. Figures
==========

The figures below are from the sign-off command's runs on the RTL with the
result port at the east edge (section 16 of the specification), before its
commit; the mutant figures are those of the default draw. They are figures of
release 1.0. Those of release 1.1, with the clock gating of section 17 of the
specification, are recorded in ``runs/release-1.1.rst``.

=====================================  ============================  ===========
figure                                 value                         bar
=====================================  ============================  ===========
lookup rate with 200 M commands/s      595.1 M/s                     595
command rate                           200.0 M/s                     200
latency                                13 cycles                     15
lines covered                          99.8%                         90
branches covered                       99.5%                         90
mutants caught, partition              28 of 30, 18 of 20 control    26, 14
mutants caught, top                    29 of 30, 19 of 20 control    26, 14
simulation time of the twelve runs     about 22 s                    40 s
=====================================  ============================  ===========

3. Surviving Mutants
====================

Each mutant that survives the default draw was given a test where the ports
could show it. Those left change nothing that the ports can see, for the
reasons in the table below. Sign-off set the result link's clock gate
mutant aside in release 1.2's release run and counted it a survivor in
release 1.3's, with the same RTL and bench (top: 96.7% then 93.3% of all
mutants, 95% of control mutants in both).

===========================================  =====================================================
mutant                                       reason it is not visible
===========================================  =====================================================
``action_write`` hold arm inverted           a write slot always follows its check by exactly three
(command control)                            slots, so the register is used only in the cycle after
                                             the check loads it
ring node capture gate, scan enable          the request registers then load every cycle, but the
inverted                                     holding register changes only on a take, while the
                                             request is low, so power only
``read_lookup`` reset lost                   reloaded every cycle from a register that resets, so it
                                             is 0 by the second edge of a reset that lasts 16 ns
``acknowledge_seen`` loads inverted data     the clk side acknowledges within four ``clk`` cycles,
                                             long before the repeat pass 11 ``ring_clk`` cycles later
merge capture gate, scan enable inverted     the capture registers load the same values in the
                                             cycles where they are used, so power only
tuple 7 ``request`` not cleared at grant     the grant repeats a write of the same value or rereads
                                             the register, and its acknowledge lands after the next
                                             request is captured
result link clock gate held open             the link data register then loads every cycle, but the
(``u_link_gate``)                            result port takes it only in the cycle after a send, when
                                             it holds the sent value, so power only
===========================================  =====================================================

4. Protocol Models and Own Checks
=================================

The Murphi models of the slot pipeline are described in section 15 of the
specification. The project's own checks cover what the sign-off command does
not measure, and each was seen to fail on the input in ``tests/cases`` that
its table row names.

=====================================  ============================================  ==============================
check                                  what it holds                                 failing input
=====================================  ============================================  ==============================
``make check-floorplan``               utilization, keep-outs, pin sides, macro      ``floorplan_bad_partition.tcl``
                                       orientation, chains, layers, M6 band,
                                       channels
``make check-scan``                    shift through all 18 chains, lengths and      ``scan_cut_chain.py``
                                       inversion against the netlist
``make check-reset-x``                 no control output unknown after reset, RTL    ``reset_x_lost_reset.py``
                                       and synthesized netlists of both levels
``make check-slvt``                    SLVT share at most 35% at each level and in   ``slvt_heavy.def``
                                       all
``make check-scan-exceptions``         the reasons for the multicycles on the scan   ``scan_exceptions_spoiled.py``
                                       ports, on the routed netlists
``scripts/hash_matrix.py --check``     every 8x8 group of the hash matrix has full   ``hash_rows_singular.sv``
                                       rank
=====================================  ============================================  ==============================

The scan exception check proves the multicycle paths on ``scan_in`` and
``scan_out`` in the functional constraints. It reads the routed netlists of
both levels and the pin functions of the cells from the Liberty files. Every
scan flop cell must ignore SI while SE is low. Every load reached from a
``scan_in`` port, through buffers, inverters and the scan pins of the
partitions, must be an SI pin. The SE pin of every scan flop must be on
``scan_en`` through buffers and inverter pairs only, because ``scan_en`` is held
at 0 in this mode. Every ``scan_out`` port must be driven from the output of a
scan flop, and the multicycles must name no other port. On the last routed
netlists it passes for all 18 chains and 25,673 scan flops, 6,424 of which
take SE through inverter pairs. The spoiled netlists give ``scan_in[16]`` the D
pin of a scan flop as a load, tie one SE pin to a functional net and feed
``scan_out[16]`` from ``cmd_valid``, and each fails on its own property.

5. Power Recovery
=================

Findings R18 to R21 of *Harmony-MFC Megaflow Cache: Design Review* come from
the power recovery of release 1.1 (section 17 of the specification). The
runs and checks that cover them are listed below.

=======  ===================================================  =================================
finding  cover                                                run
=======  ===================================================  =================================
R18      flat timing of the slot crossings into ``u_tuple3``  ``make flat-timing``
         and ``u_tuple7`` at SS and FF, with the top's and
         the partition's shares both held
R19      the partition's clock and electrical checks at       sign-off of ``tuple_engine``
         every corner, and hold at the macro inputs at FF
R20      ``clear`` and the prefill of every run, with the     gate-level simulation of the
         macro clock gates in the netlist                     sign-off
R21      four-state reset check of the RTL and synthesized    ``make checks``, mutant runs of
         netlists of both levels, and the mutant runs         the sign-off
=======  ===================================================  =================================

6. Known Gaps
=============

The following are not covered, or covered only in part.

- Both ways of one bucket never hold the same valid key, because an insert
  updates a matching way, so the rule that way 0 wins is not reached from the
  ports.
- ``cmd_tuple`` of ``TUPLES`` or more cannot occur with eight tuples and a
  3-bit port, so that row of section 5.2 of the interface is not reached.
- The neighbour-key lookups use full masks only, and the priority contests
  use two entries at a time with single-port actions.
- Keys and commands carry a zero payload while their valid is low, so payload
  noise on those inputs is not tested.
- The mask sweep of ``ring_live`` is timed for a ``clk`` period of 0.941 ns.
  At another period its coverage checks fail rather than pass.
- The scan shift check cannot tell flops reordered within one chain, since a
  reordered chain still shifts correctly.
- The layout flow changes the netlist after synthesis, and only the
  sign-off's equivalence checks compare the final netlist with the RTL. In
  run top-route-10 they found one register of the priority merge fed from a
  command key register: restitching the top's scan chains on the built tree
  had moved a buffer that repair had shared between the old chain end and
  functional logic. The restitch now stops at a shared net, but no check of
  the project's own runs between the flow's stages.
- The checks of ``result_ready`` after a reset with results in flight (the
  46 passes of ``rst_n`` alone and the credit count that follows) have not
  been seen to fail on a fault of the design, because no drawn mutant touched
  the result port's reset or its credit register.
- The workload's longest result takes exactly 15 cycles, the limit, so the
  check of it has no margin and has not been seen to fail. Its rate check
  is equally tight: one key fewer in the window reads 594.98 M/s.
- That ``result_ready`` acts through one gate cannot be seen in simulation.
  Only the layout's timing of that input shows it.
- The ``resets`` run drives a 12 ns ``rst_n`` pulse, below the 16 ns minimum
  of the interface, so it tests a reset shorter than the one specified.
- A clock gate of release 1.1 held open changes power only, never a port, so
  neither the testbench nor the mutants can catch it. Only sign-off's power
  figure shows it.
- Flat timing judges the split of each crossing between the levels on the
  path of least slack through each group of partition pins (such as
  ``slot_*`` of one instance). The late change's assembly is also judged on
  every pin, as a step of ``make signoff`` (``make eco-flat-timing-pins``);
  the frozen assembly is judged on every pin only by ``make
  flat-timing-pins``, outside ``make signoff``, because it fails there: the
  top's part of the hold of ``ring_in_data[24]`` into ``u_tuple0`` is
  -1.8 ps at FF, while the group's path of least slack,
  ``ring_in_data[21]``, gives +2.4 ps. On release 1.2's databases the
  judgement on every pin failed the late change's assembly too, on the
  partition's part of the hold of ``ring_in_addr[7]`` into ``u_tuple0``
  (-1.4 ps at FF); it passes on release 1.3's (``runs/release-1.3.rst``).
- Until release 1.3 flat timing judged a partition pin only on paths from
  or to top registers, so the ring inputs of ``u_tuple1`` to ``u_tuple7``,
  each driven by the partition before it over top wires alone, were judged
  nowhere. They are now judged with the upstream partition and the top's
  wires as the other side. The scan chain ends still read "no register
  path" in both modes, since the chains run between top ports and the
  partitions; only sign-off's port budgets time them.
- The late change's route holds each ring and slot input's share of hold to
  a margin on its own estimate of flat timing's split (15 ps and 5 ps). On
  release 1.2's layouts flat timing read ring inputs up to 8.6 ps and slot
  inputs up to 1.3 ps below that estimate, so the margins rest on the gap
  measured there, not on a bound.
