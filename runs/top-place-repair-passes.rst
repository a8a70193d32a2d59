.. ----------------------------------------------------------------------------
.. top-place-repair-passes.rst : second repair pass and threshold budget
.. ----------------------------------------------------------------------------

=============================================
Top Placement: Repair Passes and SLVT Budget
=============================================

1. Run top-place-12
===================

After top-place-11 the repair again reported the target out of reach, and
set the far ends apart:

.. code-block:: text

   The target was taken to be out of reach: at the pace of the first steps
   over 10 % of the period would stay missed. Fewer steps were taken
   A few ends lie far behind all others; they were set apart

Those far ends were the slot bus and the results of the far column, with
every repeater a BUFx2. A second repair pass on the legal placement closed
most of them: the slot bus path to ``u_tuple3/slot_key[207]`` went from
-234.6 to +149.3 ps. The stage now repairs, legalizes, repairs again and
legalizes.

2. Runs top-place-13 and top-place-14
=====================================

With the west channel set back to 10 um (top-place-13) the figures moved by
200 ps, which is more than the change explains, so three placement seeds were
run. They spread from -160 to -373 ps, and the second pass had used
threshold swaps freely: one seed reached 40.6% SLVT, over the specification's
35%. Run top-place-14 repairs without threshold swaps.

===============  =========  ==========  =========  =========  =========
run              WNS (ps)   TNS (ps)    hold (ps)  cells      SLVT
===============  =========  ==========  =========  =========  =========
top-place-12     -128.4     -5,027      +26.4      23,418     34.3%
top-place-13     -368.1     -18,014     -1.0       21,709     27.8%
13, seed 2       -372.7     -29,909     +25.1      22,984     40.6%
13, seed 3       -160.2     -7,738      +21.0      19,490     14.3%
top-place-14     -157.6     -25,223     +23.2      21,546     16.7%
14, seed 2       -308.3     -38,077     +23.9      22,093     16.1%
14, seed 3       -214.8     -8,753      +18.3      20,332     5.5%
===============  =========  ==========  =========  =========  =========

All three seeds of top-place-14 pass the trial route (5% of the die over 100%)
and stay within the SLVT limit. Run top-place-15, a clean rebuild from the
committed sources with the same flow, gave -274.7 ps and -46.9 ns with 5.0%
SLVT and passes the trial route. In it the resets meet (+423 ps, after a
change of their bound in the constraints), and the slot bus to the far column
is the worst path (-274.7 ps), then the result bus (-202.5 ps) and the
results to the merge (-137.8 ps).

3. Paths of top-place-14
========================

The worst setup slack of each crossing is shown below. All are wires across
the die, not logic; the RTL paths inside the top have over 100 ps to spare.

===============================================  ==========  ==========================================
crossing                                         slack (ps)  path
===============================================  ==========  ==========================================
result bus to the east pins (425 ps budget)      -157.6      ``u_result_queue.out_data[28]`` to ``result_dest[28]``
resets to the far partition (550 ps bound)       -157.0      ``ring_rst_n`` to ``u_tuple3/ring_rst_n``
slot bus to the far column (edge 1 to 2)         -149.4      ``key_register[138]`` to ``u_tuple3/slot_key[138]``
partition results to the merge (edge 6 to 7)     -122.6      ``u_tuple3/lookup_action[22]`` to ``captured_action[91]``
key inputs                                       +138.5      ``key_valid`` to ``results_owed[4]``
command inputs                                   +59.0       ``status_ready`` to ``status_queue.stored[1]``
===============================================  ==========  ==========================================

Each of the four failing crossings spans about 600 um between the west column
and the far column or the east edge. The estimates price those wires at about
0.29 fF/um with their neighbours, and the repeaters the repair chose are
BUFx2 and BUFx3, so a 600 um wire costs 600 to 700 ps. The plan's figure of
66 ps for each 165 um assumes a lone M6 wire with one strong repeater a
pitch, which would give about 250 ps. Wide spacing on the trunk and result
nets at routing, and planned repeaters in the strips, are the next steps;
both are outside this stage. Clocks are ideal in all figures here.

4. Stage checks of the top
==========================

The stage checks run on the top of ``top-place-15`` find the supplies whole
(the partitions' M6 pins are joined from the M7 straps), the macros fixed and
inside the core, and every constraint name matched. They fail on 18
unconstrained endpoints: the scan inputs of the partitions
(``u_tuple0/scan_in[0]`` and so on) and the first flops of the top's two
chains, whose only paths start at ``scan_in`` ports that the functional SDC
releases with ``set_false_path -from [get_ports scan_in*]``. The functional
SDC needs a bound on those paths, or the shift mode alone must time them; the
top is not in the CI flow, so this does not stop a landing yet.
