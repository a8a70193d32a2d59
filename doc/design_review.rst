.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=============================================
Harmony-MFC Megaflow Cache: Design Review
=============================================

The plan was reviewed in two rounds before design work, by working concrete
cases through it (rows R and C). Rows R14 to R17 come from the review of the
result port, a change after the RTL freeze, and rows R18 to R21 from the
review of the power recovery, a change after release 1.0. Rows R22 to R26
come from the review of the plan to hold the port budgets at every pin; the
rules of that plan are not made in release 1.3, except R25's, and those rows
say what is made and what covers each today. The table below gives every
fault that held, its severity, the fix now in the design and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

====  ===============================================  ========  ===============================================  ====================================
id    failing case                                     severity  fix                                              test or run
====  ===============================================  ========  ===============================================  ====================================
R1    a reset of one domain alone desynchronizes a     serious   both halves of every crossing are reset by the   ``reset_crossing``, ``resets``
      toggle crossing, and a stale write is applied              AND of both resets, synchronized into each
      after release                                              domain, for at least four ``ring_clk`` cycles
R2    a write to a node whose register is in reset     serious   the node marks a transfer that it takes (read    ``resets``
      comes back as if complete                                  done, write done) and forwards one that it
                                                                 cannot take unchanged, and the master resends
R3    at 21,500 cells per partition the sizing rule    serious   ``TUPLES`` stays 8, an overrun is recorded       cell count table (specification,
      picks 7 tuples and loses five macros and a                 against the estimate, widths follow ``TUPLES``   section 14), ``commands``
      placement                                                  and the arbiter answers tuples out of range
R4    the macro row needs 143.6 um with 20 um          serious   channels are derived from the frozen width, at   floorplan check, outline derivation
      channels against a 146 um outline                          least 16 um each, and the floorplan script       (specification, sections 7.1 and
                                                                 stops if the row does not fit                    7.2)
R5    with zero masks every walk slot hashes to        moderate  a clear slot carries its bucket index, acts in   ``buckets`` from random macro
      bucket 0, and random valid bits stay in the                every partition and writes zero without a check  contents
      other buckets
R6    a fixed frame of check, lookup, lookup and       moderate  a lookup takes every slot that no check, write   ``workload``
      write gives 531 M lookups/s                                or clear holds, and a check reserves its write
                                                                 three slots later
R7    a write that recomputes its bucket after a mask  moderate  the write uses the bucket and key kept from its  ``ring_live``, ``cases``, slot
      change overwrites an unrelated entry                       check, and mask and enable updates wait while a  pipeline model (``make model``)
                                                                 check of the tuple is in stages A to C
R8    back-to-back ring writes to one node replace     moderate  the holding register stays busy until the        ``ring``
      the holding register before ``clk`` has read it            acknowledge returns, and a transfer that meets
                                                                 a busy node comes back unchanged
R9    ``ring_rst_n`` alone clears masks held in the    moderate  every configuration register is in the ``clk``   ``resets``
      ring domain while the tables keep their entries            domain and reset by ``rst_n`` only
R10   the south band is fed over up to 34 um of M5,    moderate  partition M6 straps run over the full height,    partition IR run (south edge as a
      1.5% drop against the 1.0% partition share                 with the reserved band about 38 um tall          named worst point), floorplan check
R11   a 600-cell seed hash lets 2^24 crafted flows     moderate  G = M(k AND E(seed)) with a full matrix M,       ECO bench case of colliding keys
      stay in two buckets under every seed                       about 1,350 cells, with area and slack kept in   spread by a seed, hash matrix rank
                                                                 the frozen design                                check
R12   the east result register, at the end of a 700    moderate  every port register stayed in the west column    top clocks check
      um clock arm, lands 45 ps from the port                    until the result port moved to the east edge
      register mean                                              on a leaf of its own (R16)
R13   the broadcast figure left out the launch         minor     recomputed at about 380 ps, 430 ps with clock    flat timing of the broadcast to the
      clock-to-output and assumed SLVT repeaters                 OCV, inside the top share (700 ps)               farthest column
R14   a registered ``result_ready`` offers a taken     serious   ``result_ready`` acts unregistered, through one  ``result_ready``
      result again or loses one, or halves the rate,             gate, on the output registers, the read index
      so it cannot carry one result per cycle                    and the credit register
R15   top cells placed away from the west column       serious   the result port holds only the port's own        floorplan check, which allows top
      stretch the top's own paths across the die                 registers, its receive queue, credit register    cells outside the west column only
                                                                 and reset synchronizer                           for ``u_result_port`` and the
                                                                                                                  channel repeaters
R16   the east port registers can leave the port       moderate  the result port is clocked from a leaf of the    port-register skew of the sign-off
      register window at FF                                      trunk that feeds ``u_tuple3`` and ``u_tuple7``,  at every corner, clock check across
                                                                 balanced into the window at each corner          levels
R17   a split of a crossing between launch and         minor     every crossing of the die has a budget table     budget tables (specification,
      receiving end that does not sum to the period              whose items sum to the period                    sections 9.2 to 9.4), flat timing
      hides a missing share
R18   an enable decoded from ``slot_kind`` and         serious   the ingress registers load every cycle, and      flat timing of the slot crossings
      ``slot_tuple`` at the ingress registers adds 50            gating starts one stage later from the           into ``u_tuple3`` and ``u_tuple7``
      to 90 ps of decode and spread and 45 to 55 ps              registered slot kind and tuple                   at SS and FF with both shares held
      of gate setup to a crossing whose pin wire and                                                              (``make flat-timing``)
      register take 224 of the partition's 241 ps,
      and the slot into the far columns fails flat
      timing by about 100 ps
R19   a clock gate at the end of the macro branch      serious   the gate stands ahead of the existing leaf       partition clocks and electrical
      drives the macro clock pin (about 26 fF) with              buffer, which still drives the clock pin, and    checks at every corner, hold at the
      an edge of about 300 ps at SS and 195 ps at TT,            the branch is balanced again at FF               macro inputs at FF (sign-off of
      against the 60 ps clock-pin slew limit and the                                                              ``tuple_engine``)
      macro's 227 ps maximum transition, and its
      delay spreads by about 80 ps from SS to FF
      against the 50 ps hold offset
R20   with the clear slot left out of the acting set,  serious   the acting set holds a clear whatever the tuple  ``clear`` and the prefill of every
      the bucket index register does not load on a               enable, and every new enable is taken from that  run, with the macro clock gates in
      clear slot while the action macro's gate opens,            set                                              the netlist (gate-level simulation
      and the clear walk writes one stale bucket 256                                                              of the sign-off)
      times while the other buckets keep random words
R21   output registers without reset, gated on acting  serious   the output registers load on every slot, with    four-state reset check on the RTL
      slots, stay unknown through the four-state                 no hit and no status on a slot that does not     and synthesized netlists of both
      reset check, a stuck-on enable changes only                act, and every new gate is open while reset is   levels (``make checks``), the
      partition outputs that the top's ports never               asserted                                         sign-off's mutant runs
      show, and registers with a synchronous reset
      behind a gate closed in reset never reset
R22   the derate on the top's clock path to a          serious   not made: a share still counts from the          per-pin flat timing of both
      partition falls in the partition's share of                instance's mean register arrival; the late       assemblies at SS and FF; the top's
      each crossing                                              change's route holds its input hold shares to    share into u_tuple3 and u_tuple7 is
                                                                 margins above the gap measured on release 1.2's  not tabled
                                                                 layouts (up to 8.6 ps)
R23   a comparison of the partition alone with the     serious   not made: no step compares the partition's own   none
      place, excused by the extraction gap, passes               share of each pin with its share in place
      the pin it was written for
R24   a mean over every register moves the reference   serious   not made: the reference is the mean of the       clock check across levels (make
      with registers that no port uses                           instance's registers of one clock, at each       clock-levels), against the 50 ps
                                                                 corner, with no stated insertion                 bound only
R25   one reference per instance cannot serve the      moderate  flat timing and the partition's constraints      ring rows of the per-pin flat timing
      ring pins                                                  keep one reference per clock: ring and chain 1   at FF in both assemblies
                                                                 pins on ring_clk, the others on clk
R26   the top's hold step replaces the driver that     moderate  not made: the cell that drives a partition       per-pin hold rows of flat timing;
      the partition's constraints model                          input is not fixed before hold repair; the fix   no step compares the input pin
                                                                 stage buffers each slot pin whose edge at SS is  edges with the modelled driver's
                                                                 over 140 ps                                      after the fix stage
C1    singular blocks of the seed matrix let crafted   moderate  every 8x8 block of the seed matrix, and of its   hash matrix rank check
      flows share one bucket under every seed                    sum with the bucket matrix, is invertible, like  (``scripts/hash_matrix.py --check``),
                                                                 those of the bucket matrix (specification,       ECO bench run ``seed_groups``
                                                                 section 13)
C2    a resent ring write overtakes a later write to   serious   the master keeps one transfer outstanding per    ``ring``
      the same register                                          node (interface, section 6.3)
C3    old entries left by a mask or seed change block  moderate  software deletes the tuple's entries, or runs a  ``clear``
      inserts or hit keys that they were not written             clear walk with CONTROL.CLEAR, before it
      for                                                        changes the mask (interface, section 6.4)
C4    a ring write is reported done although           serious   writes take two passes like reads, done returns  ``reset_crossing``
      ``rst_n`` discarded it                                     only after the ``clk`` side acknowledges, and
                                                                 either reset clears the crossing
====  ===============================================  ========  ===============================================  ====================================
