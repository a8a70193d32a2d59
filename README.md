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

The routed top level of releases 1.1 to 1.3 (record run of commit
`5f97d08`; the release runs of `46e1af0`, `ad9b182` and `35c331f` and runs
top-p5 and te-p2 built the same files):
eight partitions in four
columns and two rows, the top's logic in the west column, the repeater bands
under each row and between the rows, and the result port stage at the east
edge, with the placement density laid over it in 4 um squares, since its
standard cells are under a pixel. The partition is drawn in
[runs/tuple_engine_final.png](runs/tuple_engine_final.png).

## Targets and results

The table gives each target of the specification against the measured
figure of the release run of release 1.3: one `make signoff` from a clean
checkout of commit `35c331f` with `SIGNOFF_FLAGS=--release`, which compares
each level's figures with those recorded in `runs/signoff.csv`: for the
frozen levels by the record run of release 1.1 (`5f97d08`), and for the
late change's levels by their record runs of release 1.3
([runs/release-1.3.rst](runs/release-1.3.rst)). The frozen levels'
final DEF and GDS files equal those that a clean checkout of release 1.1
builds. Releases 1.0 to 1.2 are recorded in
[runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.2.rst](runs/release-1.2.rst). Every figure that rests on the
SRAMs' typical-only timing view or on the stated macro power is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| lookup rate with 200 M commands/s | at least 595 M/s | 595.1 M/s, with 200.0 M commands/s | bench `+test=workload` |
| latency, key accepted to result valid | at most 15 cycles | 13 cycles (workload worst 15) | bench `+test=latency` |
| RTL line and branch coverage | at least 90% each | 100%, 100% partition; 99.8%, 99.5% top | release run, sign-off coverage |
| mutants caught, partition and top (all, control) | 85%, 70% | 93%, 90% partition; 93%, 95% top (97%, 95% in release 1.2's run; the result link's clock gate held open survived, see verification notes) | release run, sign-off mutants |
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
| flat timing across both levels | setup and hold met, partition budgets held | pass: setup +27.8 ps at SS, hold +3.3 ps; slot crossing top 680 of 700 ps, partition 207 of 241 ps; judged on each group's path of least slack, ring hops between partitions included (on every pin it fails, see Open) | release run, `make flat-timing` |
| clock skew across levels | project's bound 50 ps | pass at SS, TT and FF | release run, `make clock-levels` |
| scan shift, four-state reset, SLVT share, scan exceptions | pass; SLVT at most 35% | pass; SLVT 29.0% top, 7.3% partition | release run, `make checks` |
| late change, seed matrix | keys that differ in one group never share a bucket, under any seed | every group of `SEED_ROWS` and of `HASH_ROWS XOR SEED_ROWS` of full rank; 256 inserts of such keys under seed bits 5 and 1 all succeed | `make eco-hash-check`, bench `+test=seed` |
| late change, partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks; setup +24.6 ps, hold +8.7 ps; hash stage +22.8 ps in the flow; every ring and slot input's share of hold at least 16.0 and 10.9 ps in the flow | release run |
| late change, assembly sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks; setup +6.4 ps (`cmd_key[45]`), hold +10.6 ps | release run |
| late change, flat timing | setup and hold met, partition budgets held | pass on every pin of all eight placements: setup +21.6 ps at SS, hold +7.7 ps at FF; partition's least hold part 13.3 ps at a ring input of `u_tuple0` (-1.4 ps in release 1.2), slot setup part at most 238.2 of 241 ps | release run, `make eco-flat-timing`, `make eco-flat-timing-pins` |
| late change, power at TT | 40.0 mW, 350.0 mW | 38.35 mW partition, 333.98 mW assembly | release run |
| raw resets across both levels | synchronizers of one clock take a change at most one edge apart | pass: `rst_n` offsets on `clk` spread 727.0 ps of 941 (730.8 in the late change's assembly), the result port 577.5 ps after the west column, `ring_rst_n` 777.4 ps; top's share up to 631 ps (`rst_n`) and 957 ps (`ring_rst_n`) | release run, flat timing |
| cells | about 169,000 placed (estimate) | 85,539 routed: 25,211 top and 7,541 a partition | release run |

## State

Release 1.3 is commit `35c331f` ([doc/release.rst](doc/release.rst)): one
`make signoff` with the release bars from its clean checkout gave SIGNOFF
PASS at all four levels and ended with status 0 in 126 minutes
([runs/release-1.3.rst](runs/release-1.3.rst)). It keeps the frozen
partition and top of releases 1.1 and 1.2 and makes the late change again,
as an engineering change on their signed-off databases, so that the changed
partition's part of every partition pin is within its port budget in flat
timing, in all eight placements. Release 1.2 is commit `ad9b182`, whose
late change left the partition's part of the hold of `ring_in_addr[7]` at
-1.4 ps; release 1.1 is commit `46e1af0`, whose late change has the former
seed matrix (clean checkouts of both build the same frozen levels, file for
file), and release 1.0 is commit `628af82`, whose release run is recorded
in [runs/release-1.0.rst](runs/release-1.0.rst).

Closed:

- Flat timing on every pin of the late change's assembly: a step of `make
  signoff` (`make eco-flat-timing-pins`), which failed on release 1.2's
  databases (`ring_in_addr[7]`, partition -1.4 ps at FF) and passes on
  release 1.3's in all four sessions.
- Flat timing judges the ring hops from one partition to the next, whose
  pins in `u_tuple1` to `u_tuple7` no run judged before; all of them pass in
  both assemblies.
- The late change's route holds each ring and slot input's share of hold,
  counted as flat timing counts it, to 15 ps and 5 ps: eight delay cells in
  front of seven ring node registers. Its outline and every pin stay as
  frozen (outline check, with its spoiled case), and the assembly is made
  again on its views.
- The seed matrix (release 1.2): with seed bit *g* set, keys that differ
  only inside group *g* no longer share buckets. The generator, the rank
  check with three spoiled packages, the directed cases, the bench's
  `seed_groups` sequence in the `seed` run, interface 3.3 and
  specification 13.
- All four levels of release 1.3: SIGNOFF PASS with the release bars from a
  clean checkout of `35c331f` (29, 30, 30 and 31 checks), `record` compared, with the power goals met
  (37.53 and 327.38 mW; the late change's 38.35 and 333.98 mW), and the
  top's floorplan check, `make checks`, flat timing of both assemblies with
  its spoiled cases, the clock check across the levels, the hold table of
  the worst ends, the late change's rank check, directed cases and outline
  check passing, and the late change's assembly judged on every pin. The
  final DEF and GDS files of the frozen levels equal those that a clean
  checkout of release 1.1 (`46e1af0`) builds.
- The raw resets: flat timing measures the offset of every reset
  synchronizer of both levels and fails when those of one clock spread over
  its period, or when the result port's does not follow the west column's
  within a period (a spoiled case with a 100 ps bound fails). The figures
  are stated in specification 6, interface 7.1 and integration notes 10.4.
- `runs/signoff.csv` holds the figures of release 1.1's record run for the
  frozen levels and of release 1.3's record runs for the late change's.
- The hand-off views of all four levels, built by `make handoff
  HANDOFF_ECO=1` from the release run's databases.
- CI on the commits of this state: see the last line of this section.

Open:

- Judged on every pin (`make flat-timing-pins`, outside `make signoff`),
  the frozen assembly fails: the frozen top's part of the hold of
  `ring_in_data[24]` into `u_tuple0` is -1.8 ps at FF, while the group's
  path of least slack gives +2.4 ps (verification notes, known gaps).
- The port budget rules of design review rows R22 to R24 and R26 are not
  made: a share counts from the instance's mean register arrival, so the
  derate on the top's clock path to a partition falls in the partition's
  share; no step compares the partition's own share with the place's; the
  driver of a partition input is not fixed before hold repair. The late
  change's input hold margins rest on the gap between its estimate and
  flat timing measured on release 1.2's layouts (up to 8.6 ps).
- The top bounds the raw resets at 1.5 ns, and the reset figures of the
  documents rest on flat timing's measurement of the routed layout rather
  than on a tighter constraint.
- Leakage recovery by threshold voltage was not run: leakage is 0.66 mW of
  a partition's 37.53 mW at TT.
- The top's setup is +7.9 ps at SS, at the command key inputs into the slot
  arbiter, where the fix stage's hold padding on the inputs takes setup
  (+6.4 ps in the late change's assembly; release 1.0: +28.3 ps).
- The fix stage's slew step reads slew on placement estimates; the routed
  slew of the nets into its hold cells is judged by sign-off alone
  ([runs/power-recovery.rst](runs/power-recovery.rst)).
- A clock gate held open changes only power, so neither the bench nor the
  mutants can catch it (verification notes).
- The late change's route covers the whole south band, but for the wires it
  keeps, and cuts capacity below the channel mouth; its hash stage keeps
  +22.8 ps in the flow, not the 95 ps that section 13 of the specification
  expected.
- The late change's assembly reads the partition's mean register insertion
  from the partition's own figures, longer at FF than flat timing reads it
  in place, so it buffers more than flat timing would ask.
- `signoff/pending` lists no open item.

CI (`bash .ci/run`) passed 12 of 12 steps in 18 minutes on a clean clone
of `35c331f`, on four cores beside the release run, and again in 18
minutes on a clean clone of `aa70bef`; the commits after it change this
line only.

## Use

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), rumur for
the protocol models, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, coverage and mutants of both levels, the late change's rank check and directed cases, the flow through placement of the partition, its equivalence proof, the floorplan check and the early sign-off of both levels |
| `make bench` | every testbench run on the simulator |
| `make place-B`, `make final-B` (B is `tuple_engine` or `megaflow_cache`) | synthesis, floorplan, scan and placement of one level; then clock tree, routing, the top's fix stage, fill and GDS |
| `make final-image-B` | the picture of a routed level |
| `make views-tuple_engine` | the partition's LEF and Liberty views for the top |
| `make flat-timing`, `make flat-timing-case` | flat timing of both levels with their parasitics, and the raw resets' offsets at every synchronizer; its spoiled cases |
| `make flat-timing-pins`, `make eco-flat-timing-pins` | the same with every partition pin judged on its own path; the second is a step of `make signoff`, the first is not (it fails on the item under Open) |
| `make checks` | scan shift through every chain, four-state reset, SLVT share, scan exception proof |
| `make hold-ends` | the flow's and sign-off's hold at FF at each level's ten worst ends, side by side |
| `make power-record SIGNOFF_DIR=...` | power by class, unit and clock gate from a sign-off run |
| `make handoff` | hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF, SDC |
| `make eco-source`, `make eco-bench` | the late change's patches applied to a copy, and its bench |
| `make eco-hash-check`, `make eco-cases-check` | the late change's hash matrices and their sum against the rank check, which must fail on its three spoiled packages, and its directed cases against their generator |
| `make eco-tuple_engine`, `make eco-views-tuple_engine`, `make eco-outline-tuple_engine` | the late change on the routed partition, its views, and the proof that its outline and pins are unchanged |
| `make eco-route-trial-NAME` | the late change's route stage with one of the route trials' settings, into its own folder |
| `make eco-megaflow_cache`, `make eco-flat-timing` | the assembly on the changed partition's views, and its flat timing |
| `make signoff` | every level built and judged whole, then the own checks and the hold table, then the late change's levels with flat timing on every pin (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` writes the figures that the release bars compare with |
| `make model` | the Murphi models of the slot pipeline (outside CI) |

`build/` is a link, made by hand, to a folder under `/var/cache`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets derived
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the reference for verification
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, coverage, mutants and known gaps
- [runs/](runs/): the table of runs and the records of those that decided something
