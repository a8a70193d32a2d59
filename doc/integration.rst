.. ----------------------------------------------------------------------------
.. integration.rst : what chip integration needs for the cache
.. ----------------------------------------------------------------------------

=============================================
Harmony-MFC Megaflow Cache: Integration Notes
=============================================

1. Design
=========

The megaflow cache (``megaflow_cache``) is delivered as one hardened block
that contains eight hardened ``tuple_engine`` partitions. It classifies one
flow key per ``clk`` cycle and returns an action and a destination bitmap,
takes insert and delete commands, and is configured over a register ring.
Ports, registers and behaviour are specified in *Harmony-MFC Megaflow Cache:
Interface*, and sizes, clocking and budgets in *Harmony-MFC Megaflow Cache:
Specification*, called the interface and the specification below.

2. Instances and Placement
==========================

The DPU carries two instances, one for each 400 Gb/s packet pipeline. Each
instance is placed with its west edge toward its pipeline's parser and its
east edge toward the queue manager, because the port budgets of the
specification (section 9.2) assume these neighbours. The table below lists
the neighbour on each edge.

=====  ==========================================  ===========================
edge   ports                                       neighbour
=====  ==========================================  ===========================
west   ``key_*``, ``clk``, ``rst_n``               parser
east   ``result_*``                                queue manager
north  ``cmd_*``, ``status_*``, ``ring_*``,        slow-path engine, ring
       ``ring_clk``, ``ring_rst_n``, ``scan_*``    master, test controller
=====  ==========================================  ===========================

Each instance needs a ring of its own. Because the ring addresses carry no
instance field and the first node that decodes an address takes the transfer,
a second instance on the same ring could not be reached. The ring master
therefore drives two ring ports, or each instance has a separate master.

The block routes signals on M1 to M7, and its supply mesh is on M8 and M9.
The chip grid connects to that mesh. The IR drop limit of the specification
(section 10) is measured from the block's supply pins, and the chip's drop to
those pins comes on top of it.

3. Clocks
=========

Each instance takes ``clk`` from its packet pipeline and ``ring_clk`` from any
source asynchronous to it, and one ``ring_clk`` source can serve both
instances. Their frequencies are given in section 2.1 of the interface, and
the shift mode in section 8. Both clocks must run while either reset is
asserted, because both resets act synchronously (specification, section 6).

4. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, synchronized inside the
block. Their minimum lengths are given in section 7.3 of the interface and
derived in section 6 of the specification. At power-up the chip follows the
sequence below.

1. Assert both resets with both clocks running, and hold ``ring_in_valid`` low
   for at least the minimum length of ``ring_rst_n``.
2. Release both resets, in either order.
3. Read STATUS over the ring until READY is 1, which ends the clear walk
   (section 6).
4. Load the destination lists, masks and tuple enables (section 7).

The effect of each reset alone is given in section 7.1 of the interface.
After each ``rst_n`` the configuration is lost and must be loaded again.

5. Port Timing
==============

The chip must meet the external delays in section 9.2 of the specification,
counted from the mean clock arrival at the block's port registers. All port
registers stand in the west column of the block, and ``key_ready`` and
``cmd_ready`` are register outputs (interface, section 1). The ring ports are timed against ``ring_clk`` and the scan ports
in shift mode.

6. Clear Walk and READY
=======================

After the release of ``rst_n`` and after a write of 1 to CONTROL.CLEAR the
block runs a clear walk (interface, section 7.2). It starts within 8 cycles of
the internal release and lasts 256 cycles. READY therefore rises about 264
``clk`` cycles (0.25 us) after the internal release. ``key_ready`` and
``cmd_ready`` stay low during the walk. A clear walk in mid-traffic holds keys back for
about 0.24 us, some 143 packets at the full packet rate, and the parser must
buffer or drop them.

7. Ring Master
==============

The ring master must follow the rules of section 6.3 of the interface: it
resends a transfer that comes back unchanged, keeps one transfer outstanding
per node, and ignores transfers that it did not send. A node that has taken
the first pass of a transfer stays busy until that transfer returns done or a
reset clears the crossing. The master must therefore not abandon a transfer
that it has sent.

An access takes two trips around the ring (interface, section 6.3). The master
can keep one access outstanding at each of the nine nodes at once. The table
below gives the resulting load times, counting 22 ``ring_clk`` cycles for
each access.

=======================================  ========  =============================
load                                     accesses  time
=======================================  ========  =============================
masks and enable of every tuple          9 each    198 cycles (0.8 us), in
                                                   parallel over the tuples
destination lists                        48        1,056 cycles (4.2 us), at the
                                                   top node
=======================================  ========  =============================

Writes to one node land in the order sent, and a tuple's ENABLE is sent
after its mask words.

8. Mask Changes
===============

Existing entries are not rehashed when a mask changes, and section 6.4 of the
interface gives the rule for software. To change the mask of one tuple,
software follows the sequence below.

1. Delete every entry of the tuple with delete commands.
2. Write the new MASK words.
3. Insert the entries again.

The tuple stays enabled throughout, because a delete to a disabled tuple
returns tuple disabled and removes nothing. While the mask words are written
the tuple holds no entries, and a lookup cannot hit on a partly written
mask. A clear walk (CONTROL.CLEAR) is the other way, and it empties every
tuple. The hash seed that the late change adds will follow the same rule
(specification, section 13).

9. Scan
=======

The block has the scan chains of section 8 of the interface, two for each
partition and two for the top, each on one clock. In shift mode ``scan_en``
is 1, both clocks run at the shift frequency and the clock gates are held
open through their test enable. The first stage of each synchronizer is off
the chains. Because the chains are stitched by placement, their order and
length are taken from the delivered netlist, and test patterns are generated
from that netlist. The scan port budget is given in section 9.2 of the
specification.

10. Hand-off Views
==================

The views below are delivered for the block and for the partition.
``make handoff`` builds them from a clean checkout into ``build/handoff/``,
one folder for each level.

=========  ==============================================================
view       contents
=========  ==============================================================
GDS        merged layout with the macros and standard cells
LEF        abstract with pins, blockages and supply pins
Liberty    timing views at the slow, typical and fast corners
netlist    final Verilog netlist with the scan chains stitched
SPEF       extracted parasitics at each corner
SDC        constraints of the ``func`` and ``shift`` modes
=========  ==============================================================

Because the macros have a typical view only, the Liberty views and all timing
figures through a macro are estimates (specification, section 11).
