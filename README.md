# Harmony-MFC megaflow cache

Harmony-MFC is the megaflow cache of a DPU's virtual-switch offload, in ASAP7
at 1.0625 GHz. It is a tuple-space classifier: eight hardened `tuple_engine`
partitions, each with one 256-bit mask and a two-way hash table of 256
buckets in five SRAM macros, under a `megaflow_cache` top that accepts one
256-bit flow key per cycle, merges the eight results by priority and returns
an action and a 32-bit destination bitmap. Insert and delete commands share
the partitions with lookups, and masks, tuple enables and destination lists
are loaded over a register ring on a 250 MHz clock of its own.

![Top level after placement](runs/megaflow_cache_place.png)

The top level after placement (run top-place-20): eight partitions in four
columns and two rows, with the top's logic in the west column.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. Every figure that rests on the SRAMs'
typical-only timing view or on the stated macro power is an estimate, and
figures from placement use ideal clocks and estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 11 cycles | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 99.8%, 99.3% | sign-off coverage |
| mutants caught, partition (all, control) | 85%, 70% | 93%, 90% | sign-off mutants |
| mutants caught, top (all, control) | 85%, 70% | 97%, 95% | sign-off mutants |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole run on commit b81c769 |
| partition setup at SS, routed | 0 or more | +179 ps (150 ps kept for the late change) | same run |
| partition hold at FF, routed | 0 or more | +8.6 ps | same run |
| partition static IR drop | at most 1.0% | 0.36% (estimate) | same run |
| partition clock slew at TT | at most 60 ps | 30.5 ps | same run |
| top setup at SS, placed | within 5% of 941 ps | -13.3 ps | top-place-20 |
| top setup at SS, routed and extracted | 0 or more | -155.2 ps on `result_ready` (open) | sign-off run of top-route-01 |
| top hold, routed and extracted | 0 or more | +9.2 ps | same run |
| top slew | Liberty's 320 ps | 400 ps on 42 held trunk pins (open) | same run |
| top static IR drop | at most 2.0% | 211% VDD, 232% VSS at trunk repeaters (open, cause not traced) | same run |
| flat timing across both levels | partition budgets held | setup -141.9 ps, hold -7.5 ps at SS; top's part of the slot bus up to 881 ps against 550 (open) | runs/flat-timing.rst, top-route-01 |
| clock skew across levels | project's bound 50 ps | 57 to 64 ps at SS, within it at TT and FF (open) | runs/clock-levels.rst, top-route-01 |
| partition outline | 1.5 to 1 at 54% | 147.4 x 98.3 um at 54.0% | te-place-04 |
| macro channels | at least 16 um | 16.5 um | te-place-04 |
| reserved M6 band | a third of M6 tracks | 512 of 1,536 tracks, no partition wire in it | te-place-04, sign-off run |
| SLVT share | at most 35% | 2.3% partition routed, 9.0% top placed | te-route-04, top-place-20 |
| placed cells | about 169,000 (estimate) | 69,134 | runs/cell_counts.rst |

The figures are from commit 72d31bb and the runs it names. The partition's
sign-off figures stand in `runs/signoff.csv`.

## State

Closed: the specification, interface, review table and verification notes
(doc/), the protocol models (`make model`), the RTL of both levels, the
self-checking testbench with its reference model and directed cases,
constraints for both modes, the flow of both levels through placement, the
partition's clock tree, routing, GDS and views, the partition's whole
sign-off (SIGNOFF PASS), the floorplan, scan shift, four-state reset, SLVT,
flat-timing and clock-across-levels scripts, the top's clock tree, routing
and merged GDS (no overflow, no router violation), and CI.

Open: the top level's whole sign-off, which fails on setup (a register on
`result_ready` in the west column, an RTL change, is the planned fix), slew on
the trunk nets between held repeaters, IR drop, two DRC markers and two LVS
shorts at partition pins; flat timing (the split of the crossing budgets
between the levels no longer fits the layout) and the skew across levels at
SS; RTL freeze; and the late change. Every open sign-off item stands
in `signoff/pending` with its figure and cause. The design is not signed off.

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
