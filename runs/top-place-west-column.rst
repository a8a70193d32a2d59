.. ----------------------------------------------------------------------------
.. top-place-west-column.rst : top logic held in the west column
.. ----------------------------------------------------------------------------

=====================================
Top Placement: the West Column
=====================================

1. Run top-place-01
===================

The first top placement held only the port registers in the west column.
The rest of the top's logic followed its connections to the partitions and
spread over the strips and channels across the die. The worst path ran from
the reset synchronizer to the destination table, whose 1,536 registers had
been placed from x = 40 to 355 um:

.. code-block:: text

   Startpoint: u_reset_sync.u_sync.data_out$_DFF_P_
   Endpoint:   u_destination_table.g_list[14].list_register[26]$_SDFF_PP0_
   ... 30 buffers (rebuffer*, load_slew*, max_length*) ...
   -742.8   slack (VIOLATED)

The design places all of the top's own logic in the west column, so the
placement bound the table and the queues, not only the port registers.

2. Run top-place-02
===================

Every cell of the synthesized top netlist joined the ``west_column`` group
(an inclusive region over the column). The table and queues then stood in the
column, and the worst path became the slot bus to the far partition, a wire
of about 600 um with weak buffers (BUFx2 at 70 to 100 ps a stage).

===============  =========  ==========  =========
run              WNS (ps)   TNS (ps)    cells
===============  =========  ==========  =========
top-place-01     -742.8     -74,149     26,614
top-place-02     -706.0     -37,135     24,864
===============  =========  ==========  =========

The long wires were then repaired at placement (see the record on repair and
groups). Note that top-place-01 and 02 ran before the scan swap was made to
keep group membership, so their flops were not held in the column either.
