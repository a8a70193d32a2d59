.. ----------------------------------------------------------------------------
.. power-1.0.rst : power of release 1.0 by class, unit and clock gate
.. ----------------------------------------------------------------------------

====================
Power of Release 1.0
====================

1. Run
======

The figures come from the release run of commit ``628af82``, which is
release 1.0. Its sign-off power check measured each level at TT in
functional mode on the testbench's sustained workload (run ``workload``,
keys offered at 595 M/s and commands at 200 M/s). The activity of every pin
was taken from a simulation of the routed netlist without cell delays, over
the window from 6,261.4 to 15,859.6 ns, which is 10,200 cycles of ``clk`` at
0.941 ns. Glitches are therefore not counted. All 27,588 pins of the
partition and all 93,971 pins of the top carried simulated activity. The
tables were made from that run's sign-off output, one level at a time::

    make power-record SIGNOFF_DIR=<release build>/signoff/tuple_engine
    make power-record SIGNOFF_DIR=<release build>/signoff/megaflow_cache POWER_FLAGS=--bank-bits=64

The table below gives the power of each level as sign-off reported it. Own
cells are all that is not a macro, and the IR drop is the worse of the two
rails.

======================  ==========  ===========  =========  =======  ========
level                   power       macro power  own cells  IR drop  IR limit
======================  ==========  ===========  =========  =======  ========
``tuple_engine``        44.18 mW    38.34 mW     5.84 mW    0.89%    1.0%
``megaflow_cache``      380.96 mW   353.43 mW    27.53 mW   1.24%    2.0%
``tuple_engine_eco``    45.12 mW    38.43 mW     6.68 mW    0.92%    1.0%
``megaflow_cache_eco``  388.49 mW   360.92 mW    27.57 mW   1.27%    2.0%
======================  ==========  ===========  =========  =======  ========

2. Macro Power
==============

Sign-off adds a stated power to the power that the timer gives each macro
instance from its Liberty. In the partition the stated power is the
specification's (section 10): 5.0 mW for each 256x128 macro and 3.0 mW for
the 256x64 macro, at one access per cycle, 23.0 mW in all. At the top each
partition is a macro whose stated power is the power of the partition's own
sign-off run (44.18 mW), because the partition's timing view carries no
power. The figure ``macro_power_mw`` is the sum of both parts over all macro
instances, and the IR check draws that same sum at each macro. The table
below gives the parts.

==================  ===================  ============  ==================
level               stated               Liberty       ``macro_power_mw``
==================  ===================  ============  ==================
``tuple_engine``    23.00 mW             15.34 mW      38.34 mW
``megaflow_cache``  8 x 44.18 mW         0.00 mW       353.43 mW
==================  ===================  ============  ==================

Liberty's part is almost all clock pin energy. The macros' Liberty gives
1.345 pJ on each edge of ``clk``. At 1.0627 GHz that is 2.86 mW in each
macro whether it is accessed or not, and 14.29 mW for the five. The rest of each
macro's 3.01 to 3.19 mW is 0.13 mW of leakage, 0.01 mW on the other input
pins and the switching of its read data.

Two points matter for a comparison with the next release. The stated part
does not follow the activity, so it stays at 23.0 mW a partition whatever
the macros do. It also stands for each macro at one access per cycle, while
Liberty's part counts the same macros again at the workload's activity. A
clock gate on each macro can therefore lower Liberty's part only. The clock
pin energy of the cycles in which a macro is not accessed is 5.9 mW a
partition (section 4).

3. Partition by Class and Unit
==============================

The table below gives the power of ``tuple_engine`` by class, in mW. Leakage
is counted inside each class's total. Registers, clock tree and
combinational cells are sign-off's own groups, and their sums match its
``sequential_power_mw``, ``clock_power_mw`` and ``combinational_power_mw``.

==================  ========  =========  =======  =====  ======
class               internal  switching  leakage  total  share
==================  ========  =========  =======  =====  ======
stated macro power                                23.00  52.1%
macros, Liberty     14.35     0.35       0.64     15.34  34.7%
registers           2.74      0.50       0.01     3.24   7.3%
clock tree          0.35      0.71       0.00     1.06   2.4%
combinational       0.74      0.78       0.00     1.53   3.5%
total               18.17     2.35       0.66     44.18  100.0%
==================  ========  =========  =======  =====  ======

Registers, clock gates and macros keep their RTL names in the routed
netlist, so their unit is the first level of that name. Cells that the flow
added are classed by name and by whether they drive a clock: the clock tree
(``clkbuf``, ``clock_delay`` and ``macro_clock`` cells), hold buffers,
repair buffers (``rebuffer``, ``fanout``, ``load_slew``, ``remap``) and port
buffers (``input``, ``output``). Synthesized gates carry no RTL name. Each
is counted with the units whose registers or macros it feeds through other
gates and buffers, shared equally between them, or else with the units that
feed it. The table below gives the power of ``tuple_engine`` by unit, in mW.

==========================  ======  =========  =====  =============  =====  ======
unit                        macros  registers  clock  combinational  total  share
==========================  ======  =========  =====  =============  =====  ======
u_bucket_store              38.34   0.65       0.04   0.04           39.07  88.4%
u_command                   0.00    0.10       0.00   0.40           0.49   1.1%
u_compare                   0.00    1.27       0.00   0.18           1.45   3.3%
u_crossing_clk_reset_sync   0.00    0.00       0.00   0.00           0.00   0.0%
u_crossing_ring_reset_sync  0.00    0.00       0.00   0.00           0.00   0.0%
u_ingress                   0.00    0.64       0.00   0.00           0.64   1.5%
u_mask_hash                 0.00    0.53       0.00   0.28           0.81   1.8%
u_registers                 0.00    0.00       0.01   0.00           0.01   0.0%
u_reset_sync                0.00    0.00       0.00   0.00           0.00   0.0%
u_ring_node                 0.00    0.04       0.00   0.02           0.07   0.2%
clock tree                  0.00    0.00       1.01   0.00           1.01   2.3%
hold buffers                0.00    0.00       0.00   0.38           0.38   0.9%
repair buffers              0.00    0.00       0.00   0.09           0.09   0.2%
port buffers                0.00    0.00       0.00   0.15           0.15   0.3%
total                                                                44.18  100.0%
==========================  ======  =========  =====  =============  =====  ======

Two groups of gates are shared by that rule. The mask AND gates and the
bucket hash feed both the stage A registers of mask and hash and the kept
key and bucket of command control, and the key compare feeds both the
result registers of compare and the check decision. Half of each group, 0.27
and 0.11 mW, is therefore in the 0.40 mW of command control, although the
RTL places the gates in mask and hash and in compare.

4. Partition Clock Gates, Macros and Ungated Registers
======================================================

The table below gives each bank of registers behind a clock gate in
``tuple_engine``: the share of cycles in which the gate's enable is high
against the share in which the registers are clocked. Power holds the
registers and their gates, in mW.

========================================  =====  =========  =====  =======  =======
clock gate                                gates  registers  power  enabled  clocked
========================================  =====  =========  =====  =======  =======
``u_bucket_store.u_action_gate.u_icg``    1      64         0.081  58.2%    58.2%
``u_bucket_store.u_way0_gate.u_icg``      1      256        0.311  58.2%    58.2%
``u_bucket_store.u_way1_gate.u_icg``      1      256        0.297  58.2%    58.2%
``u_command.u_command_gate.u_icg``        1      296        0.079  2.2%     2.2%
``u_command.u_decision_gate.u_icg``       1      64         0.008  2.2%     2.2%
``u_registers.g_mask.u_mask_gate.u_icg``  8      256        0.006  0.0%     0.0%
``u_ring_node.u_capture_gate.u_icg``      1      41         0.001  0.0%     0.0%
``u_ring_node.u_holding_gate.u_icg``      1      41         0.004  0.0%     0.0%
``u_ring_node.u_read_gate.u_icg``         1      32         0.000  0.0%     0.0%
``u_ring_node.u_read_value_gate.u_icg``   1      32         0.001  0.0%     0.0%
========================================  =====  =========  =====  =======  =======

Every gated bank is clocked exactly in the cycles in which it loads. The
stage B read registers load after each read (58.2%), the kept command and
the check decision after each check of tuple 0 (2.2%), and the masks and the
ring node's registers never, since the workload makes no ring access.

The table below gives each macro of ``tuple_engine``: the share of cycles
with its chip enable high (accessed) and with its write enable high, against
the share in which its clock pin is clocked. Power is the macro's Liberty
power alone, in mW.

======================================  ===============  =====  ========  =======  =======  ==========
macro                                   cell             power  accessed  written  clocked  clock gate
======================================  ===============  =====  ========  =======  =======  ==========
``u_bucket_store.u_action.u_macro``     fakeram_256x64   3.025  59.4%     2.2%     100.0%   none
``u_bucket_store.u_way0_high.u_macro``  fakeram_256x128  3.185  58.5%     2.2%     100.0%   none
``u_bucket_store.u_way0_low.u_macro``   fakeram_256x128  3.030  58.5%     2.2%     100.0%   none
``u_bucket_store.u_way1_high.u_macro``  fakeram_256x128  3.014  58.4%     2.2%     100.0%   none
``u_bucket_store.u_way1_low.u_macro``   fakeram_256x128  3.087  58.4%     2.2%     100.0%   none
======================================  ===============  =====  ========  =======  =======  ==========

The macros are clocked in every cycle and accessed in 58.4 to 59.4% of
them. The clock pin energy of the other cycles, 2.86 mW times the idle share
of each macro, is 5.9 mW a partition and 47 mW over the eight.

The table below gives the registers of ``tuple_engine`` behind no clock
gate, by bank of 16 bits or more and else by unit. They are clocked on
every edge of their clock and load every cycle, unless an enable in logic
holds their value. Power is in mW.

=============================================  =====  =====  =======  ======================================
registers                                      count  power  clocked  loads
=============================================  =====  =====  =======  ======================================
``u_compare.access_key``                       256    0.502  100.0%   every cycle
``u_compare.lookup_action``                    23     0.050  100.0%   every cycle
``u_compare.read_key``                         256    0.690  100.0%   every cycle
``u_ingress.ingress_action``                   23     0.032  100.0%   every cycle
``u_ingress.ingress_key``                      256    0.581  100.0%   every cycle
``u_mask_hash.hash_key``                       256    0.505  100.0%   every cycle
``u_ring_node.ring_out_addr``                  16     0.011  100.0%   every cycle
``u_ring_node.ring_out_data``                  32     0.017  100.0%   every cycle
other registers of u_bucket_store              1      0.003  100.0%   every cycle
other registers of u_command                   6      0.011  100.0%   every cycle, 3 with an enable in logic
other registers of u_compare                   15     0.028  100.0%   every cycle
other registers of u_crossing_clk_reset_sync   2      0.003  100.0%   every cycle
other registers of u_crossing_ring_reset_sync  2      0.001  100.0%   every cycle
other registers of u_ingress                   15     0.029  100.0%   every cycle
other registers of u_mask_hash                 14     0.028  100.0%   every cycle
other registers of u_registers                 1      0.001  100.0%   with an enable in logic
other registers of u_reset_sync                2      0.003  100.0%   every cycle
other registers of u_ring_node                 14     0.010  100.0%   every cycle, 5 with an enable in logic
=============================================  =====  =====  =======  ======================================

The four 256-bit key registers of ingress, stage A and the two compare
stages load every cycle and take 2.28 mW, 70% of the partition's register
power. The partition uses a key in 58.2% of cycles, the lookups and its own
checks.

5. Workload Mix
===============

The workload is planned as 56% lookups and 38% commands, each command a
check and a write. A partition acts on its macros only in a lookup slot or
in a check or write slot of its own tuple, and its own commands are about
5% of slots. The table below holds these figures against the duties
measured in the run.

=====================================  =======  ============  ===================================================
figure                                 planned  measured      measured at
=====================================  =======  ============  ===================================================
lookups                                56%      56.0%         stage A lookup flag of the partition
checks and writes                      38%      37.6%         slot kind bit 1 at the partition's pins
checks                                 19%      18.8%         enable of the top's command gates in key broadcast
idle slots                                      6.4%          the rest
own checks of tuple 0                  2.4%     2.2%          enable of the kept command's gate
own writes of tuple 0                  2.4%     2.2%          write enable of the macros
slots acting on the macros             61%      60.5%         the sum of lookups and own commands
key macros accessed                             58.4, 58.5%   chip enables
action macro accessed                           59.4%         chip enable
=====================================  =======  ============  ===================================================

The mix holds within half a point. In the partition's run the partition is
tuple 0, which received 11.9% of the commands rather than one eighth, so its
own commands are 4.5% of slots. The macros are accessed in fewer cycles than the
slots that act on them, 58.4 to 59.4% against 60.5%, because a write
enables the key macros of a way only when it places a new entry there (0.21%
of cycles for way 0, 0.16% for way 1), and the action macro only when its
check found a way to write (1.1%). No clear slot ran, since bit 2 of the
slot kind never rose.

6. Top Level
============

The table below gives the power of ``megaflow_cache`` by class, in mW. The
stated macro power is that of the eight partitions.

==================  ========  =========  =======  ======  ======
class               internal  switching  leakage  total   share
==================  ========  =========  =======  ======  ======
stated macro power                                353.43  92.8%
macros, Liberty     0.00      0.00       0.00     0.00    0.0%
registers           4.02      0.40       0.02     4.43    1.2%
clock tree          1.08      1.78       0.01     2.87    0.8%
combinational       9.18      10.75      0.29     20.22   5.3%
total               14.29     12.92      0.31     380.96  100.0%
==================  ========  =========  =======  ======  ======

The table below gives the power of ``megaflow_cache`` by unit, in mW.
Registers of the top module outside every unit (the link launch registers
and link credits) are its top level row. The slot repeaters are the
``slot_repeater`` cells that the floorplan puts on the slot bus trunks,
and the result and link repeaters are the ``result_repeater``,
``link_repeater`` and ``credit_repeater`` cells. Repair buffers here also
hold the ``wire``, ``max_length``, ``buf`` and ``pin_buffer`` cells.

=========================  ======  =========  =====  =============  ======  ======
unit                       macros  registers  clock  combinational  total   share
=========================  ======  =========  =====  =============  ======  ======
u_crossing_clk_sync        0.00    0.00       0.00   0.00           0.00    0.0%
u_crossing_ring_sync       0.00    0.00       0.00   0.00           0.00    0.0%
u_destination_resolve      0.00    0.13       0.00   0.02           0.15    0.0%
u_destination_table        0.00    0.00       0.10   0.00           0.10    0.0%
u_key_broadcast            0.00    1.03       0.03   0.60           1.65    0.4%
u_priority_merge           0.00    0.60       0.01   0.05           0.66    0.2%
u_reset_sync               0.00    0.00       0.00   0.00           0.00    0.0%
u_result_port              0.00    0.63       0.00   0.13           0.76    0.2%
u_result_queue             0.00    0.28       0.02   0.02           0.33    0.1%
u_ring_slave               0.00    0.09       0.01   0.03           0.12    0.0%
u_slot_arbiter             0.00    1.25       0.04   0.04           1.33    0.3%
u_slot_tracker             0.00    0.25       0.00   0.02           0.27    0.1%
u_status_queue             0.00    0.02       0.00   0.01           0.03    0.0%
u_top_registers            0.00    0.00       0.00   0.00           0.00    0.0%
megaflow_cache top level   0.00    0.14       0.00   0.02           0.16    0.0%
u_tuple0                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple1                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple2                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple3                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple4                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple5                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple6                   44.18   0.00       0.00   0.00           44.18   11.6%
u_tuple7                   44.18   0.00       0.00   0.00           44.18   11.6%
clock tree                 0.00    0.00       2.66   0.00           2.66    0.7%
hold buffers               0.00    0.00       0.00   0.48           0.48    0.1%
repair buffers             0.00    0.00       0.00   2.44           2.44    0.6%
port buffers               0.00    0.00       0.00   0.45           0.45    0.1%
slot repeaters             0.00    0.00       0.00   14.51          14.51   3.8%
result and link repeaters  0.00    0.00       0.00   1.41           1.41    0.4%
total                                                               380.96  100.0%
=========================  ======  =========  =====  =============  ======  ======

The slot repeaters (4,262 cells) take 14.51 mW, more than half of the top's
own 27.53 mW. Key broadcast holds 1.06 mW of registers and gates and
0.60 mW of gates counted with it. Of these, 0.32 mW are the inverters behind
its register outputs that drive the repeaters, and 0.27 mW is the slot
selection, which the RTL places in the slot arbiter but which feeds only key
broadcast's registers.

The table below gives each bank of registers behind a clock gate in
``megaflow_cache``, as for the partition.

===============================================  =====  =========  =====  =======  =======
clock gate                                       gates  registers  power  enabled  clocked
===============================================  =====  =========  =====  =======  =======
``u_destination_table.g_list.u_gate.u_icg``      48     1536       0.105  0.0%     0.0%
``u_key_broadcast.g_row.u_command_gate.u_icg``   2      70         0.043  18.8%    18.8%
``u_key_broadcast.g_row.u_key_gate.u_icg``       2      512        1.001  74.8%    74.8%
``u_priority_merge.u_capture_gate.u_icg``        1      280        0.327  74.8%    74.8%
``u_result_queue.g_entry.u_gate.u_icg``          9      648        0.087  0.0%     0.0%
``u_ring_slave.u_node.u_capture_gate.u_icg``     1      41         0.002  0.0%     0.0%
``u_ring_slave.u_node.u_holding_gate.u_icg``     1      41         0.004  0.0%     0.0%
``u_ring_slave.u_node.u_read_gate.u_icg``        1      32         0.001  0.0%     0.0%
``u_ring_slave.u_node.u_read_value_gate.u_icg``  1      32         0.002  0.0%     0.0%
``u_slot_arbiter.g_command_entry.u_gate.u_icg``  2      584        0.535  50.0%    50.0%
``u_slot_arbiter.g_key_entry.u_gate.u_icg``      2      544        0.688  46.9%    46.9%
``u_status_queue.g_entry.u_gate.u_icg``          2      6          0.004  0.0%     0.0%
``u_top_registers.u_read_gate.u_icg``            1      32         0.002  0.0%     0.0%
===============================================  =====  =========  =====  =======  =======

The broadcast key and the merge capture load with each lookup or check
(74.8%), and the broadcast command fields with each check (18.8%). The skid
entries of the slot arbiter load far more often than keys and commands
arrive. Each entry loads on ``key_ready`` or ``cmd_ready`` alone while the
write pointer selects it, so that the ports see only register inputs. With
``key_ready`` high in 93.9% of cycles the two key entries load in 46.9% each,
while keys are offered in 56.0%. With ``cmd_ready`` high throughout, the two
command entries load in every cycle between them, while commands are offered
in 18.8%. The result queue's stored entries never load in the workload,
since results wait in the west column only while every link credit is spent
(specification, section 3.5).

The table below gives the registers of ``megaflow_cache`` behind no clock
gate, by bank of 64 bits or more and else by unit, in mW.

===========================================  =====  =====  =======  =======================================
registers                                    count  power  clocked  loads
===========================================  =====  =====  =======  =======================================
``link_data``                                72     0.130  100.0%   with an enable in logic
``u_result_port.g_entry.entry_register``     360    0.480  100.0%   with an enable in logic
``u_result_port.result_data``                72     0.124  100.0%   every cycle
``u_result_queue.out_data``                  72     0.098  100.0%   every cycle
``u_result_queue.skid_data``                 72     0.098  100.0%   every cycle
``u_slot_tracker.tag_stage``                 112    0.188  100.0%   every cycle
other registers of megaflow_cache top level  4      0.013  100.0%   every cycle
other registers of u_crossing_clk_sync       2      0.003  100.0%   every cycle
other registers of u_crossing_ring_sync      2      0.001  100.0%   every cycle
other registers of u_destination_resolve     73     0.130  100.0%   every cycle
other registers of u_key_broadcast           6      0.013  100.0%   every cycle
other registers of u_priority_merge          174    0.283  100.0%   every cycle
other registers of u_reset_sync              2      0.003  100.0%   every cycle
other registers of u_result_port             12     0.025  100.0%   every cycle, 8 with an enable in logic
other registers of u_result_queue            14     0.019  100.0%   every cycle, 8 with an enable in logic
other registers of u_ring_slave              164    0.085  100.0%   every cycle, 5 with an enable in logic
other registers of u_slot_arbiter            34     0.062  100.0%   every cycle, 15 with an enable in logic
other registers of u_slot_tracker            35     0.063  100.0%   every cycle
other registers of u_status_queue            12     0.019  100.0%   every cycle, 2 with an enable in logic
other registers of u_top_registers           1      0.001  100.0%   every cycle
===========================================  =====  =====  =======  =======================================

7. Clock Tree
=============

The clock tree holds the buffers on clock nets and the clock gates. Its
figure does not hold the clock pin energy of registers and macros, which is
inside their own internal power. Buffers are sorted by the port their clock
enters at, by whether a gate lies above them, and by whether they feed
macro clock pins only (the partition's early macro branch, and at the top
the trunk leaves to the partitions). The table below gives the partition's
tree, in mW.

=================================  =====  =====
kind                               cells  power
=================================  =====  =====
buffers of clk                     63     0.708
buffers of clk behind a gate       78     0.182
buffers of clk to macros only      7      0.110
buffers of ring_clk                8      0.013
buffers of ring_clk behind a gate  5      0.000
clock gates                        17     0.050
total                              178    1.064
=================================  =====  =====

The table below gives the top's tree, in mW.

==================================  =====  =====
kind                                cells  power
==================================  =====  =====
buffers of clk                      146    1.459
buffers of clk behind a gate        265    0.808
buffers of clk to macros only       18     0.246
buffers of ring_clk                 36     0.057
buffers of ring_clk behind a gate   5      0.000
buffers of ring_clk to macros only  29     0.094
clock gates                         73     0.203
total                               572    2.867
==================================  =====  =====

The tree is 2.4% of the partition (1.06 mW) and 0.8% of the top
(2.87 mW). The macro branch of the partition, 0.11 mW, switches in every
cycle like the macro clock pins it drives.

8. Late Change
==============

The late change's levels were measured in the same run and the same way.
The table below sets their classes beside those of the release levels, in
mW.

==================  ================  ====================  ==================  ======================
class               ``tuple_engine``  ``tuple_engine_eco``  ``megaflow_cache``  ``megaflow_cache_eco``
==================  ================  ====================  ==================  ======================
stated macro power  23.00             23.00                 353.43              360.92
macros, Liberty     15.34             15.43                 0.00                0.00
registers           3.24              3.26                  4.43                4.44
clock tree          1.06              1.08                  2.87                2.87
combinational       1.53              2.34                  20.22               20.27
total               44.18             45.12                 380.96              388.49
==================  ================  ====================  ==================  ======================

The partition gains 0.94 mW. Its repair buffers rise from 0.09 to 0.79 mW
in the late change's layout, and the seeded hash adds about 0.1 mW of gates.
The 32-bit seed register stands behind its own gate, which the workload
never opens. The top's own cells gain 0.04 mW, and the rest of its rise is
eight times the partition's.

9. Checks and Open Points
=========================

The breakdown holds its sums to sign-off's figures and fails where they differ
by more than 0.005 mW: the total (stated power included), internal,
switching and leakage power, and the clock, sequential and combinational
groups. All four levels matched. It also fails on a missing file or figure,
an unparsed line of the power table or the activity, an instance it cannot
class and a netlist net with loads but no driver. ``make
check-power-case`` passed, and the breakdown failed on its case (a power table
whose row for ``u_mask_hash.hash_bucket[2]`` lacks a tab) with::

    FAIL power breakdown: .../power/instances.tsv line 6 is not parsed: 'u_mask_hash.hash_bucket[2]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t...'
    PASS power case: the script fails on the broken row

The following were not checked or stay open:

- Glitch power is not counted, since the activity comes from a simulation
  without cell delays. TT is the only corner.
- The unit of a synthesized gate is inferred from the netlist (section 3).
  Registers, gates and macros are exact.
- The stated macro power is set for each master, and the breakdown splits it
  by instance only where one master takes all of it. In the partition it
  lies whole in the bucket store, and at the top the eight partitions share
  one master.
- The enabled share is the time that the enable pin is high. It equals the
  share of cycles only where the enable changes once a cycle near the clock
  edge. The clocked shares, measured at the register clock pins, confirm it
  for every gate here.
- Key broadcast counts 1.65 mW here, of which 1.06 mW are its own registers
  and gates. The repair buffers count 2.44 mW with the ``wire``,
  ``max_length``, ``buf`` and ``pin_buffer`` cells, of which 2.12 mW are
  ``rebuffer``, ``fanout`` and ``load_slew`` cells.
