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

The top level after placement (run top-place-15): eight partitions in four
columns and two rows, with the top's logic in the west column.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. Figures from placement use ideal clocks and
estimated wires, and every figure that rests on the SRAMs' typical-only
timing view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 11 cycles | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 99.8%, 99.3% | `signoff --only coverage` |
| mutants caught (all, control) | 85%, 70% | 90%, 95% (seed 1) | `signoff --only mutants` |
| partition setup at SS, placed | within 5% of 941 ps | +169 ps | te-place-04 |
| top setup at SS, placed | within 5% of 941 ps | -275 ps (open) | top-place-15 |
| hold at SS, placed (ideal clocks) | 0 or more | +5.2 ps partition, +24.9 ps top | te-place-04, top-place-15 |
| partition outline | 1.5 to 1 at 54% | 147.4 x 98.3 um at 54.0% | te-place-04 |
| macro channels | at least 16 um | 16.5 um | te-place-04 |
| reserved M6 band | a third of M6 tracks | 512 of 1,536 tracks | te-place-04 |
| SLVT share | at most 35% | 7.6% partition, 5.0% top | te-place-04, top-place-15 |
| placed cells | about 169,000 (estimate) | 69,134 | runs/cell_counts.rst |
| static IR drop | 1.0% partition, 2.0% top | not yet run | |
| setup and hold, routed, all modes and corners | 0 or more | not yet run | |

The figures are from commit e70af97 and the runs it names.

## State

Closed: the specification, interface and review table (doc/), the protocol
models (`make model`), the RTL of both levels, the self-checking testbench
with its reference model and directed cases, constraints for both modes, the
flow through placement of both levels, the floorplan, scan, four-state reset
and SLVT checks, and CI.

Open: the top level's placed timing (-275 ps on the wires that cross the
die), clock trees, routing, GDS and the whole sign-off of both levels, flat
timing, IR drop, RTL freeze and the late change. Every open sign-off item
stands in `signoff/pending` with its cause. The design is not signed off.

## Use

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, coverage and mutants of both levels, the flow through placement of the partition, its equivalence proof, the floorplan check and the early sign-off of both levels |
| `make bench` | every testbench run on the simulator |
| `make place-tuple_engine`, `make place-megaflow_cache` | synthesis, floorplan, scan and placement of one level |
| `make checks` | scan shift through every chain, four-state reset, SLVT share |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and the records of those that decided something
