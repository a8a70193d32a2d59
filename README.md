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

The routed top level of release 1.0 (run top-route-19 with its fix stage,
rebuilt file for file in the release run): eight partitions in four columns
and two rows, the top's logic in the west column, the repeater bands under
each row and between the rows, and the result port stage at the east edge,
with the placement density laid over it in 4 um squares, since its standard
cells are under a pixel. The partition (run te-route-07) is drawn in
[runs/tuple_engine_final.png](runs/tuple_engine_final.png).

## Targets and results

The table gives each target of the specification against the measured
figure of the release run of release 1.0: one `make signoff` with the
release bars from a clean checkout of commit `628af82`, recorded in
[runs/release-1.0.rst](runs/release-1.0.rst), which gave SIGNOFF PASS at
all four levels. Its frozen databases equal, file for file, those of the
three release runs before it (of `bce7f14`, `4a2e01c` and `fc493e4`), and
its late change's databases those of runs eco-te-07 and eco-top-07. The
later commits change documents and run records only. Every figure that
rests on the SRAMs' typical-only timing view or on the stated macro power
is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (workload worst 15) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.5% top | release run, sign-off coverage |
| mutants caught, partition and top (all, control) | 85%, 70% | 93%, 90% partition; 97%, 95% top | release run, sign-off mutants |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | release run |
| partition setup at SS, routed | 0 or more, 150 ps in the hash stage | +25.7 ps, hash stage +150.9 ps | release run (te-route-07) |
| partition hold at FF, routed | 0 or more | +9.2 ps | release run |
| partition outline | frozen 147.366 x 98.280 um die | as frozen, a locked goal | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars | release run |
| top setup at SS, routed and extracted | 0 or more | +28.3 ps | release run |
| top hold at FF | 0 or more | +0.5 ps (`result_ready` into the result port) | release run |
| top LVS, routing rules, rule deck, IR drop | clean; IR at most 2.0% | pass | release run |
| top slew and capacitance, clock-pin slew, port register skew | Liberty's limits; 60 ps; 5% of the period | pass | release run |
| flat timing across both levels | setup and hold met, partition budgets held | pass: setup +13.0 ps at SS, hold +8.5 ps; slot crossing top 673 of 700 ps, partition 224 of 241 ps | release run, `make flat-timing` |
| clock skew across levels | project's bound 50 ps | pass at SS, TT and FF | release run, `make clock-levels` |
| scan shift, four-state reset, SLVT share, scan exceptions | pass; SLVT at most 35% | pass; SLVT 28.4% top, 7.9% partition | release run, `make checks` |
| late change, partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars; setup +22.2 ps, hold +8.0 ps; hash stage +29.3 ps | release run |
| late change, assembly sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars; setup +26.4 ps, hold +1.6 ps | release run |
| late change, flat timing | setup and hold met, partition budgets held | pass: setup +13.3 ps at SS, hold +2.0 ps at FF | release run, `make eco-flat-timing` |
| cells | about 169,000 placed (estimate) | 88,260 routed: 26,660 top and 7,700 a partition | release run |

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

Release 1.0 is commit `628af82` ([doc/release.rst](doc/release.rst)). One
`make signoff` with the release bars from its clean checkout gave SIGNOFF
PASS at all four levels, the late change's included, and every own check
passed. Three earlier release runs built the same frozen databases with the
late change's partition routed again whole: the first two failed only on
the late change's assembly (on hold by 0.36 ps at FF, and then on the
frozen netlist check of the buffer that mends that end), and the third, of
`fc493e4`, signed off every level and was release 1.0 until the late
change's partition was routed incrementally. CI (`bash .ci/run`) passed
10 of 10 steps in 14 minutes on a clean clone of `412c3f1`, the commit that
records the release; the commits after it change documents only.

Closed:

- Both frozen levels: SIGNOFF PASS under the release bars, from a clean
  checkout, with flat timing, the clock check across the levels and every
  own check passing. Both levels repeat file for file: the partition from
  synthesis on, and the top's routed database equals one built before from
  another checkout.
- The late change's partition: SIGNOFF PASS under the release bars, with the
  outline and every pin proved unchanged by `make eco-outline-tuple_engine`,
  and routed incrementally: the route stage takes the wires off the change's
  nets and the frozen nets of the south band and channel mouth, and the
  first detailed route leaves 0 markers
  ([runs/eco-partition.rst](runs/eco-partition.rst)).
- The late change's assembly: SIGNOFF PASS under the release bars, and its
  flat timing passes.
- Release 1.0: all four levels signed off from one clean `make signoff`.
- The specification, interface, review table (R1 to R17), verification
  notes, the bench (12 runs), hand-off views (`make handoff`) and
  integration notes, and CI.

Open, or weak (each also in [doc/release.rst](doc/release.rst)):

- The top's tightest end, `result_ready` into the result port, holds by
  +0.5 ps at FF. The flow reads it 17 ps better than sign-off, 16.5 ps of
  it because the layout tool's extraction gives the east clock trunk less
  coupling than sign-off's ([runs/top-hold-gap.rst](runs/top-hold-gap.rst)).
  The fix stage still repairs hold on that extraction, and a delay cell
  there costs three to four times as much at SS
  ([runs/top-fix.rst](runs/top-fix.rst)).
- The late change's incremental route covers the whole south band, where
  most of the partition's logic stands: 4,882 frozen nets are routed again
  with the change, 2,895 keep their wires, and sign-off finds 6,160 nets
  whose wires differ from the frozen layout (6,918 after the whole new
  global route of release run `fc493e4`). A route limited to the channel
  mouth closed only with detours that left the hash stage at -67.9 ps. The
  hash stage keeps 29.3 ps, not the 95 ps that section 13 of the
  specification expected.
- The late change's assembly holds by +1.6 ps at FF inside the top; the
  flow reads +2.0 ps and repairs only ends that miss, besides those behind
  `result_ready` ([runs/eco-assembly.rst](runs/eco-assembly.rst)).
- The top's floorplan check runs in `make signoff` since commit `11e1c9e`;
  CI runs only the partition's.
- `signoff/pending` lists no open item.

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
| `make eco-route-trial-NAME` | the late change's route stage with one of the route trials' settings, into its own folder |
| `make eco-megaflow_cache`, `make eco-flat-timing` | the assembly on the changed partition's views, and its flat timing |
| `make signoff` | every level built and judged whole, then the own checks, then the late change's levels (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
