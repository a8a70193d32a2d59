.. ----------------------------------------------------------------------------
.. cell_counts.rst : cells at first synthesis against the estimates
.. ----------------------------------------------------------------------------

=================================
Cell Counts Against the Estimates
=================================

1. First synthesis
==================

Both levels were synthesized from the RTL as it stood on 2026-12-23, at the
slow corner with LVT and SLVT cells, registers kept by name and only scan-twin
flops allowed. The partition is synthesized on its own, and the top with the
eight partitions as black boxes. Standard cells are counted without macros
and partitions. The table below gives the counts.

==================  ==========  ===========  ================  ===========  ==================
level               std cells   registers    inverters and     other logic  std cell area
                                             buffers                        (um2)
==================  ==========  ===========  ================  ===========  ==================
``tuple_engine``    5,428       2,528        1,173             1,727        899
``megaflow_cache``  10,509      5,490        1,538             3,481        2,151
==================  ==========  ===========  ================  ===========  ==================

Most of the partition's inverters sit on flop outputs: the only flops with a
scan twin (``DFFHQN``) have an inverted output, and synthesis keeps every
register's polarity.

2. Placed counts
================

Placement adds port buffers and repair buffers; taps and end caps are not
counted. The figures below are from the last placement runs of the run table
(partition ``te-place-04``, top ``top-place-15``).

==================  ==========  ================  ==================
level               estimate    placed, one copy  placed, all
==================  ==========  ================  ==================
``tuple_engine``    19,000      6,191             49,528 (8 copies)
``megaflow_cache``  17,000      19,606            19,606
all                 169,000                       69,134
==================  ==========  ================  ==================

The design is 41% of the estimated 169,000 placed cells. The partition holds a
third of its estimate, because its wide functions map to few cells: the two
256-bit compares and the 8-bit hash of the masked key build on XOR and full
adder cells, and the macros hold the table. The top is above its estimate,
because repair adds about 9,000 repeaters and buffers on the wires that cross
the die between the west column and the partitions. The count is recorded as
it stands; the design is neither padded nor cut to meet the estimate.
