.. ----------------------------------------------------------------------------
.. power-1.1.rst : power of release 1.1 beside release 1.0
.. ----------------------------------------------------------------------------

====================
Power of Release 1.1
====================

1. Run
======

The figures come from the record run of release 1.1 (commit ``5f97d08``,
``runs/release-1.1.rst``): sign-off's power check of each level at TT in
functional mode on the testbench's sustained workload, over the same window
of 10,200 cycles as release 1.0's record (``runs/power-1.0.rst``), without
cell delays, so glitches are not counted. The tables were made from that
run's sign-off output with ``make power-record``, one level at a time. The
table below gives each level against its goal.

======================  ===========  ===========  ========  ========
level                   release 1.0  release 1.1  goal      change
======================  ===========  ===========  ========  ========
``tuple_engine``        44.18 mW     37.53 mW     40.0 mW   -15.1%
``megaflow_cache``      380.96 mW    327.38 mW    350.0 mW  -14.1%
``tuple_engine_eco``    45.12 mW     38.30 mW     40.0 mW   -15.1%
``megaflow_cache_eco``  388.49 mW    333.61 mW    350.0 mW  -14.1%
======================  ===========  ===========  ========  ========

The late change's levels were judged again after the record run, each in a
sign-off run of its own (``runs/release-1.1.rst``, section 5), and their
power is that of those runs.

2. Partition by Class
=====================

The table below gives a partition's power by class, in mW, for both
releases. Leakage is counted inside each class.

==================  ===========  ===========  ======
class               release 1.0  release 1.1  change
==================  ===========  ===========  ======
stated macro power  23.00        23.00        0.00
macros, Liberty     15.34        9.17         -6.17
registers           3.24         2.75         -0.49
clock tree          1.06         1.08         +0.02
combinational       1.53         1.53         0.00
total               44.18        37.53        -6.65
==================  ===========  ===========  ======

Nearly all of the saving is the macros' clock-pin energy. Each macro is now
clocked in 58.4 to 59.4% of the cycles, exactly the cycles in which its chip
enable is high, against every cycle in release 1.0, and its Liberty power
fell from 3.01 to 3.19 mW to 1.81 to 1.85 mW. The stated macro power does
not follow the activity and stays at 23.00 mW. The specification expected
37.0 to 37.7 mW a partition.

3. Partition by Unit
====================

The table below gives a partition's power by unit, in mW. Gates without an
RTL name are shared as in release 1.0's record.

===================  ===========  ===========
unit                 release 1.0  release 1.1
===================  ===========  ===========
``u_bucket_store``   39.07        32.84
``u_compare``        1.45         1.11
``u_mask_hash``      0.81         0.71
``u_ingress``        0.64         0.66
``u_command``        0.49         0.49
``u_ring_node``      0.07         0.07
clock tree           1.01         0.99
hold buffers         0.38         0.37
repair buffers       0.09         0.12
port buffers         0.15         0.15
other units          0.02         0.02
total                44.18        37.53
===================  ===========  ===========

4. Partition Clock Gates and Macros
===================================

The table below gives each bank behind a clock gate of the partition in
release 1.1, with the share of cycles in which its enable is high and in
which it is clocked. Power holds the registers and their gate, in mW. The
three key banks that release 1.1 gates load on the 60.5% of the slots that
act in the partition; in release 1.0 they loaded on every cycle.

========================================  =========  =====  =======  =======
clock gate                                registers  power  enabled  clocked
========================================  =========  =====  =======  =======
``u_mask_hash.u_stage_gate``              264        0.385  60.5%    60.5%
``u_compare.u_access_gate``               256        0.361  60.5%    60.5%
``u_compare.u_read_gate``                 256        0.514  60.5%    60.5%
``u_bucket_store.u_way0_gate``            256        0.291  58.2%    58.2%
``u_bucket_store.u_way1_gate``            256        0.267  58.2%    58.2%
``u_bucket_store.u_action_gate``          64         0.075  58.2%    58.2%
``u_command.u_command_gate``              296        0.080  2.2%     2.2%
``u_command.u_decision_gate``             64         0.008  2.2%     2.2%
``u_registers.g_mask[*].u_mask_gate``     256        0.007  0.0%     0.0%
========================================  =========  =====  =======  =======

The table below gives each macro with its own clock gate.

======================  =====  ========  =======  =======  =========
macro                   power  accessed  written  clocked  in 1.0
======================  =====  ========  =======  =======  =========
``u_way0_low``          1.823  58.5%     2.2%     58.5%    3.030
``u_way0_high``         1.853  58.5%     2.2%     58.5%    3.185
``u_way1_low``          1.836  58.4%     2.2%     58.4%    3.087
``u_way1_high``         1.813  58.4%     2.2%     58.4%    3.014
``u_action``            1.842  59.4%     2.2%     59.4%    3.025
======================  =====  ========  =======  =======  =========

The ingress registers (0.60 mW for the 256-bit key) and the output
registers still load on every cycle, as the specification requires.

5. Top Level
============

The table below gives the top's power by class, in mW. The stated macro
power is that of the eight partitions, each at the power of its own
sign-off run.

==================  ===========  ===========  ======
class               release 1.0  release 1.1  change
==================  ===========  ===========  ======
stated macro power  353.43       300.21       -53.22
registers           4.43         4.10         -0.33
clock tree          2.87         2.87         0.00
combinational       20.22        20.20        -0.02
total               380.96       327.38       -53.58
==================  ===========  ===========  ======

The top's own cells take 27.17 mW against 27.53 mW. The units whose power
changed by 0.05 mW or more are given below, in mW.

=========================  ===========  ===========
unit                       release 1.0  release 1.1
=========================  ===========  ===========
``u_result_port``          0.76         0.36
``u_key_broadcast``        1.65         1.84
``u_destination_table``    0.10         0.14
clock tree                 2.66         2.60
hold buffers               0.48         0.58
repair buffers             2.44         2.06
slot repeaters             14.51        14.62
=========================  ===========  ===========

The result port's five receive entries now load only when the link writes
them, each in 11.2% of the cycles, and its registers fell from 0.63 to
0.26 mW. The link launch register loads in the 56.0% of the cycles in which
a result is sent. The other changes come from the new layout, whose clock
tree and repairs differ from release 1.0's. The skid registers of the output
queues keep loading whenever they are empty (0.10 mW in the result queue).

6. Late Change
==============

The late change adds 0.77 mW to a partition (38.30 against 37.53 mW): the
seed register and hash logic, and the repair buffers of its route. The
assembly takes 333.61 mW, 6.23 mW over the frozen top, nearly all of it the
eight partitions' share. The specification expected about 1 mW a partition
and 8 mW for the top.

7. Not Run
==========

Leakage recovery by threshold voltage was not run: leakage is 0.66 mW of a
partition's 37.53 mW and 0.32 mW of the top's own 27.17 mW at TT. No corner
other than TT was measured.
