.. ----------------------------------------------------------------------------
.. top-place-repair-groups.rst : repair buffers and the column group
.. ----------------------------------------------------------------------------

=========================================
Top Placement: Repair Buffers and Groups
=========================================

1. Run top-place-03
===================

Setup repair was added after electrical repair, with the wire estimates taken
from the extraction rules (about 0.29 fF/um on the long top wires, against the
0.18 fF/um of a lone wire). WNS fell to -2,208 ps. The worst path showed one
repeater 430 um behind the one before it:

.. code-block:: text

   rebuffer9263/Y (BUFx3)    x = 460 um   128.1 fF
   rebuffer9261/A            x =  31 um   slew 1575 ps
   rebuffer9261/Y (BUFx3)    x =  31 um   167.1 fF
   output12525/A             x = 642 um   slew 2868 ps
   -2207.9   slack (VIOLATED)

The repair puts each new buffer in the placement group of the net's driver.
``rebuffer9261`` belonged to ``west_column`` (885 of the group's members had
been added by repair), so legalization pulled it back into the column.

2. Fix and run top-place-04
===========================

The placement stage notes each group's members when it starts and takes every
added cell out of its group before legalization. The region then holds only
the synthesized logic, and the repeaters stay along their nets in the strips
and the channel between the rows.

===============  =========  ==========  ============================
run              WNS (ps)   TNS (ps)    worst path
===============  =========  ==========  ============================
top-place-03     -2,207.9   -50,462     result queue to result_dest
top-place-04     -238.1     -27,027     result queue to result_dest
===============  =========  ==========  ============================

The repair still stopped early with the note that one percent of the period
was worth one percent of area. Cell area counts for little in the top's fixed
outline, so the price of area was raised to 10 (a setting of the layout
tool, kept with the tools).
