.. ----------------------------------------------------------------------------
.. specification.rst : structure, floorplan, clocking and budgets
.. ----------------------------------------------------------------------------

=============================================
Harmony-MFC Megaflow Cache: Specification
=============================================

1. Design
=========

Harmony-MFC is the megaflow cache of a DPU's virtual-switch offload, built in
ASAP7. It is a tuple-space classifier. Eight hardened
partitions (``tuple_engine``) each hold one 256-bit mask and a two-way hash
table of 256 buckets in five SRAM macros. The top level (``megaflow_cache``)
accepts one flow key per cycle, broadcasts it to every partition, merges the
eight results by priority and resolves the destination bitmap. Insert and
delete commands share the partitions with lookups in slots that the top
schedules, and masks, tuple enables and destination lists are loaded over a
register ring on a clock of its own. The DPU carries two caches, one for each
400 Gb/s packet pipeline. Ports, registers and behaviour are specified in
*Harmony-MFC Megaflow Cache: Interface*, called the interface below.

2. Structure
============

2.1 Top level
-------------

The top level contains the units below. All of them are placed in one column
at the west end of the die, except the result port, which stands at the east
edge beside the result pins (section 8.3).

========================  =========================================================
unit                      function
========================  =========================================================
slot arbiter              key and command skid registers (two entries each) with
                          registered ready, slot schedule, result and status
                          credits, clear walk, answers for reserved operations
                          and out-of-range tuples
key broadcast             slot register, one copy for each partition row
                          (tuples 0 to 3 in the south row, 4 to 7 in the north row)
priority merge            registers the eight partition results, then two merge
                          stages, with ties to the lower tuple index
destination resolve       48 x 32-bit flop table in the ``clk`` domain, written
                          from the ring
result queue              output queue of 11 places, link launch registers and
                          the link credit count
result port               output registers, receive queue of 5 entries, credit
                          register and reset synchronizer (``u_result_port``)
status queue              output queue with credit return to the slot arbiter
ring slave                ring input register, top ring node (STATUS, CONTROL,
                          DEST), ring output register
========================  =========================================================

2.2 Partition
-------------

Each partition contains the units below. A partition answers the slot bus
through a fixed pipeline and never stalls.

=================  ================================================================
unit               function
=================  ================================================================
ingress            registers the slot bus at the south pins
mask and hash      ANDs the key with the mask and computes the 8-bit bucket index
bucket store       macro wrappers, address and write-data selection, write and
                   clear slots
compare            two 256-bit equality compares, way select (way 0 first), hit,
                   priority and action
command control    check decision, kept bucket index, masked key and action word
                   for the write slot, check status
ring node          ring pipeline register, decode, holding and read registers,
                   crossing into the ``clk`` domain where mask and enable live
=================  ================================================================

2.3 Memories
------------

Each partition holds the five macros below, 40 in all. Because the macros
have no write mask, the action macro is rewritten for both ways from the
check's read whenever a command writes.

===============  ===============  ==========================================  ===========
instance         macro            contents                                    orientation
===============  ===============  ==========================================  ===========
``u_way0_low``   fakeram_256x128  way 0 masked key, bits 127:0                MY
``u_way0_high``  fakeram_256x128  way 0 masked key, bits 255:128              R0
``u_way1_low``   fakeram_256x128  way 1 masked key, bits 127:0                MY
``u_way1_high``  fakeram_256x128  way 1 masked key, bits 255:128              R0
``u_action``     fakeram_256x64   way 0 entry in bits 31:0, way 1 in 63:32    R0
===============  ===============  ==========================================  ===========

A 32-bit entry holds the valid bit in bit 31, the priority in bits 30:23 and
the action in bits 22:0. The key words of a way count only while its valid
bit is set, and the clear walk therefore writes only the action macro.

3. Pipeline and Slots
=====================

3.1 Stages
----------

Each slot passes the registers below. Edges count rising edges of ``clk``
from the acceptance of a key (edge 0), as in the interface.

====  =========  ==========================================  ==================================================
edge  level      register                                    remark
====  =========  ==========================================  ==================================================
0     top        key or command skid register                transfer accepted
1     top        slot register and broadcast launch          slot kind, key, tuple, operation and entry
2     partition  ingress at the south pins                   slot kind reset to idle
3     partition  stage A, masked key and bucket index        tuple enable sampled, clear slot takes key bits 7:0
4     partition  macro address, enables and write data       write slot driven from command control
5     partition  stage B, read data of all five macros       clock-gated, loads only on a read
6     partition  stage C, compare and partition outputs      check decision kept by command control
7     top        merge input registers                       check status passed to the status queue
8     top        merge, first stage
9     top        merge, second stage
10    top        destination resolve                         destination list read
11    top        result link launch register                 from edge 10, or later from the result queue
12    top        receive queue entry at the east edge
13    top        result output register                      ``result_valid`` high after this edge
====  =========  ==========================================  ==================================================

A write slot hashes nothing. It reaches stage A at the edge at which its
check's decision is registered, and the macros take the kept bucket index,
masked key and action word at the next edge. A clear slot acts in all
partitions, whatever the tuple enable, and writes zero to the action word of
bucket ``slot_key[7:0]``.

3.2 Slot schedule
-----------------

A command takes a check slot and the write slot three slots later. The table
below follows one command from its check in slot *s*. The macro edge is counted
in the check's time base.

==========  =========================  ===========  ================================
slot        carries                    macro edge   bucket seen
==========  =========================  ===========  ================================
*s*         check                      4, read      before the command
*s* + 1     lookup                     5, read      before the command
*s* + 2     lookup                     6, read      before the command
*s* + 3     write                      7, write
*s* + 4     next check or a lookup     8, read      after the command
==========  =========================  ===========  ================================

The write needs no bypass, because the decision registered at edge 6 reaches
the macros at edge 7. A check four slots after the previous one reads at edge 8,
one edge after that write, which is why one command in flight and a check
spacing of four slots need no forwarding path from the write data. The
outcomes seen at the ports are listed in section 5.3 of the interface.

3.3 Latency
-----------

A key accepted at edge 0 without contention has its result registered at edge
13, two cycles inside the limit of section 3.4 of the interface. The link to
the east edge and the receive queue add two edges to the eleven of the frozen
RTL (section 16). Commands delay a waiting key by at most two cycles, because
only a write followed by the next check can occupy adjacent slots, so such a
key reaches the limit of 15 cycles. No cycle is therefore left for a retiming
register on the broadcast trunk, the result return or the link.

3.4 Throughput
--------------

A 400 Gb/s port carries 595.2 M packets/s at 64 bytes, counting the 20 bytes
of preamble and gap of each frame. Section 3.4 of the interface shows that the
slots left by 200 M commands/s exceed this by 67.3 M/s, about 11%. Lookups stay
above the line rate up to (1,062.5 - 595.2) / 2 = 233.6 M commands/s. The
highest command rate is one check every four slots, 265.6 M/s.

3.5 Queue sizes
---------------

Results pass two credit loops. The west column sends a result over the link
only while it holds one of D link credits, and the result port returns a
credit for each result that leaves the port. A result keeps its receive entry
until the port takes it, the offered one included, so D credits need D
entries. The table below follows one link credit with ``result_ready`` high.

=======  =====  ============================================================
edge     end    event
=======  =====  ============================================================
*s*      west   link launch register loads, link credit count falls
*s* + 1  east   receive queue entry written
*s* + 2  east   output registers offer the result
*s* + 3  east   port takes the result, credit register set
*s* + 4  west   link credit count rises
*s* + 5  west   link launch register loads again with the same credit
=======  =====  ============================================================

A credit is spent again five cycles after it was, so the link carries one
result a cycle only with five credits, and D is 5.

The slot arbiter accepts a key only while fewer than ``RESULT_DEPTH`` results
are owed, counting every result from the key's acceptance until its credit
returns from the result port. A key accepted at edge 0 is offered at edge 13
and taken at edge 14, and the credit register reaches the owed count and
``key_ready`` at edge 15. The place is taken again at edge 16, so 16 places
sustain one key per cycle, and ``RESULT_DEPTH`` stays 16, the figure of
section 4 of the interface. Results wait in the west column only while every
link credit is spent, so the result queue there never holds more than
``RESULT_DEPTH`` - D = 11 (its port and skid registers and 9 stored entries).
The receive queue holds the other 5. Neither loop has a cycle to spare. A
register added on the link or on the credit wire needs a sixth receive entry
and a ``RESULT_DEPTH`` of 17 to keep one key per cycle.

A command holds a status credit for about 10 cycles. With checks at least four
slots apart, at most three commands hold credits at the highest command rate,
and the four entries of the status queue do not throttle commands while
statuses are taken.

4. Register Ring
================

4.1 Order and latency
---------------------

The ring passes 11 ``ring_clk`` registers in the order below, one transfer a
beat, which gives the latency of section 6.2 of the interface.

=====  =======================  ============================================
count  register                 location
=====  =======================  ============================================
1      ring input register      top, west column
1      top node                 top, west column
8      tuple nodes 0 to 7       one ring pipeline register in each partition
1      ring output register     top, west column
=====  =======================  ============================================

A node decodes ``ring_in`` and registers the result as ``ring_out``. The path
between two neighbouring partitions is therefore one wire and one decode. The
longest hops, from tuple 3 at the east end of the south row to tuple 4 at the
west end of the north row and from tuple 7 back to the west column, span
about four partition pitches, roughly 300 ps with repeaters, well inside one
``ring_clk`` period.

4.2 Crossing and access time
----------------------------

All registers behind the ring are in the ``clk`` domain. A node that takes a
transfer on its first pass toggles a request through a two-flop synchronizer
into ``clk`` (at most three ``clk`` cycles), waits for the grant of section
6.4 of the interface (at most three cycles), applies or reads in one cycle and
toggles the acknowledge back through a two-flop synchronizer (at most three
``ring_clk`` cycles). That is at most 7 x 0.941 + 3 x 4.0 = 18.6 ns, while a
transfer cannot return to the same node within 11 ``ring_clk`` cycles (44 ns).
The second pass therefore completes the access, and an access takes the two
trips given in section 6.3 of the interface. The holding register is read by
``clk`` only after the synchronized request toggle, and the read register by
``ring_clk`` only after the synchronized acknowledge. Neither is sampled while
it changes.

4.3 Register map
----------------

The register map is section 6.1 of the interface. The configuration
registers (masks, tuple enables, destination lists and CONTROL) are all in the
``clk`` domain and are reset by ``rst_n`` alone. The ring domain holds only
ring logic.

5. Clocks
=========

5.1 Clock domains
-----------------

The frequencies of ``clk`` and ``ring_clk`` are given in section 2.1 of the
interface and the shift mode in section 8. The two clocks are asynchronous.
The table below lists what each clock runs.

============  ======================================================================
clock         registers
============  ======================================================================
``clk``       slot arbiter, broadcast, partition pipelines, merge, destination
              table, queues, configuration registers, ``clk`` side of the crossings
``ring_clk``  ring pipeline registers, decode, holding and read registers,
              ``ring_clk`` side of the crossings
============  ======================================================================

Crossing paths are bounded in the constraints by a maximum delay with no
hold check, and the first stage of each synchronizer stays off the scan
chains.

5.2 Clock gating
----------------

Wide registers that load rarely, such as the stage B read registers, the
masks, the destination table and the kept write data, stand behind the kit's
ICG cell. Its test enable is driven by ``scan_en``, which opens the gates for
shifting, and the gates work in both modes. Release 1.1 adds gates on the
macro clocks, on the partition's per-slot key registers and on two register
banks of the result link (section 17).

5.3 Clock trees
---------------

``clk`` enters on the west edge. The top's tree runs along the two trunks
(section 8.2) to the ``clk`` pin of each partition and is balanced against
the partition's own insertion delay, so that a top register and a partition
register on one slot or result path see nearly the same clock. The result
port (``u_result_port``) is clocked from a leaf of the trunk that feeds
``u_tuple3`` and ``u_tuple7`` at the east end of the array. Every port
register of the top, in the west column and in the result port alike, must
arrive within 5% of the period or 30 ps of the mean of all port registers at
each corner. The skew between the two ends enters the link and credit budgets
of section 9.4.

Inside a partition the macro clock pins are fed from their own branch, which
arrives about 50 ps before the clock of the registers that launch the macro
inputs. The macros need 50 ps of hold at their inputs (55 ps with the derate
of section 11), and the early branch covers it without delay cells on the 626
macro input pins of a partition. The same offset gives the read data 50 ps
more and takes 50 ps from the short path out of stage A. The channels keep
room for delay cells in case the built tree does not reach the offset. From
release 1.1 each macro's clock passes a clock gate of its own ahead of the
leaf buffer, and the branch is balanced again at FF (section 17.4).

6. Resets
=========

The effect of each reset alone, the clear walk and the minimum lengths are
given in section 7 of the interface. Both resets act synchronously, because
the kit's scan flops have no asynchronous clear. Both clocks must therefore
run while either reset is asserted. Each reset synchronizer is two flops, which
delay both the assertion and the release of the raw reset, and the crossings
take the AND of both raw resets synchronized into each domain.

The minimum lengths follow from these synchronizers.

- ``rst_n`` must reach the ``ring_clk`` half of each crossing, and that half
  must clear its request toggle before the ``clk`` half leaves reset, or the
  ``clk`` half sees a stale request and applies the held write again. The
  ``ring_clk`` half acts two to three ``ring_clk`` cycles after the raw reset
  falls, and the ``clk`` half leaves reset about two ``clk`` cycles after it
  rises. Three ``ring_clk`` cycles (12 ns) leave about 2 ns between the two in
  the worst phase, and a pulse of 10 ns can replay a write. The
  minimum is therefore four ``ring_clk`` cycles (16 ns). The same pulse is
  about 17 ``clk`` cycles, more than the 13 edges of the ``clk`` pipeline,
  which leaves no slot or result from before the reset.
- ``ring_rst_n`` must also flush the ring, whose 11 pipeline registers have
  no reset and hold random beats at power-up. A random beat could be taken as
  a write once the crossings leave reset. With ``ring_in_valid`` held low,
  11 cycles fill the ring with idle beats. The twelfth is a margin for the
  first edge, at which the master may not yet hold ``ring_in_valid`` low, and
  the synchronized release adds two to three cycles more.

The result port synchronizes ``rst_n`` with its own two flops at the east
edge. The top bounds the raw resets at 1.5 ns to every synchronizer, and flat
timing measures what decides the edge at which each synchronizer takes a
change: its offset, which is the reset's arrival at the first stage plus that
flop's setup, less the flop's clock arrival, all counted from the ports. A
synchronizer takes a change at the first edge at the port that comes no
earlier than the change plus its offset. At SS on the routed frozen assembly
(flat timing in the release run of release 1.2) the offsets of the 19 ``clk``
synchronizers of ``rst_n`` (two in the west column, the result port's and two
in each partition) run from -482 to +245 ps: the west column's is -333 ps and
the result port's comes 577 ps after it. Those of ``ring_rst_n`` spread over
777 ps on ``clk``. The late change's assembly reads them within 4 ps. Every
spread is under the 941 ps period, and flat timing fails when one reaches it.
The result port's reset therefore starts and ends at the same edge as the west
column's or one edge later, and each partition's at most one edge before or
after it, or one more where a synchronizer resolves late. The clear walk
starts seven cycles after the west column's release and so covers the latest
partition. No result moves from the release until the walk has ended, and
while one side is already in reset the other only drops results or credits
that its own reset clears a cycle later.

No port accepts a transfer while the logic behind it is in reset.
``key_ready`` and ``cmd_ready`` are register outputs that reset low, and a
node whose crossing is in reset forwards all transfers unchanged.

7. Partition Floorplan
======================

7.1 Outline
-----------

The outline is a rectangle 1.5 wide to 1 tall at 54% starting utilization,
counted as sign-off counts it: standard cells of the scan-inserted netlist at
the floorplan and macros, over the core. The five macros take
4 x (16.72 x 84) + 16.72 x 42 = 6,320 um\ :sup:`2`. The core area is
(cells + 6,320) / 0.54, its width W = sqrt(1.5 x area) and its height W / 1.5.
The table below applies this to the estimate and to the floorplanned netlist.

=========================================  ==========  =============  =============
case                                       cells       core area      W x H
=========================================  ==========  =============  =============
estimate, 19,000 placed cells              2,300 um2   15,960 um2     155 x 103 um
floorplanned netlist, before buffering     1,300 um2   14,110 um2     146 x 97 um
=========================================  ==========  =============  =============

The outline was fixed at RTL freeze (section 16) from the scan-inserted
netlist of that RTL, whose standard cells take 1,211.0 um\ :sup:`2` at the
floorplan. The core area is then (1,211.0 + 6,320.2) / 0.54 =
13,946.7 um\ :sup:`2`, and W = sqrt(1.5 x 13,946.7) = 144.6 um, which the
sizing rounds to a core of 145.152 x 96.120 um on the 0.054 um site and the
0.27 um row. At that width the three channels, each rounded down to the site,
leave 0.142 um between the action macro and the core's east edge, more than
the floorplan check allows (section 7.2). The frozen core is therefore one
site wider. It stays as frozen through the late change, and the floorplan
script takes it as given and prints beside it what the current netlist would
size. The frozen outline is given below.

===========  ======================  ==============  ==================
item         width x height          area            note
===========  ======================  ==============  ==================
core         145.206 x 96.120 um     13,957.2 um2    53.96% utilization
die          147.366 x 98.280 um     14,483.1 um2    1.08 um margin
===========  ======================  ==============  ==================

7.2 Macro row and channels
--------------------------

The macros stand in one row along the north edge, 84 um tall, with their
pins on M4 along one side edge. From west to east the row holds way 0 low
(MY, pins east), a channel, way 0 high (R0, pins west) abutting way 1 low (MY)
on their pinless sides, a channel, way 1 high (R0), a channel and the action
macro (R0, pins west). Each channel holds the read registers and compare of
the macros that face it. The three channels share the width that the row
leaves.

   channel = (W - 83.6 um - halos) / 3, at least 16 um

With the row's halos at 4.4 um in all, the row fits for W of 136 um or more.
At the floorplanned 146 um each channel is about 19.3 um wide, and at the
estimated 155 um about 22.3 um. The floorplan script stops with an error when
the frozen width gives channels below 16 um.

7.3 South band and pins
-----------------------

The band between the macros and the south edge, about 13 um tall at the
floorplanned outline, holds ingress, mask and hash, command control and the
output registers, next to the south pins. The table below gives the pins by
edge.

=====  ==========================================================  =====
edge   pins                                                        count
=====  ==========================================================  =====
south  slot bus (294), results (35), clocks, resets, scan,         341
       ``tuple_id``
west   ``ring_in_*``                                               51
east   ``ring_out_*``                                              51
=====  ==========================================================  =====

The 341 south pins are about 0.43 um apart on average along 146 um. Signal
pins stay below M6 so that the reserved band of section 7.4 stays free.

7.4 M6 band and power straps
----------------------------

The partition routes on M1 to M6 with its supply pins on M6. One third of the
M6 tracks is reserved for the top as a band along the south edge, so that the
top's trunks run directly above the pins they feed. The partition's M6 straps
run over the full height, through the band as well, because without them the
south ends of the macros and the south band would be fed over 15 to 34 um of
M5, about 1.5% of drop against the partition share of section 10.

A third of 97 um is 32.3 um, or 505 M6 tracks at the 64 nm pitch. The band is
about 38 um tall, which leaves those tracks free as long as the straps take
no more than 15% of the band's tracks. A trunk needs about 434 of them
(section 8.2).

8. Top Floorplan
================

8.1 Array
---------

The eight partitions are placed R0 in four columns and two rows, with plain
channels of at most 10 um between them. At the floorplanned outline the
column pitch is about 156 um and the array about 614 x 204 um. The top's
logic stands in a column at the west end beside the parser, with the key
ports and ``clk`` on the west edge. Command, status, ring and scan ports are
on the north edge toward the west end, and the result ports on the east edge,
where the result port stage is the only logic of the top.
The top routes signals on M1 to M7. M8 and M9 carry the power mesh, which
reaches the partitions' M6 supply pins through M7 straps.

8.2 Trunks
----------

Because all instances are R0, the pins of the south row face a strip along
the south edge of the die, and those of the north row face the channel
between the rows. Each of these carries one trunk, made of one copy of the
slot bus going east (294 wires) and the results of four partitions coming
back (4 x 35 wires), 434 wires in all. The trunk runs in the strip or channel
and in the reserved M6 band of the partitions beside it, with its repeaters in
the channel.

M6 at 11.9 ohm/um and 0.176 fF/um gives about 66 ps for each partition pitch
of 165 um with one LVT repeater (60 ps with SLVT). The far pins of the last
column are four pitches away, and a slot reaches them about 380 ps after the
launch clock, the register's 90 ps clock-to-output included, and about 430 ps
with clock OCV. The pitch at the floorplanned outline is shorter than the
165 um used here, which makes the figure conservative. The results return
over the same distance.

Left to placement repair, these wires took BUFx2 and BUFx3 repeaters spread
over the die, and 600 um cost 600 to 700 ps (run top-place-15). The
floorplan therefore places the repeaters itself: one BUFx12f for each wire
at every partition pitch (152.9 um), in the south strip for the south row and
in the middle channel for the north row, held with the nets between them.
After a trial detailed route and extraction a pitch cost 73 to 120 ps rather
than 66, because the wires share their tracks with neighbours (run
top-route-trial-20).

8.3 Result port
---------------

The result interface ends in the result port (``u_result_port``) at the east
edge, beside the result pins. It holds the output registers, the receive
queue of five entries, the credit register and its own reset synchronizer,
and no other logic. The result queue, the link launch registers and the link
credit count stay in the west column with the rest of the top. The wires
between the two ends are listed below.

=============  ============  =====  ==============================  ====================================
signal         direction     wires  launched by                     received by
=============  ============  =====  ==============================  ====================================
link valid     west to east  1      ``link_valid``, west column     receive queue write index and entry
                                                                    enables
link data      west to east  72     ``link_data``, west column      receive queue entries
credit         east to west  1      ``credit``, result port         link credit count, owed result count
                                                                    and ``key_ready``
=============  ============  =====  ==============================  ====================================

Each wire is a register-to-register path of one cycle across the die, on
repeated M6 and M7 wires between the floorplan's repeaters, with the budget of
section 9.4. The link data holds its value between sends, so these wires
toggle only with results. The result outputs leave the output registers with
no logic after them. ``result_ready`` reaches the select of the output
registers, the enable of the receive queue's read index and the credit
register through one gate each, a few micrometres from its pin. It must not
be registered before it acts, because the port would then be offered a taken
result again, or lose one, unless it took a result only every other cycle.

The floorplan check allows top cells outside the west column only for
``u_result_port`` and the channel repeaters.

In the frozen RTL the result queue's output register stood in the west column
with the other port registers, and the result bus and ``result_ready``
crossed the die inside the 486 ps that the port budget leaves. The whole
sign-off of run top-route-13 found ``result_ready`` 157.1 ps and the result
outputs 31.1 ps short at SS, with 338 to 409 ps of wire in the crossing.
Because both directions cross the die, neither a later nor an earlier clock
for the port registers closes both. The port registers therefore moved to the
east edge, and the crossing became the link and the credit wire, each with a
full cycle (section 16).

9. Timing Budgets
=================

9.1 Conditions
--------------

Timing is held to the conditions below at both levels and in flat timing.

=============  ==================================================================
item           condition
=============  ==================================================================
setup          SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
hold           FF and SS, 8 ps uncertainty
macros         10% derate on the typical view (section 11)
cells          LVT and SLVT, SLVT at most 35% of cells at each level and in all
placed slack   within 5% of the period by the end of the trial netlist
=============  ==================================================================

9.2 Top ports
-------------

The external delays of the top's ports are given below, with what remains
inside of the clock periods of the interface (sections 2.1 and 8) at 30 ps of
uncertainty.

==================  =========  =================  ==============  =============
interface           edge       clock              outside         inside
==================  =========  =================  ==============  =============
key                 west       ``clk``            375 ps          536 ps
result              east       ``clk``            425 ps          486 ps
command and status  north      ``clk``            515 ps          396 ps
ring                north      ``ring_clk``       1.8 ns          2.17 ns
scan                north      shift mode         2.5 ns          7.47 ns
==================  =========  =================  ==============  =============

The key, command and status port registers stand in the west column and the
result port registers at the east edge, each beside its pins. Their inside
share is spent on the wire to the pin and the register's setup or
clock-to-output. The table below splits it for the result interface, where
``result_ready`` also fans out to the output registers, the read index and
the credit register. Figures are at SS.

=====================================  ====================  =================
item                                   ``result_ready``      result outputs
=====================================  ====================  =================
outside                                425 ps                425 ps
uncertainty                            30 ps                 30 ps
clock-to-output                                              90 ps
wire between pin and register          30 ps                 30 ps
fan-out to about 80 register inputs    70 ps
one multiplexer or gate                30 ps
setup                                  40 ps
clock OCV                              55 ps                 55 ps
margin                                 261 ps                311 ps
period                                 941 ps                941 ps
=====================================  ====================  =================

9.3 Partition ports
-------------------

The first split of each crossing between a top register and a partition
register, in both directions, gave the top 550 ps and the partition the rest
of the period, 391 ps, from which its constraints take the uncertainty and the
register's setup. Because the ingress and output registers stand at the south
pins, the partition share is spent on the pin wire and the register alone.
Flat timing of the routed top (run top-route-01) found the partition's part of
these crossings at 108 to 152 ps and the top's at up to 881 ps, so the split
was moved: the top takes 700 ps and the partition 241 ps, which together make
the 941 ps period. The slot bus inputs carry 700 ps of input delay and the
result outputs (``lookup_*``, ``check_status``) 700 ps of output delay, in the
partition's constraints and in its sign-off configuration alike, and flat
timing holds both levels to these shares. The scan chain ends of chain 0 keep
550 ps.

Flat timing splits each crossing at the first cell pin inside the
partition and counts the partition's share from the instance's mean
register clock arrival at that corner, the reference of its own port
constraints. The other side is the top, or on a ring hop from one partition
to the next the upstream partition and the top's wires together. As a step
of ``make signoff`` it judges each group of pins of a budget on the group's
path of least slack, and the late change's assembly on every pin as well;
``make flat-timing-pins`` judges every pin of the frozen assembly. The
needs of both sides
at SS, measured on the routed top of run top-route-19 with the fix stage of
release 1.0 (trial fx5 of ``runs/top-fix.rst``), are given below in ps (the
partition's share holds its uncertainty and setup).

==========================  ============  ===============  ========
crossing                    top, most     partition, most  margin
==========================  ============  ===============  ========
slot bus, all partitions    673           224              44
results, all partitions     655           160              126
==========================  ============  ===============  ========

The margin is the period less both sides' most, taken from different paths.
The partition needs at most 224 ps of its 241, and the top at most 673 of its
700 ps, so the split stays at 700 and 241 ps, with 17 ps and 27 ps in hand
on the two sides of the slot bus. The top reached this by taking out the
buffers that its repair had strung up on single spots (up to 17 of them, some
300 ps) and by a buffer of its own beside each slot pin whose edge at SS is
over 140 ps, which the partition's budget, with a BUFx4 at its pin, does not
allow for. Hold is held on both sides: the top's share is at least 12.6 ps
at FF and the partition's at least 8.5 ps.

The ring ports take a share of the ``ring_clk`` period that the partition's
constraints state, and the hops of section 4.1 leave it large margins. ``tuple_id`` is tied by the top to the instance index and carries no
timing budget.

9.4 Result link and credit wire
-------------------------------

The link and the credit wire are paths inside the top from the west column to
the result port and back, each with one full cycle. Their budgets at SS are
given below and sum to the period. The wire figure is the longest crossing
of the result bus in run top-route-13, and the clock skew allows each end its
30 ps from the mean of the port registers (section 5.3).

=========================================  =========  ============
item                                       link       credit wire
=========================================  =========  ============
clock-to-output of the launch register     90 ps      90 ps
repeated wire across the die               410 ps     410 ps
clock skew between the two ends            60 ps      60 ps
clock OCV                                  55 ps      55 ps
logic at the receiving registers           60 ps      120 ps
setup                                      40 ps      40 ps
uncertainty                                30 ps      30 ps
margin                                     196 ps     136 ps
period                                     941 ps     941 ps
=========================================  =========  ============

The logic of the link is the write index and the entry enables. That of the
credit wire is the larger, the adders of the link credit count and of the owed
result count, and the room decision that ends in ``key_ready``. Flat timing
checks both against this split.

10. Power and IR Drop
=====================

The drops of the two levels add, and the static IR limit is shared between
them as below.

=========  =======  ============================================================
level      share    path
=========  =======  ============================================================
partition  1.0%     M6 pins through the partition grid to the cells and macros
top        2.0%     M8 and M9 mesh and M7 straps to the partitions' M6 pins
in all     3%       per rail
=========  =======  ============================================================

The top takes the larger share because its mesh carries the current of all
eight partitions and its own logic across the die. Each 256x128 macro is
stated at 5 mW and each 256x64 macro at 3 mW at one access per cycle, which
is 23 mW of macros in each partition. Because a lookup reads all five macros,
the stated power is taken at one access per cycle on each macro. Sign-off's
power figure counts the stated power on top of the macros' own Liberty power,
which is nearly all clock-pin energy, and the IR analysis takes the same sum.
In release 1.0 that is 23 + 15.34 = 38.3 mW of macro power in each
partition. The logic takes the activity of the testbench's workload run. The
south edge of the partition is reported as a named worst point. The clock
gating of release 1.1, which lowers the macros' Liberty power, is described
in section 17.

11. SRAM Timing Model
=====================

The kit gives the macros a typical view only. Their timing therefore carries a
10% derate at all corners, which turns the 218 ps clock-to-output into
240 ps and the 50 ps setup and hold at the inputs into 55 ps. Each figure
that rests on these arcs is an estimate: setup into and out of the macros,
hold at the macro inputs, the partition's timing views and the flat timing of
paths through a partition. Run records and the README mark such figures as
estimates.

12. Sizing Parameter
====================

The tuple count is the parameter ``TUPLES``, planned at 8 and accepted from 6
to 8. It is set once from the cell count of the first synthesis. The size
that the requirements set is 40 macros and about 169,000 placed cells, and
only 8 tuples give 40 macros (eight partitions of five) and the eight R0
placements that the floorplan and the late change need. ``TUPLES`` is
therefore 8 unless the count shows otherwise. A count off the estimate at 8
is recorded against the estimate in section 14, and the design is neither
padded nor cut to meet it.

Each width that follows the parameter is written from it, for example
``scan_in[2*TUPLES+1:0]`` and the tuple count in STATUS. The slot arbiter
answers a command to a tuple of ``TUPLES`` or more with tuple disabled,
without a check. At 8 tuples no such ``cmd_tuple`` value exists, because the
field is three bits wide.

13. Late Change Provision
=========================

A later change adds a 32-bit hash seed from a new ring register in each
partition, at the offset that section 6.1 of the interface keeps free. The
seeded bucket index is H(k) XOR G(k, seed), where H is the present hash and

   G = M (k AND E(seed))

E repeats each seed bit over eight key bits, and seed bit *g* gates key bits
8\ *g* to 8\ *g* + 7. M is a fixed 8 x 256 matrix, independent of H, with
about half of its entries ones. G is zero for a zero seed, and the
changed design therefore behaves as the frozen one until software writes a
seed.

Each 8 x 8 block of M (columns 8\ *g* to 8\ *g* + 7) must be invertible, as
those of H are, and so must each block of H XOR M, which applies to a group
whose seed bit is set. Two keys that collide under H and differ by *d* land in
buckets that differ by the XOR of M\ :sub:`g` d\ :sub:`g` over the groups *g*
whose seed bit is set. With invertible blocks, a seed that selects exactly
one group in which the keys differ separates them. If some blocks were
singular, keys that collide under H and differ only inside those blocks, by
vectors in their null spaces, would share one bucket under every seed. The
hash matrix rank check (``scripts/hash_matrix.py --check``) tests all 32
blocks of H, of M and of H XOR M.

The table below gives the cost and what the frozen design keeps for it.

=======================  ==================================  ==========================
item                     cost of the change                  kept in the frozen design
=======================  ==================================  ==========================
cells                    about 1,350 (256 AND, about 1,000   free area for 1,400 cells
                         XOR, seed register)                 beside mask and hash
hash stage delay         one AND and one XOR level, about    150 ps of setup slack
                         55 ps at SS
ring address             seed register                       reserved offset of the
                                                             interface, section 6.1
=======================  ==================================  ==========================

The 1,400 cells take about 170 um\ :sup:`2` at the average cell size of the
estimate (2,300 um\ :sup:`2` for 19,000 cells). The 95 ps of slack beyond the
added levels covers the wire from the seed register and the displacement of
an ECO placement. The seed register is written like a mask, in a ``clk`` cycle
granted by the rule of section 6.4 of the interface, and it resets to zero.
A seed change leaves existing entries in their old buckets, and the software
rule of that section for mask changes applies to seed changes too.

14. Cell Counts
===============

The first estimate was 19,000 cells for each partition and 17,000 for the
top's logic, about 169,000 in all. The table below gives the present RTL's
counts at synthesis and after routing, and the plan corrected from them
(standard cells without taps, fill and macros). The partition is synthesized
on its own and the top with the partitions as hardened blocks. The routed
counts are from runs te-route-07 and top-route-17.

=========================  ==========  ===========  ==========  ===============  ========
level                      estimate    synthesis    routed      corrected plan   SLVT
=========================  ==========  ===========  ==========  ===============  ========
``tuple_engine``, each     19,000      5,430        7,700       7,700            1.2%
``megaflow_cache`` logic   17,000      12,431       26,910      27,000           2.5%
all levels                 169,000     55,871       88,510      88,600           1.6%
=========================  ==========  ===========  ==========  ===============  ========

The corrected plan follows the growth from synthesis to routing, 1.42 times
in the partition (repair, hold buffers and the clock tree) and 2.16 times at
the top, where the floorplan's 5,679 trunk repeaters carry the slot bus, the
results and the result link across the die. The design holds about half of
the first estimate. The partition's wide functions map to few cells (the two
256-bit compares and the hash build on XOR and full-adder cells), and the
macros hold the table. ``TUPLES`` stays 8, its maximum, as section 12
requires: only 8 gives the 40 macros and the eight placements. The count is
recorded against the estimate, and the design is neither padded nor cut to
meet it.

15. Protocol Models
===================

``make model`` checks two Murphi models with rumur on four threads, outside
CI, and fails on any error or on a run over five minutes. The pipeline model
checks ownership (one valid entry per masked key in a bucket), data (a lookup
sees the table as of its read), status order and deadlock. Both models are
listed below, with the figures of their last run.

=================  ======================================  ===========================  ===================
model              covers                                  leaves out                   states, run time
=================  ======================================  ===========================  ===================
``slot_messages``  arbiter and two tuples, slot by slot,   data, resets after power-up  43,845, 6 s
                   with skid, status queue and walk        and their skew, ring timing
``slot_pipeline``  one tuple, cycle by cycle, 2 buckets    priority, seed, idle slots,  4,020,797, 58 s
                   of 2 ways, keys of 2 bits, 1-bit mask   stale keys, the real hash,
                                                           liveness
=================  ======================================  ===========================  ===================

The pipeline model first ran past 37 million states in 30 minutes. It was cut
to two command keys, a 1-bit mask, a two-valued action and no idle slots, and
its liveness property was replaced by invariants and the checker's deadlock
search.

The models settled four rules. A write that hashes its own slot key lands in
another bucket when a mask write is granted while its check sits in stage A,
and no hold of three stages prevents that. Keeping the bucket, masked key and
entry from the check does, and the pipeline model passes even with no hold at
all, so the hold of section 6.4 of the interface is a margin. A direct answer
pushed when the arbiter takes the command overtakes a status still in the
pipeline, so direct answers travel in the same delay line as checks. A clear
slot between a check and its write is undone by the write, so a walk waits for
the last write slot. A mask or enable write takes effect at the edge that ends
its granted cycle. Each rule has a variant of the model that breaks it, and
``make model`` runs two of them and requires them to fail (a write that
recomputes its bucket, and a direct answer that skips the delay line).


16. RTL Freeze
==============

The RTL is frozen. The last changes before the freeze came from the whole
sign-off and the flat timing of the routed top (run top-route-01): the result
queue ends in a port and a skid register steered by ``result_ready``, the
take that returns a result credit is registered, and the split
of the partition's crossing budgets moved to 700 ps for the top and 241 ps for
the partition (section 9.3). The partition outline was fixed from the frozen
RTL (section 7.1).

After the freeze an RTL change needs a reason from a sign-off or flow report,
a review finding or a failing test, and names it in its commit and in this
document. The late change of section 13 is applied to the frozen design as an
engineering change on the signed-off layout.

The result port (section 8.3) is a change after the freeze. Its reason is the
whole sign-off of run top-route-13, in which the result interface missed setup
at SS by 157.1 ps on ``result_ready`` and by 31.1 ps on the result outputs,
because both crossed the die inside the port budget. Findings R14 to R17 of
*Harmony-MFC Megaflow Cache: Design Review* cover it. The ports, their
protocol and the 16 result places are unchanged, and the latency rose from 11
to 13 cycles. The result queue's port and skid registers of the earlier change
are kept, and are now steered by the link credit instead of
``result_ready``.

The power recovery of release 1.1 (section 17) is a further change after
release 1.0. Its reason is sign-off's power check of release 1.0, which gave
44.18 mW for a partition and 380.96 mW for the top against the locked goals
of 40.0 mW and 350.0 mW. Findings R18 to R21 of *Harmony-MFC Megaflow
Cache: Design Review* cover it. The ports, the protocol, the latency and the
partition outline are unchanged.


17. Power Recovery
==================

17.1 Power of release 1.0
-------------------------

Sign-off's power check runs at TT on the activity of the testbench's
workload run. For release 1.0 it gave 44.18 mW for each partition and
380.96 mW for the top with its eight partitions. The table below splits a
partition's figure by class.

=========================  ========  ==================================================
class                      power     content
=========================  ========  ==================================================
stated macro power         23.00 mW  stated at one access per cycle, 5 mW for each
                                     256x128 macro and 3 mW for the 256x64 macro
macro Liberty power        15.34 mW  the macros' own Liberty power, nearly all of it
                                     clock-pin energy
registers                  3.24 mW
clock tree                 1.06 mW
combinational logic        1.53 mW
total                      44.18 mW
=========================  ========  ==================================================

Sign-off counts the stated macro power on top of the macros' Liberty power,
and the IR analysis of section 10 takes the same sum. Leakage is contained in
the classes and comes to 0.66 mW, under 2% of the partition. A macro's clock
pin draws about 2.9 mW at 1.0625 GHz on every edge, whether ``ce_in`` is high
or not.

The top's own logic takes the remaining 27.5 mW, split as below.

=============================  =============
part                           power
=============================  =============
slot repeaters                 about 14.5 mW
repair buffers                 about 2.0 mW
slot arbiter                   1.3 mW
key broadcast                  1.1 mW
rest of the top's logic        about 8.6 mW
total                          27.5 mW
=============================  =============

Part of this power is spent in cycles in which the partition does no work.
In the workload, lookups take 56% of the slots and commands 38%, each command
being one check and one write. A partition's macros act only on a lookup or
on a check or write of its own tuple, which is about 56 + 38 / 8 = 61% of
the slots. In release 1.0 every macro clock pin toggled on every edge, and
the 256-bit key registers of the pipeline loaded on every slot.

17.2 Goals
----------

Release 1.1 recovers this power. Its goals, at TT on the workload, are locked
and hold for the late change's levels as well.

=====================================  ==========  ===========  ==========
level                                  goal        release 1.0  to recover
=====================================  ==========  ===========  ==========
``tuple_engine``                       40.0 mW     44.18 mW     4.18 mW
``megaflow_cache`` with 8 partitions   350.0 mW    380.96 mW    30.96 mW
=====================================  ==========  ===========  ==========

Eight partitions at 40.0 mW and the top's own 27.5 mW make 347.5 mW. A
partition that meets its goal therefore brings the top within its goal with
2.5 mW in hand, even if the top's own logic saves nothing.

17.3 Acting slots
-----------------

A slot acts in a partition according to its kind, as given below. Every
enable added in release 1.1 is taken from this one set.

=========  ======================================================
slot       acts in the partition
=========  ======================================================
lookup     when the tuple is enabled
check      when it is a check of the partition's own tuple
write      when it is a write of the partition's own tuple
clear      always, whatever the tuple enable
idle       never
=========  ======================================================

The set is decoded from the ingress registers in mask and hash
(``slot_acts``), registered beside stage A as ``hash_acts`` and carried into
the compare stage as ``access_acts``. A clear must act in every partition,
because the clear walk takes its bucket index from the stage A register
(section 3.1). If a clear were left out, the action macro would still be
written on the clear slot but with a stale bucket index, so that one bucket
would be written 256 times and the rest keep their random words (R20).

17.4 Macro clock gates
----------------------

Each macro is clocked through a clock gate of its own, enabled by the same
term that drives its ``ce_in``. The gates are in the bucket store and are
listed below.

=========================  ===============  ==================  =====================================
gate                       macro            enable              term
=========================  ===============  ==================  =====================================
``u_way0_low_gate``        ``u_way0_low``   ``key_enable[0]``   read, or write of way 0
``u_way0_high_gate``       ``u_way0_high``  ``key_enable[0]``   read, or write of way 0
``u_way1_low_gate``        ``u_way1_low``   ``key_enable[1]``   read, or write of way 1
``u_way1_high_gate``       ``u_way1_high``  ``key_enable[1]``   read, or write of way 1
``u_action_macro_gate``    ``u_action``     ``action_enable``   read, clear, or write of the action
=========================  ===============  ==================  =====================================

Every gate is forced open while reset is asserted, and its test enable is
``scan_en``, as for every clock gate of the design (section 5.2).

In layout the gate is placed in the macro clock branch of section 5.3, ahead
of the leaf buffer. The branch runs from the ``clk`` pin through the trunk
buffer, the buffer at the north end of the middle channel and the macro's
clock gate to the leaf buffer, which still drives the macro's clock pin. The
gate stands a few rows south of the leaf buffer and drives only that buffer.
The clock pin is a load of about 26 fF. Driven from the gate itself, it
would see an edge of about 300 ps at SS and 195 ps at TT, against the 60 ps
clock-pin slew limit and the macro's 227 ps maximum transition, and the
gate's delay would spread by about 80 ps from SS to FF, more than the 50 ps
hold offset at the macro inputs (R19).

The gate moves the macro's clock arrival later by its own delay. The delay
buffers ahead of the register tree balance the branch again at FF, so that
the macro clock still arrives about 50 ps before the registers that launch
the macro inputs. In the first layout of the changed partition, a trial run
and not a release run, the macro clock pins saw a slew of 44 ps at SS, and
the gate enables met setup at SS with 178 ps or more.

17.5 Partition registers
------------------------

The registers that carry a slot through the partition are listed below with
the condition on which each loads. The stage B, command and decision
registers were already gated in release 1.0.

=====================================  ===========================  ==============================
register                               loads                        gate
=====================================  ===========================  ==============================
ingress registers                      every cycle                  none
``hash_key``, ``hash_bucket``          on an acting slot            ``u_stage_gate``
``access_key``                         on an acting slot            ``u_access_gate``
``read_key``                           on an acting slot            ``u_read_gate``
stage B read registers                 after a read                 ``u_way0_gate``, ``u_way1_gate``,
                                                                    ``u_action_gate``
command and decision registers         on a check                   ``u_command_gate``,
                                                                    ``u_decision_gate``
``lookup_hit``, ``lookup_priority``,   every slot                   none
``lookup_action``, ``check_status``
=====================================  ===========================  ==============================

The ingress registers keep loading on every cycle, because an enable decoded
from the slot pins does not fit the partition's 241 ps share of the slot
crossing (section 9.3). The slot reaches the pins 700 ps after the mean
clock, and the pin wire and the ingress register take 224 of the 241 ps. A
decode of ``slot_kind`` and ``slot_tuple`` adds 50 to 90 ps of logic and
spread, and the gate's setup 45 to 55 ps more. With 319 to 369 ps in all,
the crossing into the far columns would fail flat timing by about 100 ps
(R18). Gating therefore starts one stage later, from the registered slot
kind and tuple.

The output registers also load on every slot. On a slot that does not act
they take no hit and no status, so they are known from the first slot after
reset, and the merge sees a defined result from every partition on every
slot. Their payload has no reset. Gated on acting slots, it would stay
unknown through the four-state reset check, and an enable stuck high would
change only partition outputs that the top's ports never show (R21).

Every gate added in release 1.1 is open while reset is asserted. A register
with a synchronous reset behind a gate that is closed in reset would never
be reset.

17.6 Top level
--------------

Two register banks of the top that loaded through an enable in release 1.0
now load behind clock gates, which are open while reset is asserted. They
are listed below.

=====================================  ==========================  ==========================================
register bank                          gate                        loads
=====================================  ==========================  ==========================================
link launch register ``link_data``     ``u_link_gate``             on a send over the result link
receive entries of the result port     ``g_entry[*].u_gate``       when the link writes that entry
=====================================  ==========================  ==========================================

The skid registers of the output queues keep their enable and get no gate,
because they load whenever they are empty, which is nearly every cycle. The
slot bus is unchanged. The queues, the key broadcast, the slot arbiter's
entries, the priority capture registers and the destination table were
already gated in release 1.0.

The result port stage at the east edge has a clock tree of its own (section
8.3). Its entry gates hang directly on the stage's root buffer, each with a
tree below it, and the stage's other registers hang on a buffer of their
own behind delay buffers, so that both groups see the clock at one time
within 8 ps at SS. The tree builder balances no gated branch against a free
one when it is given the nets, and the stage came out unbalanced when it
was built in one run. A cell that is fed only by the stage and drives a port
is placed with the stage, because synthesis leaves an inverter between some
result registers and their ports once the entries are gated.

17.7 Scan chains
----------------

At both levels the scan chains are stitched by location before the clock
tree and stitched again by clock leaf once the tree stands. In the partition
the gated key banks sit on trees of their own, and a chain that crossed from
one bank's leaves to another's took some 300 hold cells on its scan inputs,
which stitching by leaf removes.

17.8 Leakage
------------

Leakage is 0.66 mW of a partition's 44.18 mW at TT. Cells are moved to a
higher threshold voltage on the routed databases only where a run record
shows the saving to be worth a run.

17.9 Measured figures
---------------------

The gate timing below is taken from the routed partition of the record run
of release 1.1 (``runs/release-1.1.rst``), on the flow's extraction. The
enable of a macro gate is launched from registers on the register tree and
must arrive before the gate's clock, which runs about 100 ps ahead of the
registers at SS (the macro offset of section 5.3).

================================  ===========  ==========  ==========
item                              SS setup     FF hold     limit
================================  ===========  ==========  ==========
macro gate enables                +181.1 ps    +175.3 ps   0 or more
key register gate enables         +289.8 ps    +100.0 ps   0 or more
macro inputs                      +279.1 ps    +38.4 ps    0 or more
macro clock-pin slew at SS        44.3 ps                  60 ps
macro offset at FF                55.1 ps                  50 ps
================================  ===========  ==========  ==========

The power of each level under release 1.1, by the classes of section 17.1
and against the goals of section 17.2, is recorded in
``runs/power-1.1.rst``. A partition takes 37.53 mW, of which the stated
macro power is still 23.00 mW and the macros' own Liberty power 9.17 mW.
