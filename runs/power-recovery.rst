.. ----------------------------------------------------------------------------
.. power-recovery.rst : layouts of the power recovery before its release run
.. ----------------------------------------------------------------------------

===========================================
Power Recovery: Partition, Late Change, Top
===========================================

1. Change
=========

The power recovery of specification section 17 puts a clock gate ahead of
each macro's leaf clock buffer, gates the masked key, bucket and compare key
registers on the slots that act in the partition, and gates the top's result
link launch register and result port receive entries. The partition was laid
out first, then the late change on it, then the top. Every run below was a
scratch run with the flow's fixed thread count, from the commit named, and
each finding went into the flow before the release run. Sign-off's ``record``
check failed on every scratch run, because ``runs/signoff.csv`` held release
1.0's figures until the release run recorded its own.

2. Partition
============

The first layout of the gated partition (run te-p1, commits ``781c916`` and
``b0fca1a``) met timing, but hold repair put 659 more delay cells into it
than release 1.0 had. The sink pins of each gated key register bank now hang
on the tree below its own gate, so a register and the next one in its
pipeline, or on its scan chain, no longer share a leaf. The table below
counts the hold cells by the pin that they drive.

=================================  ===========  =====
hold cells in front of             release 1.0  te-p1
=================================  ===========  =====
``u_compare.access_key`` D         0            192
``u_compare.read_key`` D           0            73
``u_compare.read_key`` SI          36           159
``u_compare.access_key`` SI        42           135
``u_mask_hash.hash_key`` SI        44           112
every pin                          1,351        2,010
=================================  ===========  =====

The scan chains were stitched by location before the tree, and their
neighbours crossed from one gated bank's leaves to another's. The top
already stitched its chains again by leaf once its tree stood; that step
moved into ``flow/lib/scan_leaves.tcl`` and now runs at both levels
(commit ``bb489fd``, run te-p2). The chain on ``clk`` grew from 5,027 to
5,594 um.

================================  ===========  =====  =====
figure                            release 1.0  te-p1  te-p2
================================  ===========  =====  =====
cells                             7,700        8,413  7,541
hold cells                        1,351        2,010  1,176
sign-off setup at SS (ps)         +25.7        +25.1  +29.5
sign-off hold at FF (ps)          +9.2         +8.8   +7.0
power at TT (mW)                  44.18        37.66  37.53
================================  ===========  =====  =====

Both runs passed every sign-off check but ``record``. In te-p1 the macro
clock pins saw 44 ps of slew at SS against the 60 ps limit, the macro gates'
enables met setup at SS with 178 ps or more, and the macro offsets at FF were
51.8 to 55.6 ps against the 50 ps that the macro inputs need.

3. Late Change on the New Partition
===================================

The late change's route stage, with release 1.0's settings (the south band
and the channel mouth routed again, capacity cut over ``u_way1_low``), left
4,177 markers on te-p1 after its first detailed route, and 1,792 after the
whole partition was routed again, its last fallback. Route trials on te-p1
fared no better (the whole band without the cut 2,602, the mouth with the cut
2,566, a 25 to 120 um region 4,628). The markers lay in the south band below
``u_way1_low``, at x 55 to 80 um and y 0 to 15 um, four in five of them
end-of-line and short rules on M2 and M4 at pins. The global route there had
almost no overflow, so the router's estimate of room at those pins was too
high. On te-p2 the trials below were run through the route stage and its
repair, each from its own placement where the padding changed.

==================  =================  =============  ==============  ==========
new cells' padding  M2 and M4 cut      first route    after fallback  hash stage
==================  =================  =============  ==============  ==========
1 site              none (release)     not run        not run
2 sites             none               2,312          1,197
1 site              30% below mouth    4,789          stopped         
2 sites             30% below mouth    0              0               +26.6 ps
2 sites             50% below mouth    0              0               -19.4 ps
==================  =================  =============  ==============  ==========

The fallback of the third row stopped with GRT-0116 in its whole global
route. The fourth row's settings are the late change's now (commit
``0ff6688``): two sites of room on each side of every new cell in its global
and detailed placement, and 30% of the M2 and M4 capacity taken out at
x 55 to 80 um and y 0 to 15 um beside release 1.0's cut. Its repair left
setup +13.1 ps, hold +10.1 ps and the hash stage +26.6 ps in the flow, and
the outline check passed. The trials ``band_cut`` (release 1.0's settings)
and ``south_half`` (the 50% cut) stay as route trials.

4. Top
======

Four runs of the top were needed, each on te-p2's views after the first.
The table below gives what each one found.

========  ==================================  =============================  ========================
run       change                              finding                        cause
========  ==================================  =============================  ========================
top-p1    result port entries gated           setup -470 ps after the        20 inverters between
                                              global route's repair; fix     result registers and
                                              stage left 1,155 markers       ports stood outside the
                                                                             stage and took credit
                                                                             wires across the die
top-p2    a cell fed only by the stage that   setup -93.5 ps after the       the stage's tree built
          drives a port joins the stage       global route's repair; fix     in one run with the
          (commit ``40d3e53``)                stage left 2,614 markers at    gated nets listed, which
                                              the west column's edge         leaves gated branches
                                                                             unbalanced
top-p3    gates on the stage's root, the      fix stage 0 markers; sign-     two delay cells of the
          other registers behind a buffer     off passes but ``levels``      fix stage's 50 ps output
          and delay buffers of their own      and ``record``; flat timing    hold on status_code[2]
          (commit ``9b81642``)                setup -23.9 ps at              (131 ps at SS)
                                              ``status_code[2]``
top-p4    command outputs take only the       fix stage 0 markers in one     two hold cells beside
          fix stage's margin                  call; flat timing passes;      the full west column,
          (commit ``efa98b8``)                sign-off slew 326 and 320      far from their driver
                                              ps at SS against 320 ps
top-p5    a buffer beside the driver of a     fix stage 0 markers after      none
          net over the slew limit into a      three calls; flat timing
          cell that the fix stage added       passes; sign-off's
          (commit ``5f97d08``)                electrical check passes
========  ==================================  =============================  ========================

In top-p3 the stage's entries came 5.0 ps after its other registers at SS
with one delay buffer. Its sign-off read setup +7.8 ps at SS
(``cmd_key[45]`` into the slot arbiter), hold +11.7 ps at FF
(``key_data[40]``), and 327.39 mW at TT. The clock check across the levels
passed at all three corners. At FF the mean over both levels' registers came
within 3 ps of the top's own (top 374.2 ps, partitions 363.7 to 374.3 ps),
where the 50 ps of extra output hold had come from a run in which it came
55 ps later. Two more trials of the fix stage on top-p3's routed database
gave every output 10 ps (36 markers left after three calls of the router)
and 20 ps (27 markers after two calls, stopped there), all at the west column's
edge, so the result and key outputs keep the 50 ps.

top-p4 passed flat timing at both corners and modes (setup +26.0 ps at SS,
hold +4.5 ps). The late change's assembly on it found 57 markers on the new
abstract, routed their 41 nets again to 0 markers, and added no cell. The
four own checks (scan shift, four-state reset, SLVT share, scan exceptions)
and the top's floorplan check passed on top-p4, each failing on its spoiled
case. Its sign-off found the two slew misses of the table and was stopped
there.

top-p5 ran the new fix stage on the same routed database. On placement
estimates the new step found no net over its 300 ps limit and added no
buffer, yet the detailed route of the changed nets differed (2, 2, then 0
markers over three calls) and sign-off's electrical check, run alone, passed
at every corner. The step therefore guards against the misses of top-p4 only
where the estimates see them, and the routed slew of such nets is still
judged by sign-off alone. Flat timing passed (setup +27.8 ps at SS, hold
+3.3 ps).

5. Not Run
==========

Leakage recovery by threshold voltage was not run: leakage is 0.66 mW of a
partition's 37.53 mW at TT (run te-p2). The late change's partition and
assembly were not judged by sign-off before the release run.
