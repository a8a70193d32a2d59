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

The routed top level of release 1.1 (record run of commit `5f97d08`; the
release run of `46e1af0` and runs top-p5 and te-p2 built the same files):
eight partitions in four
columns and two rows, the top's logic in the west column, the repeater bands
under each row and between the rows, and the result port stage at the east
edge, with the placement density laid over it in 4 um squares, since its
standard cells are under a pixel. The partition is drawn in
[runs/tuple_engine_final.png](runs/tuple_engine_final.png).

## Targets and results

The table gives each target of the specification against the measured
figure of the release run of release 1.1: one `make signoff` from a clean
checkout of commit `46e1af0` with `SIGNOFF_FLAGS=--release`, which compares
each level's figures with those recorded in `runs/signoff.csv` by the
record run of `5f97d08` and, for the late change's assembly, by its
judgement of section 5 of [runs/release-1.1.rst](runs/release-1.1.rst).
The release run's figures equal the record's. Release 1.0's figures are in
[runs/release-1.0.rst](runs/release-1.0.rst). Every figure that rests on the
SRAMs' typical-only timing view or on the stated macro power is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (workload worst 15) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.5% top | release run, sign-off coverage |
| mutants caught, partition and top (all, control) | 85%, 70% | 93%, 90% partition; 97%, 95% top | release run, sign-off mutants |
| power at TT, partition | at most 40.0 mW | 37.53 mW (44.18 in release 1.0) | release run, sign-off power |
| power at TT, top with eight partitions | at most 350.0 mW | 327.38 mW (380.96 in release 1.0) | release run, sign-off power |
| partition power by class | none | stated macro power 23.00, macros' Liberty 9.17, registers 2.75, clock tree 1.08, combinational 1.53 mW | record and release runs, [runs/power-1.1.rst](runs/power-1.1.rst) |
| top power by class | none | partitions 300.21, registers 4.10, clock tree 2.87, combinational 20.20 mW | record and release runs, [runs/power-1.1.rst](runs/power-1.1.rst) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks (`record` compared) | release run |
| partition setup at SS, routed | 0 or more | +29.5 ps | release run |
| partition hold at FF, routed | 0 or more | +7.0 ps | release run |
| partition outline | frozen 147.366 x 98.280 um die | as frozen, a locked goal | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (`record` compared) | release run |
| top setup at SS, routed and extracted | 0 or more | +7.9 ps (`cmd_key[45]` into the slot arbiter) | release run |
| top hold at FF | 0 or more | +10.5 ps (`cmd_key[131]` into the slot arbiter) | release run |
| top LVS, routing rules, rule deck, IR drop | clean; IR at most 2.0% | pass | release run |
| top slew and capacitance, clock-pin slew, port register skew | Liberty's limits; 60 ps; 5% of the period | pass | release run |
| flat timing across both levels | setup and hold met, partition budgets held | pass: setup +27.8 ps at SS, hold +3.3 ps; slot crossing top 680 of 700 ps, partition 207 of 241 ps; judged on each group's path of least slack (see Open) | release run, `make flat-timing` |
| clock skew across levels | project's bound 50 ps | pass at SS, TT and FF | release run, `make clock-levels` |
| scan shift, four-state reset, SLVT share, scan exceptions | pass; SLVT at most 35% | pass; SLVT 29.0% top, 7.3% partition | release run, `make checks` |
| late change, partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks; setup +13.3 ps, hold +8.0 ps; hash stage +26.6 ps in the flow | release run |
| late change, assembly sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks; setup +7.4 ps, hold +9.6 ps | release run |
| late change, flat timing | setup and hold met, partition budgets held | pass: setup +22.3 ps at SS, hold +9.1 ps at FF; the top's part of the ring input hold into `u_tuple0` +20.8 ps (-2.7 ps before the assembly's new step); judged on each group's path of least slack (see Open) | release run, `make eco-flat-timing` |
| late change, power at TT | 40.0 mW, 350.0 mW | 38.30 mW partition, 333.61 mW assembly | release run |
| cells | about 169,000 placed (estimate) | 85,539 routed: 25,211 top and 7,541 a partition | release run |

## State

Release 1.1 is commit `46e1af0` ([doc/release.rst](doc/release.rst)): one
`make signoff` with the release bars from its clean checkout gave SIGNOFF
PASS at all four levels and ended with status 0 in 88 minutes
([runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.0 is commit
`628af82`, and it still builds: one `make signoff` with the release bars
from its clean checkout gave SIGNOFF PASS at all four levels.

Release 1.1 recovers the power that the design spent without doing work
(specification, section 17). Each macro has its own clock gate ahead of the
leaf buffer of its clock branch, the masked key, bucket and compare key
registers load only on the slots that act in the partition, and the top's
result link and result port entries load behind clock gates. Every new gate
is open while reset is asserted. The partition went from 44.18 to 37.53 mW
and the top from 380.96 to 327.38 mW. The bench and its stimulus are locked
from this release and are unchanged. The layouts that led to the release's
flow are recorded in [runs/power-recovery.rst](runs/power-recovery.rst).

Closed:

- The RTL of the recovery, through the bench's 12 runs, coverage, mutants,
  equivalence and the four-state reset check at both levels.
- All four levels of release 1.1: SIGNOFF PASS with the release bars from a
  clean checkout of `46e1af0` (29, 30, 30 and 31 checks, `record` compared),
  with the power goals met (37.53 and 327.38 mW; the late change's 38.30
  and 333.61 mW), and the top's floorplan check, `make checks`, flat timing
  of both assemblies, the clock check across the levels, the hold table of
  the worst ends and the late change's outline check passing. The final
  DEF files of the frozen levels equal, file for file, those of the record
  run and of the scratch runs te-p2 and top-p5.
- The late change's assembly measures the top's own part of hold at each
  partition input that a top register drives, and buffers the top cells
  that drive a pin under 5 ps: flat timing of the assembly, which missed
  that budget on the ring inputs into `u_tuple0` by 2.7 ps, now passes
  ([runs/eco-assembly.rst](runs/eco-assembly.rst), section 8).
- `runs/signoff.csv` holds the figures of the record run for three levels
  and of the late change's assembly with its new step, and the release run
  compared every level with them.
- The power records of releases 1.0 and 1.1 by class, unit and clock gate
  ([runs/power-1.0.rst](runs/power-1.0.rst),
  [runs/power-1.1.rst](runs/power-1.1.rst)).
- The review rows R18 to R21 with their cover (doc/design_review.rst), the
  specification's section 17, and the verification notes.
- The flow's and sign-off's hold at the ten worst ends of each level, side
  by side (`make hold-ends`, a step of `make signoff`), and a fix stage that
  gives the ends behind `result_ready` the measured extraction gap: the
  top's hold at `result_ready` is no longer its worst end.
- The hand-off views of all four levels, built by `make handoff
  HANDOFF_ECO=1` from the release run's databases.
- CI on the commits of this state: see the last line of this section.

Open:

- Flat timing, as a step of `make signoff`, judges the split of each
  crossing on the path of least slack through each group of partition
  pins. Judged on every pin (`make flat-timing-pins`,
  `make eco-flat-timing-pins`, not steps of `make signoff`), it fails on
  the release run's databases: in the frozen assembly the top's part of
  the hold of `ring_in_data[24]` into `u_tuple0` is -1.8 ps at FF, and in
  the late change's assembly the partition's part of the setup of four
  `slot_key` pins into `u_tuple4`, `u_tuple5` and `u_tuple6` is up to
  243.6 ps against its 241 ps at SS, counted from the mean register
  arrival (the partition's own sign-off reads +17.3 ps on the same port
  from its reference register); the partition's input buffer and its two
  hold buffers take 155 ps of that path. The late change's new step, run
  on the frozen partition's views, reads the frozen top's part of that
  ring input under its margin too; the frozen top was not changed
  (verification notes, known gaps).
- Leakage recovery by threshold voltage was not run: leakage is 0.66 mW of
  a partition's 37.53 mW at TT.
- The top's setup is +7.9 ps at SS, at the command key inputs into the slot
  arbiter, where the fix stage's hold padding on the inputs takes setup
  (release 1.0: +28.3 ps).
- The fix stage's new slew step reads slew on placement estimates and found
  no net over its limit in the record run; the routed slew of the nets into
  its hold cells is judged by sign-off alone
  ([runs/power-recovery.rst](runs/power-recovery.rst)).
- A clock gate held open changes only power, so neither the bench nor the
  mutants can catch it (verification notes).
- The late change's route covers the whole south band and cuts capacity
  below the channel mouth; its hash stage keeps +26.6 ps in the flow, not
  the 95 ps that section 13 of the specification expected.
- The late change's assembly reads the partition's mean register insertion
  from the partition's own figures, 9.3 ps longer at FF than flat timing
  reads it in place, so it buffers more than flat timing would ask.
- `signoff/pending` lists no open item.

CI (`bash .ci/run`) passed 11 of 11 steps in 11 minutes on a clean clone
of `62b43ca`, as on `eaf1c3c` before it; the commits after `62b43ca` change
documents only.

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
| `make flat-timing-pins`, `make eco-flat-timing-pins` | the same with every partition pin judged on its own path (outside `make signoff`; both fail on the items under Open) |
| `make checks` | scan shift through every chain, four-state reset, SLVT share, scan exception proof |
| `make hold-ends` | the flow's and sign-off's hold at FF at each level's ten worst ends, side by side |
| `make power-record SIGNOFF_DIR=...` | power by class, unit and clock gate from a sign-off run |
| `make handoff` | hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make eco-source`, `make eco-bench` | the late change's patches applied to a copy, and its bench |
| `make eco-tuple_engine`, `make eco-views-tuple_engine`, `make eco-outline-tuple_engine` | the late change on the routed partition, its views, and the proof that its outline and pins are unchanged |
| `make eco-route-trial-NAME` | the late change's route stage with one of the route trials' settings, into its own folder |
| `make eco-megaflow_cache`, `make eco-flat-timing` | the assembly on the changed partition's views, and its flat timing |
| `make signoff` | every level built and judged whole, then the own checks and the hold table, then the late change's levels (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` writes the figures that the release bars compare with |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
