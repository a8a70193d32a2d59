# Harmony-MFC megaflow cache

Harmony-MFC is the megaflow cache of a DPU's virtual-switch offload, in ASAP7
at 1.0625 GHz. It is a tuple-space classifier: eight hardened `tuple_engine`
partitions, each with one 256-bit mask and a two-way hash table of 256
buckets in five SRAM macros, under a `megaflow_cache` top that accepts one
256-bit flow key per cycle, merges the eight results by priority and returns
an action and a 32-bit destination bitmap. Insert and delete commands share
the partitions with lookups, and masks, tuple enables and destination lists
are loaded over a register ring on a 250 MHz clock of its own.

![Routed top level](runs/megaflow_cache_final.png)

The routed top level (run top-route-13): eight partitions in four columns and
two rows, with the top's logic in the west column; filler cells are drawn and
wires hidden.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. Every figure that rests on the SRAMs'
typical-only timing view or on the stated macro power is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (11 before the result port stage) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.4% top | sign-off coverage |
| mutants caught, partition (all, control) | 85%, 70% | 93%, 90% | sign-off mutants |
| mutants caught, top (all, control) | 85%, 70% | 97%, 95% | sign-off mutants |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole run of te-route-06 |
| partition setup at SS, routed | 0 or more, 150 ps in the hash stage | +25.7 ps (slot input), hash stage +157.5 ps | same run |
| partition hold at FF, routed | 0 or more | +9.2 ps | same run |
| partition static IR drop | at most 1.0% | 0.36% (estimate, te-route-04) | earlier whole run |
| partition outline | 1.5 to 1 at 54%, frozen | 147.366 x 98.280 um die, 145.206 x 96.120 um core, 53.96% | frozen at RTL freeze |
| macro channels | at least 16 um | 16.524 um, all three | te-route-06 |
| reserved M6 band | a third of M6 tracks | 38.13 um band, no partition wire in it | te-route-06, sign-off run |
| top setup at SS, routed and extracted | 0 or more | -157.1 ps on `result_ready`, -31.1 ps on result outputs (open; -98.2 and -44.1 ps in top-route-11) | whole sign-off of top-route-13 |
| top hold, routed and extracted | 0 or more | -1.4 ps at FF on one slot input of `u_tuple4` (open) | same run |
| top slew | Liberty's 320 ps | 44 pins over at SS, up to 392 ps, on held trunk nets (open) | same run |
| top LVS | no short or open | no short or open | same run |
| top static IR drop | at most 2.0% | 3.24% VDD, 3.18% VSS inside two partitions (open; 0.94% on top-route-04) | same run |
| top DRC and routing rules | clean | deck clean; 112 end-of-line markers on M5 at partition pins (open) | same run |
| flat timing across both levels | partition budgets held | setup -134.6 ps at SS; top's part of the crossings up to 833 ps against 700 (open) | runs/flat-timing.rst, top-route-13 |
| clock skew across levels | project's bound 50 ps | within 50 ps at SS, TT and FF (36.3 ps worst) | runs/clock-levels.rst, top-route-13 |
| SLVT share | at most 35% | 7.9% partition, 8.1% top, 7.9% in all | `make checks` on top-route-13 |
| cells | about 169,000 placed (estimate) | 82,593 routed: 21,817 top and 7,597 a partition | top-route-13, te-route-06 |

The figures are from commits 2bc6c0b (top-route-13, its flat timing and
clock check) and 3a8203d (te-route-06), and the runs they name; the sign-off
figures of both levels stand in `runs/signoff.csv`. top-route-13 is the top
on the partition with the frozen outline. top-route-11, on the partition one
site narrower, had the better top slack and is described in
`runs/top-route-11.rst` with the whole series.

## State

The RTL was frozen (specification, section 16) and then changed once, at the
result interface: the result port stage now stands at the east edge beside
the result pins, fed over a registered link with credits (specification,
section 8.3), and the latency is 13 cycles. The partition outline is fixed at
147.366 x 98.280 um (specification, section 7.1) and is a locked goal.

The table above gives the figures of the last whole sign-off of each level
(te-route-06 and top-route-13, before the result port stage). Runs after it,
on the present commit's sources, give these figures:

| run | what changed | result |
|---|---|---|
| top-route-14 (old result interface) | trunk repeaters split per pitch from a slew estimate, port buffers restored, hold margin 16 ps after routing | flow's final setup -46.2 ps (result_ready only), no held net over 300 ps; flat timing SS: slot bus into u_tuple3 and u_tuple7 -57.3 and -52.3 ps, 380 ps of it in weak buffers before the first column |
| top-route-15 (result port stage, slot bus from the column's edge) | east stage, link and credit wires, stage clock from the trunk beside u_tuple7 | flow's final setup +6.3 ps, hold +14.0 / +9.0 ps (SS / FF); whole sign-off started: design, bench, coverage, equivalence, RTL, crossings, power and grid pass; LVS finds 3 shorts between top trunk nets (see below); the rest of that run had not ended at this commit |
| top-route-16 (top-route-15 with the new power grid) | M7 straps at a sixteenth of the partition pitch, a pair on each partition's middle; M8 and M9 at 10.8 um | flow's final setup +1.7 ps, hold +22.4 / +10.7 ps; not yet judged by sign-off |

Closed: the specification, interface, review table (R1 to R17) and
verification notes, the protocol models, the RTL of both levels with the
result port stage, the testbench (12 runs; 595.1 M lookups/s with 200.0 M
commands/s, latency 13), constraints for both modes, the flow of both levels
to GDS, the partition's whole sign-off (SIGNOFF PASS, te-route-06), the scan
shift, four-state reset, SLVT, flat-timing, clock-across-levels, floorplan
and scan-exception checks, hand-off views (`make handoff`), the late change's
RTL, model, case and bench patches in `eco/` with their own sign-off
configurations (lock, design and bench pass; mutants and coverage of the
patched partition pass), and CI.

Open, each in `signoff/pending` with its figure and cause:

- The top's whole sign-off has not passed. top-route-13 failed on setup of
  the old result interface, slew, IR drop and end-of-line markers;
  top-route-15 and -16 carry the fixes, and top-route-15's LVS found three
  shorts between top trunk nets. The partition abstract now leaves open the
  partition's own shapes that reach a pin through others of its net (the
  cause of the 112 markers); the top's router does not see those shapes, and
  the shorts are likely top wires laid over them. They belong in the pin's
  own geometry of the abstract instead; that change has not been made.
- Flat timing has not been run on top-route-15 or -16.
- The late change's layout ECO (partition and assembly scripts) is being
  written and has not landed; no ECO database, ECO flat timing or ECO
  sign-off exists.
- Release 1.0 has not been made. The design is not signed off.

## Use

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, coverage and mutants of both levels, the flow through placement of the partition, its equivalence proof, the floorplan check and the early sign-off of both levels |
| `make bench` | every testbench run on the simulator |
| `make place-B`, `make final-B` (B is `tuple_engine` or `megaflow_cache`) | synthesis, floorplan, scan and placement of one level; then clock tree, routing, fill and GDS |
| `make views-tuple_engine` | the partition's LEF and Liberty views for the top |
| `make flat-timing` | flat timing of both levels with their parasitics |
| `make checks` | scan shift through every chain, four-state reset, SLVT share, scan exception proof |
| `make handoff` | hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make eco-source`, `make eco-bench` | the late change's patches applied to a copy, and its bench |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
