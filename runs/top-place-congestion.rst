.. ----------------------------------------------------------------------------
.. top-place-congestion.rst : top congestion and the scan swap groups
.. ----------------------------------------------------------------------------

=========================================
Top Placement: Congestion
=========================================

1. Runs top-place-05 to top-place-10
====================================

A trial global route was added to the timing report. From top-place-05 on it
said the top would not route:

.. code-block:: text

   The design will not route. ... The tightest area, (36.5, 216.6)
   (38.8, 218.9) um, asks for 2826% of what detailed routing fills with ease;
   18% of the die asks for over 100%

The overflow lay on the horizontal layers (M2, M4 and M6, about 57,000
gcell edges each) and in the first 120 um from the west edge, at the mouths
of the strips and of the channel between the rows. Several floorplan changes
were tried against it, each for a reason read from the report:

===============  ==========================================  ========  ==========
run              change                                      WNS (ps)  die over
===============  ==========================================  ========  ==========
top-place-05     area price 10 (RTL update)                  -350.3    18%
top-place-06     west column sized at 25% utilization        -373.7    17%
top-place-07     south and north strips 20 um                -191.8    11%
top-place-08     north pins over the west column only        -397.5    11%
top-place-09     routability-driven placement                -140.6    20%
top-place-10     west channel 10.8 um                        -169.1     9%
===============  ==========================================  ========  ==========

Routability-driven placement made the overflow worse and added 5,000 cells,
and it was taken back. The others were kept. The hot spot stayed at the
north-west corner of ``u_tuple4`` in every run.

2. Diagnosis
============

The nets through that gcell were listed from the global routes. Most ran
between top registers, such as ``u_slot_arbiter.g_key_entry[1].data_register``
and ``u_destination_table.g_list[17].list_register``, that stood in the north
strip at x = 55 to 104 um, outside the west column. The scan swap rebuilds
each flop under its own name, and the rebuilt flop had lost its placement
group, so no register of the top was held in the column after the scan stage.

3. Fix and run top-place-11
===========================

The swap now adds the scan flop to the group of the flop it replaces. In
top-place-11 every register stood in the column, and the trial route passed:

.. code-block:: text

   The design will route. The tightest area, (100.3, 17.1) (102.6, 19.4) um,
   asks for 117% of what detailed routing fills with ease; 4% of the die asks
   for over 100%

The floorplan check now also holds each port register to the column group
at the floorplan stage, and to the column's box once placed. Runs
top-place-01 to 10 were all made with this fault, so the floorplan changes of
runs 06 to 10 were judged on a faulty placement. They were kept because they
give the trunks and the west column room, but they are not proven needed.
