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

The routed top level (run top-route-19 with its fix stage): eight partitions
in four columns and two rows, the top's logic in the west column and the
result port stage at the east edge, with wires hidden; at this scale the standard cells are under a pixel and are not drawn.
The partition (run te-route-07) is drawn in
[runs/tuple_engine_final.png](runs/tuple_engine_final.png).

## Targets and results

The table gives each target of the specification against the measured
figure, with the run that made it. Every figure that rests on the SRAMs'
typical-only timing view or on the stated macro power is an estimate. The
figures come from commit 9a14bf5 (flow scripts; the runs name their own) and the runs it names: the
partition te-route-07 and its whole sign-off, the top top-route-19 with its
fix stage and its whole sign-off, flat timing and the clock check of that
layout, and the late change's partition and assembly (``eco-partition`` and
``eco-assembly`` in ``runs/``).

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (workload worst 15) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.5% top | sign-off coverage |
| mutants caught, partition and top (all, control) | 85%, 70% | 93%, 90% partition; 97%, 95% top | sign-off mutants |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | whole run of te-route-07 |
| partition setup at SS, routed | 0 or more, 150 ps in the hash stage | +25.7 ps, hash stage +150.9 ps | same run |
| partition hold at FF, routed | 0 or more | +9.2 ps | same run |
| partition outline | frozen 147.366 x 98.280 um die | as frozen, a locked goal | te-route-07 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, hold open | whole run of top-route-19 (fix stage) |
| top setup at SS, routed and extracted | 0 or more | +20.7 ps | same run |
| top hold at FF | 0 or more | -1.2 ps on `result_ready` into the result port, the only miss of 14,071 ends (open) | same run |
| top LVS, routing rules, rule deck | clean | clean (deck on 345 of 1,725 windows) | same run |
| top static IR drop | at most 2.0% | passes (estimate) | same run |
| top slew and capacitance | Liberty's limits | pass | same run |
| clock-pin slew at TT, port register skew | 60 ps; 5% of the period | pass at every corner | same run |
| flat timing across both levels | setup and hold met, partition budgets held | setup +10.6 ps at SS; hold -7.4 ps at FF on `cmd_ready`; budget shares over (open) | `make flat-timing`, top-route-19 |
| clock skew across levels | project's bound 50 ps | within 50 ps at SS, TT and FF | `make clock-levels`, top-route-19 |
| scan shift, four-state reset, SLVT share, scan exceptions | pass | pass; SLVT 23.2% top, 1.2% partition | `make checks`, top-route-19 |
| late change, partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; hash stage +32.9 ps | `tuple_engine_eco` |
| late change, assembly sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup and hold met at every corner) | `megaflow_cache_eco` |
| cells | about 169,000 placed (estimate) | 88,228 routed: 26,628 top and 7,700 a partition | top-route-19, te-route-07 |

## State

The RTL was frozen (specification, section 16) and then changed once, at the
result interface: the result port stage stands at the east edge beside the
result pins, fed over a registered link with credits (specification,
section 8.3), and the latency is 13 cycles. The partition outline is fixed
at 147.366 x 98.280 um (specification, section 7.1) and is a locked goal.
The late change (a seeded bucket hash, specification section 13) is applied
as an ECO on the signed-off partition and assembly (`make eco-tuple_engine`,
`make eco-megaflow_cache`), with its RTL, model, tests and documents as
patches in `eco/`.

The design is not signed off. Closed:

- The partition: SIGNOFF PASS on te-route-07 (its layout is the same file
  for file over four rebuilds from the clock tree on), and its late change:
  SIGNOFF PASS on `tuple_engine_eco`, with the outline and every pin proved
  unchanged by `make eco-outline-tuple_engine`; the late change's assembly:
  SIGNOFF PASS on `megaflow_cache_eco` (30 checks, [frozen] against the
  top's layout, no cell added).
- At the top: LVS, routing rules, the rule deck, IR drop, slew, clocks and
  port skew, equivalence, gate-level runs, crossings, power and every other
  check of the whole sign-off but hold pass; `make checks` and
  `make clock-levels` pass.
- The specification, interface, review table (R1 to R17), verification
  notes, the bench (12 runs), hand-off views (`make handoff`) and
  integration notes, and CI.

Open, each in `signoff/pending` with its figure and cause:

- Top hold -1.2 ps at FF on `result_ready` into the result port's output
  registers, which sign-off reads about 12 ps worse than the flow; the fix
  stage's padding of those registers did not reach it.
- Flat timing: hold -7.4 ps at FF on the `cmd_ready` output and the split of
  the crossings (the top's part of the slot crossings into `u_tuple3` and
  `u_tuple7` is 727 and 766 ps against 700, of the results of `u_tuple6`
  825 ps behind buffers that the repair on extracted wires strung up, and
  the top's hold part of the crossings nearest the west column is up to
  24 ps short). See `runs/top-route-17.rst`.
- The layout ECO of the partition routes it again whole: the incremental
  route and a reroute along the kept guides left 8,266 and 12,597 markers
  (`runs/eco-partition.rst`). Its hash stage keeps 32.9 ps, not the
  95 ps that section 13 of the specification expected.
- Release 1.0 has not been made (`doc/release.rst`).

## Use

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, coverage and mutants of both levels, the flow through placement of the partition, its equivalence proof, the floorplan check and the early sign-off of both levels |
| `make bench` | every testbench run on the simulator |
| `make place-B`, `make final-B` (B is `tuple_engine` or `megaflow_cache`) | synthesis, floorplan, scan and placement of one level; then clock tree, routing, the top's fix stage, fill and GDS |
| `make final-image-B` | the picture of a routed level |
| `make views-tuple_engine` | the partition's LEF and Liberty views for the top |
| `make flat-timing` | flat timing of both levels with their parasitics |
| `make checks` | scan shift through every chain, four-state reset, SLVT share, scan exception proof |
| `make handoff` | hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make eco-source`, `make eco-bench` | the late change's patches applied to a copy, and its bench |
| `make eco-tuple_engine`, `make eco-views-tuple_engine`, `make eco-outline-tuple_engine` | the late change on the routed partition, its views, and the proof that its outline and pins are unchanged |
| `make eco-megaflow_cache`, `make eco-flat-timing` | the assembly on the changed partition's views, and its flat timing |
| `make signoff` | every level built and judged whole, then the own checks (outside CI) |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
