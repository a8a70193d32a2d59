.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour seen from outside
.. ----------------------------------------------------------------------------

=========================================
Harmony-MFC Megaflow Cache: Interface
=========================================

The megaflow cache (``megaflow_cache``) classifies one 256-bit flow key per
``clk`` cycle against eight tuples, each with its own mask and a two-way hash
table of 256 buckets. It returns the action and destination bitmap of the
highest-priority matching entry. Entries are added and removed by commands,
and masks, tuple enables and destination lists are loaded over a register
ring on ``ring_clk``. This document gives everything that can be seen at the
ports and registers, and is the reference for the testbench and the reference
model.

1. Conventions
==============

Every interface except the ring uses valid/ready. A transfer takes place at a
rising edge of ``clk`` at which both valid and ready are high. An output valid,
once high, stays high with its payload unchanged until the transfer. The
cache never asserts ``key_ready`` or ``cmd_ready`` as a function of the
corresponding valid in the same cycle, because both are register outputs.

While a valid output is low, its payload outputs are zero. This applies to
``result_*``, ``status_code`` and ``ring_out_*``.

Bit 0 is the least significant bit of every bus. Edge numbers count rising
edges of ``clk`` from the edge at which a key is accepted (edge 0).

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following ports carry clocks, resets and scan. ``TUPLES`` is 8.

=====================  ======  =====================================================
port                   dir     function
=====================  ======  =====================================================
``clk``                in      functional clock, 1.0625 GHz (941 ps)
``rst_n``              in      ``clk`` domain reset, active low, asynchronous
``ring_clk``           in      ring clock, 250 MHz (4.0 ns), asynchronous to ``clk``
``ring_rst_n``         in      ring reset, active low, asynchronous
``scan_en``            in      scan shift enable; 0 in functional mode
``scan_in[17:0]``      in      scan chain inputs, ``2*TUPLES+2`` chains
``scan_out[17:0]``     out     scan chain outputs
=====================  ======  =====================================================

2.2 Key interface
-----------------

A key is a lookup request. Its tag is returned with the result.

=====================  ======  =====================================================
port                   dir     function
=====================  ======  =====================================================
``key_valid``          in      a key is offered
``key_ready``          out     the cache can accept a key
``key_data[255:0]``    in      flow key
``key_tag[15:0]``      in      tag, returned unchanged in ``result_tag``
=====================  ======  =====================================================

2.3 Command and status interfaces
---------------------------------

A command inserts or deletes one entry of one tuple. Every command returns
exactly one status, and statuses are returned in command order.

=========================  ======  =================================================
port                       dir     function
=========================  ======  =================================================
``cmd_valid``              in      a command is offered
``cmd_ready``              out     the cache can accept a command
``cmd_op[1:0]``            in      0 insert, 1 delete, 2 and 3 reserved
``cmd_key[255:0]``         in      flow key; the tuple's mask is applied to it
``cmd_tuple[2:0]``         in      tuple index
``cmd_priority[7:0]``      in      entry priority, insert only
``cmd_action[22:0]``       in      entry action, insert only
``status_valid``           out     a status is offered
``status_ready``           in      the status can be taken
``status_code[2:0]``       out     outcome, see section 5.2
=========================  ======  =================================================

2.4 Result interface
--------------------

One result is returned for every accepted key, in key order.

=========================  ======  =================================================
port                       dir     function
=========================  ======  =================================================
``result_valid``           out     a result is offered
``result_ready``           in      the result can be taken
``result_tag[15:0]``       out     ``key_tag`` of the key
``result_hit``             out     1 when some enabled tuple holds a matching entry
``result_action[22:0]``    out     action of the winning entry, 0 on a miss
``result_dest[31:0]``      out     destination bitmap, 0 on a miss
=========================  ======  =================================================

2.5 Ring interface
------------------

The ring carries one transfer per ``ring_clk`` cycle and has no ready. The
input and output groups have the same fields.

==============================  ======  ============================================
port                            dir     function
==============================  ======  ============================================
``ring_in_valid``               in      a transfer is present
``ring_in_op[1:0]``             in      0 read, 1 write, 2 read done, 3 write done
``ring_in_addr[15:0]``          in      register address, see section 6
``ring_in_data[31:0]``          in      write data; read data on a read done
``ring_out_valid``              out     a transfer is present
``ring_out_op[1:0]``            out     as ``ring_in_op``
``ring_out_addr[15:0]``         out     as ``ring_in_addr``
``ring_out_data[31:0]``         out     as ``ring_in_data``
==============================  ======  ============================================

3. Lookups
==========

3.1 Matching
------------

For each tuple *t* that is enabled, the key is ANDed with the tuple's 256-bit
mask, and the bucket index is the 8-bit hash of the masked key (section 3.3).
The bucket holds two ways. A way matches when its entry is valid and its
stored key equals the masked key. When both ways match, way 0 is taken. A
disabled tuple never matches.

Each matching tuple offers its entry's priority and action. The result is the
entry with the highest priority value (255 is highest). Between equal
priorities, the lower tuple index wins. When no tuple matches, ``result_hit``,
``result_action`` and ``result_dest`` are 0.

3.2 Destination bitmap
----------------------

The destination bitmap follows from the winning action as shown below.

=============================================  ==========================================
action                                         ``result_dest``
=============================================  ==========================================
bit 22 clear                                   bit ``action[4:0]`` set, every other clear
bit 22 set, ``action[5:0]`` below 48           destination list ``action[5:0]``
bit 22 set, ``action[5:0]`` of 48 or more      0
=============================================  ==========================================

The destination list is read when the result is resolved (edge 10), so a ring
write to a list that completes before then is seen by the result.

3.3 Bucket hash
---------------

The bucket index is ``bucket[i] = XOR over j of (masked_key[j] AND HASH_ROWS[i][j])``
for ``i`` from 0 to 7. ``HASH_ROWS`` is the fixed matrix in the package
``mfc_hash_pkg``, generated by ``scripts/hash_matrix.py``. For every group of
eight key bits (``8g`` to ``8g+7``) the 8x8 sub-matrix is invertible, so keys
that differ only inside one group never share a bucket. The matrix is the same
in every tuple.

3.4 Latency and throughput
--------------------------

Without contention, ``result_valid`` is high after edge 13, so a key accepted
at edge 0 can return its result at edge 13 at the earliest. Each command check
or write slot that the arbiter places ahead of a waiting key delays it by one
cycle, and result back-pressure delays it further. The limit is 15 cycles.

The cache accepts one key per cycle while ``result_ready`` is high and no
command is offered. With commands, each command takes two slots (its check
and its write), and every other slot carries a lookup. At 200 M commands/s the
commands take 400 M of the 1,062.5 M slots per second, which leaves 662.5 M
lookups/s, above the required 595 M.

4. Back-pressure
================

The result queues hold 16 results in all. ``key_ready`` is low unless they
have a free place for every key that is accepted and not yet delivered,
counting the keys in the input registers and in the pipeline. The pipeline
never stalls, so no result is lost or reordered under any pattern of
``result_ready``.

The status queue holds 4 statuses, and ``cmd_ready`` follows it in the same
way. ``key_ready`` and ``cmd_ready`` are also low while ``rst_n`` is asserted
and until the clear walk (section 7.2) has finished.

5. Commands
===========

5.1 Slot schedule
-----------------

The shared partition pipeline carries one slot per cycle: a lookup, a command
check, a command write, a clear or nothing. A command takes a check slot and,
three slots later, a write slot in the tuple that ``cmd_tuple`` names. One
command is in flight at a time: a check is issued only at least four slots
after the previous check. Commands take priority over lookups for the slots
they need, and a lookup takes every other slot.

A command whose ``cmd_op`` is reserved, or whose ``cmd_tuple`` is ``TUPLES`` or
more, is answered by the arbiter without a check and takes no slot. Its status
still comes out in command order.

5.2 Insert and delete
---------------------

The check reads the bucket of the masked key and decides as shown below. The
write, three slots later, writes what the check decided, at the bucket that
the check computed. Both ways' action words are rewritten from the check's
read, because the macros have no write mask.

========  ====================================  ===========================  ==================
op        bucket state at the check             write                        status
========  ====================================  ===========================  ==================
insert    tuple disabled                        none                         tuple disabled (5)
insert    way 0 matches                         way 0 priority and action    updated (1)
insert    way 1 matches, way 0 does not         way 1 priority and action    updated (1)
insert    no match, way 0 invalid               way 0 key, priority, action  inserted (0)
insert    no match, way 0 valid, way 1 invalid  way 1 key, priority, action  inserted (0)
insert    no match, both ways valid             none                         bucket full (4)
delete    tuple disabled                        none                         tuple disabled (5)
delete    way 0 matches                         way 0 made invalid           deleted (2)
delete    way 1 matches, way 0 does not         way 1 made invalid           deleted (2)
delete    no match                              none                         not found (3)
reserved  any                                   none                         bad operation (6)
any       ``cmd_tuple`` >= ``TUPLES``           none                         tuple disabled (5)
========  ====================================  ===========================  ==================

A valid entry is written with valid set, the command's priority and action,
and the masked key. Status code 7 is never returned.

5.3 Commands meeting lookups and other commands
-----------------------------------------------

The following outcomes hold where a lookup and a command, or two commands,
meet on one bucket. Slot offsets count from the command's check slot.

========================================  ===========================================================
case                                      outcome
========================================  ===========================================================
lookup in an earlier slot than the check  sees the bucket before the command
lookup 1 or 2 slots after the check       sees the bucket before the command's write
lookup 4 or more slots after the check    sees the bucket after the command's write
lookup of a key accepted after the        sees the bucket after the command's write
command's status was offered
two commands on one bucket                applied in command order; the second sees the first's write
two inserts of one masked key             the first inserts, the second updates the same way
========================================  ===========================================================

Slot 3 after the check is the command's write slot and carries no lookup. A
lookup never sees a half-written entry: key, valid bit, priority and action of
a way change in the same write.

6. Register ring
================

6.1 Addresses
-------------

A ring address selects a node and a 32-bit register in it. Node addresses
are fixed and listed below.

==================  ==================  ==========================================
``addr[15:12]``     ``addr[11:8]``      node
==================  ==================  ==========================================
0                   0                   top registers
1                   tuple index *t*     tuple *t*, for *t* below ``TUPLES``
other               other               no node; comes back unchanged
==================  ==================  ==========================================

The top registers are listed below. Every register resets with ``rst_n``.

==========  ===============  ======  =======  =====================================================
address     name             access  reset    function
==========  ===============  ======  =======  =====================================================
0x0000      STATUS           R       0x80     bit 0 READY: the clear walk has finished; bits 7:4 ``TUPLES``
0x0001      CONTROL          R/W     0        bit 0 CLEAR: writing 1 starts a clear walk; the register reads 0,
                                              and bits 31:1 are ignored
0x0040+n    DEST *n*         R/W     0        destination list *n* (32-bit bitmap), *n* from 0 to 47
other                        R/W     0        reads 0, writes are ignored
==========  ===============  ======  =======  =====================================================

STATUS reads 0x80 during a clear walk, the one after ``rst_n`` included, and
0x81 once it has ended, with ``TUPLES`` of 8.

The registers of tuple *t* are at ``0x1t00`` onwards and are listed below.

==========  ===============  ======  =======  =====================================================
offset      name             access  reset    function
==========  ===============  ======  =======  =====================================================
0x00+w      MASK *w*         R/W     0        mask bits ``32w+31`` to ``32w``, *w* from 0 to 7
0x08        ENABLE           R/W     0        bit 0: the tuple takes part in lookups and commands; bits 31:1
                                              read 0, writes are ignored
0x09        (seed)           R/W     0        kept free for the hash seed; reads 0, writes ignored
other                        R/W     0        reads 0, writes are ignored
==========  ===============  ======  =======  =====================================================

6.2 Transfers
-------------

Every transfer entering ``ring_in`` comes out of ``ring_out`` exactly 11
``ring_clk`` cycles later, through 11 registers. A transfer sampled at edge
*k* is on ``ring_out`` after edge *k+10*, so the master that drove it in the
cycle before edge *k* samples it at edge *k+11*. It passes the top node and then tuples 0 to 7 in that order.
A node changes only a transfer that it takes. Read done and write done pass
every node unchanged.

Every access to an existing node takes two passes, because all registers
live in the ``clk`` domain.

1. On the first pass the node, if it is free, captures the operation,
   address and data, starts the crossing into the ``clk`` domain, becomes
   busy, and forwards the transfer unchanged.
2. The ``clk`` domain applies the write, or copies the register value into the
   node's read register, and acknowledges.
3. On a later pass of the same transfer (same op, address and, for a write,
   data), once the acknowledge has returned, the node changes a read to read
   done with the register value, or a write to write done with its address
   and data unchanged, and is free again.

While a node is busy, it forwards every other transfer addressed to it
unchanged. A node whose crossing is in reset forwards every transfer
unchanged. A transfer to an address that no node decodes comes back
unchanged. No transfer returns done unless the ``clk`` domain applied or
read it. A write can be applied twice when a reset clears the crossing after
the ``clk`` domain applied it and before its done pass, because the master
then sends it again. Every register is idempotent under a repeated write
except CONTROL.CLEAR, where the repeat runs a second clear walk.

6.3 Ring master rules
---------------------

The master must follow these rules.

- It resends every transfer to an existing node that comes back unchanged,
  until it comes back done. It sends nothing to other addresses, which no
  node decodes (section 6.1).
- It keeps at most one transfer outstanding to each node, and sends the
  next transfer to that node only after the previous one came back done.
  Without this rule a resent write could overtake a later write to the same
  register, or a tuple enable could overtake the mask words before it.
- It ignores returned transfers that it has not sent.
- It never abandons a transfer that a node may have taken. The node stays
  busy until that transfer passes again or a reset clears the crossing.

With the crossing latency, the second pass of a transfer normally completes
it, so a ring access takes 22 ``ring_clk`` cycles.

6.4 Mask and enable updates
---------------------------

A write to MASK or ENABLE of tuple *t* is applied in a ``clk`` cycle in which
no command check of tuple *t* sits in the registers of edges 3, 4 or 5 (masked
key and bucket, macro read, read data), and waits at most three cycles for
one. The update takes effect at the edge that ends that cycle. The masked key,
bucket index and entry of a check are registered at edge 3 and kept until its
write, so a change of the mask never alters a command in flight, and a check
and its write always act on the same bucket and key. The hold is a margin on
top of that, not what makes it safe.

Existing entries are not rehashed when a mask changes. Software must delete
every entry of a tuple (or run a clear walk) before it changes that tuple's
mask, and insert the entries again after. Otherwise old entries can block
inserts (bucket full) or match keys that they were not written for.

7. Resets
=========

7.1 Each reset alone
--------------------

Both resets are asynchronous at the ports and are synchronized inside, so
they act two to three cycles of their own clock after they change. For
``rst_n``, count as edge 1 the first ``clk`` edge at the port that comes no
earlier than 333 ps before the fall (at SS; section 6 of the specification
gives the offsets).

- ``key_ready`` and ``cmd_ready`` are low from edge 3 (edge 4 if the west
  column's synchronizer resolves late), and a key or command accepted before
  then is dropped with the rest.
- The result port's synchronizer takes the fall at edge 1 or 2, so
  ``result_valid`` can still be offered, and a result taken, at edge 4 at
  the latest.

The effect of each reset is shown below.

==========================================  =============================================  =======================================
item                                        ``rst_n`` alone                                ``ring_rst_n`` alone
==========================================  =============================================  =======================================
lookups and commands                        stopped; in-flight keys, results and statuses  continue unaffected
                                            are dropped; ``key_ready``, ``cmd_ready``,
                                            ``result_valid``, ``status_valid`` low
masks, enables, destination lists, CONTROL  reset to 0                                     unchanged
hash tables                                 cleared by the clear walk after release        unchanged
ring transfers                              pass unchanged; none is taken while the        pass unchanged; none is taken while the
                                            crossings are in reset                         crossings are in reset
crossings                                   reset                                          reset
==========================================  =============================================  =======================================

The two halves of every crossing are reset together whenever either reset
is asserted, so a reset of one side never replays a write or completes a
transfer that the ``clk`` domain did not apply. A transfer that a node had
taken on its first pass when a reset arrives is forgotten, and its next pass
starts it again. A write that was applied before ``rst_n`` is then undone by
the reset, so software reloads the configuration after every ``rst_n``, once
STATUS.READY reads 1.

7.2 Clear walk
--------------

After ``rst_n`` is released, and after a write of 1 to CONTROL.CLEAR, the
arbiter runs a clear walk: 256 clear slots, one per bucket index, each
writing zero to that bucket's action word in every tuple at once. The walk
starts at most 8 cycles after the internal release of ``rst_n``. Keys and
commands accepted before a write to CONTROL.CLEAR takes effect are carried
out before its walk starts. ``key_ready`` and ``cmd_ready`` fall at the edge
at which the write takes effect and stay low until its walk ends. The walk
starts once both input registers are empty and no command is in flight, so
at most 12 slots pass between that edge and the first clear slot: four for
each command waiting in its input register, three for a command in flight,
and the slot in which the walk starts. A write of 1 during a walk runs
another walk after it. A command accepted before the write comes back done
can lose its entry to the walk, because a reset of the crossing can repeat
the write (section 6.2). STATUS.READY reads 0 until the walk ends.

7.3 Minimum lengths
-------------------

The minimum lengths below cover the synchronizers, the crossings and the
ring pipeline.

==============  ==============================  =============================================
reset           minimum length                  reason
==============  ==============================  =============================================
``rst_n``       4 ``ring_clk`` cycles (16 ns)   both halves of every crossing see it, and
                                                the ``ring_clk`` half clears its request
                                                before the ``clk`` half leaves reset
``ring_rst_n``  12 ``ring_clk`` cycles (48 ns)  crossings, and at power-up the ring pipeline,
                                                which is flushed by ``ring_in_valid`` low
==============  ==============================  =============================================

The ring pipeline registers are not reset. At power-up the master holds
``ring_in_valid`` low for the 12 cycles of ``ring_rst_n``, which fills the
pipeline with idle beats. In mid-traffic, transfers already on the ring keep
moving through a ``ring_rst_n`` and come back unchanged or done.

A key, command or ring transfer offered in the first cycle after a reset ends
is handled normally: keys and commands wait for ``key_ready`` and
``cmd_ready``, and ring transfers come back unchanged until the crossings
leave reset.

8. Scan
=======

Scan chains are stitched after synthesis. Chain ``2t`` runs through the
``clk`` registers of tuple *t* and chain ``2t+1`` through its ``ring_clk``
registers. Chains 16 and 17 run through the top's ``clk`` and ``ring_clk``
registers. In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1
and both clocks run at 100 MHz. The first stage of every synchronizer is left
off the chains.

``scan_out`` is valid only in shift mode. In functional mode its value is not
defined and must be ignored, and ``scan_in`` is sampled by no register.
