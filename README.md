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

The routed top level of the record run of release 1.1 (commit `5f97d08`,
runs top-p5 and te-p2 rebuilt file for file): eight partitions in four
columns and two rows, the top's logic in the west column, the repeater bands
under each row and between the rows, and the result port stage at the east
edge, with the placement density laid over it in 4 um squares, since its
standard cells are under a pixel. The partition is drawn in
[runs/tuple_engine_final.png](runs/tuple_engine_final.png).

## Targets and results

The table gives each target of the specification against the measured
figure of the record run of release 1.1: one `make signoff` from a clean
checkout of commit `5f97d08` with `SIGNOFF_FLAGS=--record`, which writes each
level's figures to `runs/signoff.csv` (recorded in
[runs/release-1.1.rst](runs/release-1.1.rst)). That run is not yet the
release run, which must compare with the record and so runs apart from it
(see State). Release 1.0's figures are in
[runs/release-1.0.rst](runs/release-1.0.rst). Every figure that rests on the
SRAMs' typical-only timing view or on the stated macro power is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (workload worst 15) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.5% top | record run, sign-off coverage |
| mutants caught, partition and top (all, control) | 85%, 70% | 93%, 90% partition; 97%, 95% top | record run, sign-off mutants |
| power at TT, partition | at most 40.0 mW | 37.53 mW (44.18 in release 1.0) | record run, sign-off power |
| power at TT, top with eight partitions | at most 350.0 mW | 327.38 mW (380.96 in release 1.0) | record run, sign-off power |
| partition power by class | none | stated macro power 23.00, macros' Liberty 9.17, registers 2.75, clock tree 1.08, combinational 1.53 mW | record run, [runs/power-1.1.rst](runs/power-1.1.rst) |
| top power by class | none | partitions 300.21, registers 4.10, clock tree 2.87, combinational 20.20 mW | record run, [runs/power-1.1.rst](runs/power-1.1.rst) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`record` written, not compared) | record run |
| partition setup at SS, routed | 0 or more | +29.5 ps | record run |
| partition hold at FF, routed | 0 or more | +7.0 ps | record run |
| partition outline | frozen 147.366 x 98.280 um die | as frozen, a locked goal | record run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`record` written, not compared) | record run |
| top setup at SS, routed and extracted | 0 or more | +7.9 ps (`cmd_key[45]` into the slot arbiter) | record run |
| top hold at FF | 0 or more | +10.5 ps (`cmd_key[131]` into the slot arbiter) | record run |
| top LVS, routing rules, rule deck, IR drop | clean; IR at most 2.0% | pass | record run |
| top slew and capacitance, clock-pin slew, port register skew | Liberty's limits; 60 ps; 5% of the period | pass | record run |
| flat timing across both levels | setup and hold met, partition budgets held | pass: setup +27.8 ps at SS, hold +3.3 ps; slot crossing top 680 of 700 ps, partition 207 of 241 ps | record run, `make flat-timing` |
| clock skew across levels | project's bound 50 ps | pass at SS, TT and FF | record run, `make clock-levels` |
| scan shift, four-state reset, SLVT share, scan exceptions | pass; SLVT at most 35% | pass; SLVT 29.0% top, 7.3% partition | record run, `make checks` |
| late change, partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +13.3 ps, hold +8.0 ps; hash stage +26.6 ps in the flow | sign-off of its own in the record run's folder, after `43ccab0` |
| late change, assembly sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +7.4 ps, hold +9.6 ps | sign-off of its own in the record run's folder, after `97aa20d` |
| late change, flat timing | setup and hold met, partition budgets held | fail: setup +22.3 ps at SS and hold +9.1 ps met, but the top's part of the ring input hold into `u_tuple0` is -2.7 ps against its 0 ps (the crossing holds by +37.5 ps) | record run, `make eco-flat-timing` |
| late change, power at TT | 40.0 mW, 350.0 mW | 38.30 mW partition, 333.61 mW assembly | the same two sign-off runs |
| cells | about 169,000 placed (estimate) | 85,539 routed: 25,211 top and 7,541 a partition | record run |

## State

Release 1.0 is commit `628af82` ([doc/release.rst](doc/release.rst)), and
it still builds: one `make signoff` with the release bars from its clean
checkout gave SIGNOFF PASS at all four levels.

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
- Both frozen levels of release 1.1: SIGNOFF PASS from a clean checkout
  (record run of `5f97d08`), with flat timing, the clock check across the
  levels, the hold table of the worst ends, the top's floorplan check and
  every own check passing. Their final DEF files equal, file for file, those
  of the scratch runs te-p2 and top-p5.
- The power goals at both frozen levels, and the power records of releases
  1.0 and 1.1 by class, unit and clock gate
  ([runs/power-1.0.rst](runs/power-1.0.rst),
  [runs/power-1.1.rst](runs/power-1.1.rst)).
- The review rows R18 to R21 with their cover (doc/design_review.rst), the
  specification's section 17, and the verification notes.
- The flow's and sign-off's hold at the ten worst ends of each level, side
  by side (`make hold-ends`, a step of `make signoff`), and a fix stage that
  gives the ends behind `result_ready` the measured extraction gap: the
  top's hold at `result_ready` is no longer its worst end.
- CI (`bash .ci/run`) passed 11 of 11 steps in 11 minutes on a clean clone
  of `37d9d34`, the commit that holds the recorded figures; the commits
  after it change documents only.

Open:

- The release run of release 1.1. `signoff run` refuses `--record` together
  with `--release`, so the record run had to come first and the release run,
  one `make signoff` with `SIGNOFF_FLAGS=--release` from a clean checkout of
  the commit that holds the recorded `runs/signoff.csv`, is still to be
  made; the README's figures are the record run's. Release 1.0 stays the
  released commit until then.
- Flat timing of the late change's assembly misses one budget: the top's
  part of the hold of the ring inputs into `u_tuple0` is -2.7 ps against
  its 0 ps, while the whole crossing holds by +37.5 ps and the partition's
  part by +40.2 ps. In the frozen assembly the top's part is +2.4 ps. The
  late change's assembly repairs only ends that miss in the flow, and no
  budget split of a crossing ([runs/release-1.1.rst](runs/release-1.1.rst)).
- The late change's two levels were judged again in the record run's folder
  after three commits to their sign-off configuration and the assembly's
  script (`43ccab0`, `fadce56`, `97aa20d`); the record run itself failed
  them on the frozen check's exceptions and one slew of 320.1 ps.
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
