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
| latency, key accepted to result valid | at most 15 cycles | 11 cycles | bench `+test=latency` |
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

The RTL is frozen (specification, section 16), and the partition outline is
fixed at 147.366 x 98.280 um (specification, section 7.1).

Closed: the specification, interface, review table and verification notes
(doc/), the protocol models (`make model`), the RTL of both levels, the
self-checking testbench with its reference model and directed cases,
constraints for both modes, the flow of both levels to GDS, the partition's
whole sign-off (SIGNOFF PASS), the top's LVS and rule deck, the skew across
the levels, the floorplan, scan shift, four-state reset, SLVT, flat-timing
and clock-across-levels scripts, `make signoff`, and CI with coverage.

Open: the top level's whole sign-off (top-route-13) fails on setup of the
result interface (`result_ready` -157.1 ps and result outputs -31.1 ps at
SS), on 1.4 ps of hold at FF, on slew of held trunk nets and a port without
a buffer, on IR drop inside two partitions (cause not traced), and on 112
end-of-line markers at partition pins. It passes the rule deck, LVS,
equivalence, gate-level simulation, crossings, clocks and levels (24 checks).
The result bus crosses the die both ways within the 486 ps that its port
budget leaves inside, and the plan keeps every port register in the west
column; closing it needs a change of the plan (the port
and skid registers at the east edge, or the result ports on the west edge),
see `runs/top-route-11.rst`. Flat timing fails on the same paths and on the
top's share of the slot and result crossings into the far columns. The late
change has not been made. Every open sign-off item stands in
`signoff/pending` with its figure and cause. The design is not signed off.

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
| `make checks` | scan shift through every chain, four-state reset, SLVT share |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
