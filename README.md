# Tarija-GPM

Tarija-GPM is the geometric-partition motion refinement block of a VVC encoder
core. For each partition of a CU it refines the start vector from mode decision
by a 5x5 integer search, then the eight half-sample and the eight quarter-sample
neighbours of the best, and costs every candidate as the exact weighted SAD of
the partition against its 8-tap interpolated prediction. It is one flat ASAP7
block, `tarija_gpm`, clocked at 842 ps (1.188 GHz), with eight 256x64 SRAMs and
four candidate lanes. Its speed grade `tarija_gpm_1300mhz` is the same block,
RTL, outline and pins closed at 769 ps (1.30 GHz), for cores binned at that
clock. Release 1.3 adds the ECO levels `tarija_gpm_eco1` and
`tarija_gpm_1300mhz_eco1`, made by a functional ECO on the routed databases
of those two levels, which set bit 63 of both results of a job when one of
its weights was above 8.

<img src="runs/img/route.png" width="600" alt="routed tarija_gpm">

**All four levels are signed off (release 1.3).** `make signoff THREADS=8
RELEASE=1` from an empty build at commit 835554c ran uninterrupted in
3 h 50 min, exited 0, and gave SIGNOFF PASS with `--release` at all four
levels (31, 31, 32 and 32 passed): `lock`, `rebuilt` and `record` held at
each, `frozen` was judged at both ECO levels, and the project's own scripts
and the RTL's checks passed. Every routed database of that make is byte for
byte equal to the make at 4d3dae5's, so release 1.2's levels and the
committed views and pictures are unchanged (record `runs/eco1.rst`, section
"Release run at 835554c"). Earlier runs toward release 1.3 are in the
release table below.
`signoff` is a required tool: it is the project's sign-off.

## Releases

A release is the commit whose `make signoff` gave its figures. A checkout
carries no tags, so this table is the record of releases.

| release | commit | `make signoff` | `--release` on that build | what changed |
|---|---|---|---|---|
| 1.0 | 4e5d58f | on the build of the second clean run (empty build at 1dd742f, 8 threads, 1 h 37 min), no stage redone: SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | the first signed-off block |
| 1.1 | 4796abc | empty build, 8 threads, 1 h 45 min: SIGNOFF PASS, 30 passed; own scripts pass | SIGNOFF PASS, 31 passed | timing models that bound the block (a late and an early model a corner), a views check that fails on an optimistic model, the lane token proof for control mutant 91, stage stamps on content alone with their test; RTL, constraints and layout stages unchanged, layout figures equal to 1.0's |
| 1.2 | aaff1a6 | empty build, both levels side by side on 8 threads each: SIGNOFF PASS at both, 31 passed each; own scripts pass | SIGNOFF PASS at both | the speed grade `tarija_gpm_1300mhz` at 769 ps from release 1.1's RTL, outline and pins (SLVT lane flops and SLVT in repair, 7.51% SLVT); the constraints take the period from the level; the clock check compares the mean arrival with release 1.1's; a LEF pin check; `tarija_gpm`'s figures unchanged |
| 1.3 | 81da9ec | empty build, the four levels as `make signoff` builds them, 8 threads each: SIGNOFF PASS at `tarija_gpm`, `tarija_gpm_1300mhz` (31 passed each) and `tarija_gpm_eco1` (31 passed, rows recorded, equal to the committed ones); `tarija_gpm_1300mhz_eco1` killed out of memory in its first ECO round and its stages rerun on the same build: SIGNOFF PASS, 31 passed; own scripts pass | SIGNOFF PASS at all four: 31, 31, 32 and 32 passed (frozen and record judged at the ECO levels) | the ECO levels `tarija_gpm_eco1` and `tarija_gpm_1300mhz_eco1`: the weight-clamp flag in result bit 63, made by two ECO rounds on release 1.2's routed databases (43 cells added, none moved); release 1.2's levels unchanged |
| 1.3, rerun | 4d3dae5 | empty build, `make signoff THREADS=8 RELEASE=1`, the four levels in one uninterrupted make, 4 h 04 min: SIGNOFF PASS at all four (30, 30, 31 and 31 passed; `lock` not applicable in that clone, `--only lock` passing at all four at 3f87333); own scripts pass | in the same make: `rebuilt` and `record` held at all four, `frozen` judged at the ECO levels | no RTL, view, limit or layout-stage change from 81da9ec: memory slots for the make's heavy jobs and `RELEASE=1` |
| 1.3, final | 835554c | empty build, `make signoff THREADS=8 RELEASE=1` beside the reference copy of the locked limits, the four levels in one uninterrupted make, 3 h 50 min: SIGNOFF PASS at all four (31, 31, 32 and 32 passed, `lock` judged); own scripts and RTL checks pass | in the same make: `lock`, `rebuilt` and `record` held at all four, `frozen` judged at the ECO levels | no RTL, view, limit or result change from 4d3dae5: placement mirrors cells in a fixed order (`flow/mirror.tcl`), the base ECO round reads only its start stage's extraction; every routed database equal to 4d3dae5's |

## Targets and results

Figures of `tarija_gpm` come from release 1.1's run, `make signoff` from an
empty build at commit 4796abc, and figures of the speed grade
`tarija_gpm_1300mhz` from release 1.2's run (record `runs/clean_run.rst`);
the grade's column gives its target where it differs. Sign-off figures are in
`runs/signoff.csv`.

| target | specification | `tarija_gpm`, measured | `tarija_gpm_1300mhz`, measured | status |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 842 ps (grade: 769 ps), slack at least 0 | +16.9 ps worst, both modes | +6.7 ps worst, both modes | met |
| hold at FF | slack at least 0 | +10.0 ps worst, both modes | +5.4 ps worst, both modes | met |
| clock insertion delay at SS, SRAM clock pins included | at most 350 ps | 296.5 ps latest flop, SRAMs 241.2 ps (`check-clock`) | 290.3 ps, SRAMs 244.9 ps (`check-clock`) | met |
| port registers against the mean arrival | within 30 ps (sign-off: 42.1 ps) | 16.9 ps (`check-clock`) | 14.4 ps (`check-clock`) | met |
| mean `clk` arrival against release 1.1's | grade: within 10 ps at SS and FF | 255.3 ps at SS, 157.9 ps at FF (the reference) | 251.7 ps (-3.6) at SS, 155.7 ps (-2.2) at FF (`check-clock`) | met |
| clock-pin slew at TT | at most 60 ps | 51.6 ps worst on 9,124 register clock pins (sign-off `clocks`) | 58.3 ps worst (sign-off `clocks`) | met |
| throughput, 32x32 CU, both partitions | at most 7,500 cycles | 7,186 cycles (bench `test=workload`) | the same RTL: 7,186 cycles, 5.53 us | met |
| bit-exact results under back-pressure and stream gaps | every result | 12 of 12 bench runs on RTL, synthesized and final netlists | 12 of 12 on RTL, synthesized and final netlists | met |
| pipeline frozen after a hold request | within two cycles | gates closed and registers unchanged in 12 of 12 RTL bench runs (`scripts/freeze_check.sh`), not checked on netlists | the same RTL check | met |
| placed cells | about 90,000 at four lanes | 91,368 placed, 88,409 synthesized | 93,216 placed, 88,409 synthesized | met |
| outline | at most 33,655 um2, about 2:1; grade: release 1.1's | die 255.42 x 131.76 um (33,654 um2) | the same die; LEF equal to release 1.1's (`check-lef`) | met |
| pin edges, SRAM placement and orientation | the specification's floorplan | as specified (`check-floorplan`) | as specified (`check-floorplan`) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 | signals on M2 to M7 | met |
| Vt mix | SLVT at most 28% of cells | 0.39% (`check-vt`) | 7.51% (`check-vt`) | met |
| static IR drop per rail | at most 3%, SRAMs at 3 mW or more | 0.70% (4.9 mV), VDD | 0.77% (5.4 mV) | met (estimate) |
| power, sustained workload | none | 67.8 mW at TT | 76.5 mW at TT | estimate |
| DRC, LVS | no marker beyond a stock block's | none beyond stock; LVS 7 of 7 items | none beyond stock; LVS 7 of 7 items | met |
| equivalence, crossings, structure, electrical | pass | pass | pass | met |
| scan | nine chains, full scan | nine chains, 9,117 flops, shift cleanly (`check-scan-shift`); 7 asynchronous-clear flops off the chains with their reasons in the specification's Scan section | the same chains, shift cleanly (`check-scan-shift`) | met with listed reasons |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 19 of 20; lines 98.4%, branches 97.5%; survivor 91 changes no output in the functional mode (`scripts/token_proof.sh`; record `runs/mutant_91.rst`) | the same RTL and bench: 30 of 30 and 19 of 20 | met |
| hand-off views | LEF and Liberty equal to what the flow builds | `rebuilt` 5 of 5 | `rebuilt` 5 of 5 | met |
| timing models against the block | no port check more than 1 ps optimistic | within 0.45 ps of the block on all 494 budgeted ports at SS and FF (`make views-top`) | within 0.53 ps on all 494 at SS and FF | met |

The ECO levels are held to their base level's limits and to the ECO's
targets (specification, section Functional ECO 1):

| target | specification | `tarija_gpm_eco1`, measured | `tarija_gpm_1300mhz_eco1`, measured |
|---|---|---|---|
| sign-off | SIGNOFF PASS and own scripts pass | SIGNOFF PASS with `--release`, 32 passed (`frozen`, `lock`, `rebuilt` and `record` judged), own scripts pass, in the make at 835554c (record `runs/eco1.rst`, section "Release run at 835554c") | SIGNOFF PASS with `--release`, 32 passed (`frozen`, `lock`, `rebuilt` and `record` judged), own scripts pass, in the make at 835554c (same record) |
| setup at SS with 5% OCV, both modes | slack at least 0 at the base level's period | +14.0 ps func (release 1.2 +16.9), +127.3 ps shift | +6.7 ps func (release 1.2 +6.7, a released path), +121.0 ps shift |
| hold at FF, both modes | slack at least 0, also on the new scan links | +8.8 ps (release 1.2 +10.0); new D and SI pins and links 15.7 ps or more at FF with sign-off's extraction (second round), no delay cell | +4.6 ps (release 1.2 +5.4); new pins and links 13.6 ps or more, no delay cell |
| cells added, cells moved | at most 100, none | 43 added (34 gates, 9 flops), 1 removed, 0 resized, 0 moved, 107 nets rerouted | 43 added (34 gates, 9 flops; two of the gates made SLVT by the second round), 1 removed, 0 resized, 0 moved, 114 nets rerouted |
| `res_ready` worst setup slack | against release 1.2's | +14.0 ps at sign-off, +16.9 ps on the patch before routing, +16.9 ps in release 1.2; its nets gain no pin | +9.3 ps at sign-off (through the new skid bit), +27.0 ps on the first round's patch before routing, +27.4 ps in release 1.2; its nets gain no pin |
| clamp flag, bit-exact results | all results of the 12 bench runs on RTL and netlists | bench 16 of 16 and gatesim 24 of 24 pass; cu32 7,186 cycles | bench 16 of 16 and gatesim 24 of 24 pass; cu32 7,186 cycles |
| power, sustained workload | none | 67.8 mW (release 1.2: 67.8 mW), IR 0.70% | 76.6 mW (release 1.2: 76.5 mW), IR 0.77% |
| clock insertion, worst clock-pin slew | as the base level | 298.9 ps latest flop (`check-clock`), 51.6 ps at TT | 290.3 ps (`check-clock`), 58.3 ps at TT (limit 60, release 1.2 58.3) |
| scan chains | clk chains 0 to 7 only | 1,123 to 1,127 flops, chain 8 131 (`check-scan-shift`) | 1,123 to 1,127 flops, chain 8 131 (`check-scan-shift`) |

Figures that pass through the SRAMs rest on its typical-only Liberty view and
are estimates.

## What is open

- Placement was not repeatable; the flow's own mirroring step now makes it
  so, up to the difference below. Placement's last step, OpenROAD's
  `optimize_mirroring`, chose differently from run to run on the same input:
  five placement runs of the grade from one floorplan database gave three
  sets of orientations of three cells (two neighbouring `total` flops of
  lane 1, one XOR2), and the make at 3ca7601 failed `rebuilt` at the grade
  for that reason. The flow now mirrors cells in an order fixed by the
  database (`flow/mirror.tcl`). With it `tarija_gpm`'s placement comes out
  byte for byte as released, and the grade's as in the make at 4d3dae5,
  which rebuilt release 1.2's grade views exactly. Global route, detailed
  route and the clock tree stage gave byte-identical databases when run
  again. One smaller run-to-run difference remains in the placement stage:
  in one of four runs 24 bytes of the database (what look like two cell
  masters' instance headers created in the other order) differed, with
  cells, nets and placement equal, and the clock tree and global route after
  it equal in DEF. The make at 835554c gave both levels' placements byte for
  byte equal to the make at 4d3dae5's. Record `runs/eco1.rst`, sections
  "Placement made repeatable" and "Release run at 835554c".
- The base ECO round read sign-off parasitics from the checkout's
  `build/signoff` where they existed, so a round rerun in a scratch or
  reused build could read another layout's extraction. It now reads only
  its start stage's own extraction, as it did in every make from an empty
  build (`flow/eco.tcl`).
- The ECO's first round repairs before the patch's nets have wires, so it
  cannot see what they cost; the second round repairs with sign-off's
  extraction of the first round's routed database. Both rounds time under the
  flow's constraints, which read `res_ready`'s launch 10 ps later than
  sign-off does (the mean clock arrival with both corners loaded), so they
  judge that port 10 ps pessimistically. The patch chooses the nets it loads
  by structure and load, not by slack: on the grade it loads a two-buffer
  branch of the skid entry 1 enable, and `res_ready` keeps +9.3 ps at
  sign-off against release 1.2's +27.4 ps. `scripts/res_ready.tcl` reports
  those paths before routing and at sign-off.
- The ECO levels' fault (`late_lane_hold`) and the lane token proof read the
  released RTL, not the patched copy.
- The timing models' setup and hold arcs are scalar, taken at the slew of
  the specification's driver, and the models hold the functional mode only
  (record `runs/views_bound.rst`).
- Sign-off's mutants check still lists control mutant 91 as a survivor,
  because its own equivalence proof does not finish. The lane token proof
  shows that it changes no output while `scan_en` is low. With `scan_en`
  high in the functional mode, which the specification forbids, the proof
  fails, and no bench case covers that (record `runs/mutant_91.rst`).
- Seven asynchronous-clear flops stay off the scan chains, each with its
  reason in the specification's Scan section.
- A hold repair's own count (`RSZ-0032`) can be lower than the buffers it
  inserts: since the second clean run the global-route repair has inserted
  207 and reported 78 (record `runs/hold_cells.rst`).
- Power and IR drop rest on the typical-only SRAM model and are estimates.
- The speed grade closes with thin margins: setup +6.7 ps, hold +5.4 ps,
  and 58.3 ps of clock-pin slew at TT against 60 ps (record
  `runs/grade_closure.rst`).
- The grade's ECO stage needs two attempts: the first stops in detailed
  routing on a scan-enable pin without access point (DRT-1231), and the
  stage then runs again with that pin's net routed afresh. Each attempt
  repeats the repair, so a clean build spends about ten more minutes there.
- The four-state reset simulation, the freeze check and the lane token proof
  read the RTL and the bench, not a level's netlist, so `make signoff` runs
  them once for both levels.
- The locked limits of both levels have no functional port-budget rows for
  `clk`, the resets and the scan ports; each level's configuration adds them
  with the specification's driver and load.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs, through `scripts/ci.sh`: the lock comparison; the design, the
testbench, coverage and mutants through `signoff`; the reference model's
checks; the testbench's freeze check on RTL; the four-state reset simulation
and its self-test; the lane token proof and its self-test; and the flow
through placement with the placement gate, the floorplan check, their
self-tests and the early sign-off, for `tarija_gpm` and, side by side, for the
speed grade `tarija_gpm_1300mhz` (its placed database, early sign-off and
floorplan check). For the ECO levels it applies the patches (`make eco-src`),
runs lock, design and bench on the patched copy and the early sign-off on
each ECO level's synthesized netlist. It ends
with a line `N passed, N failed`. The freeze check's own fault
(`late_lane_hold`) is planted by the whole `signoff` run.

`make signoff` builds and signs off both levels side by side from the same
RTL, each in its own build folder (`build/tarija_gpm/` and
`build/tarija_gpm_1300mhz/`), and each level's ECO level beside it
(`build/tarija_gpm_eco1/`, `build/tarija_gpm_1300mhz_eco1/`), whose ECO round
starts from the base level's routed database. Each level gets synthesis to
GDS including its ECO round, the hand-off views (GDS, LEF, late and early
Liberty at SS and FF, netlist, SPEF, SDC), the whole `signoff` configuration of the level, and then the level's
own checks (`make -f scripts/checks.mk check-own`: scan shift through every
chain, clock insertion delay, port-register spread and the mean clock arrival
against release 1.1's at SS and FF, Vt mix; the floorplan check; the LEF pin
check against release 1.1's abstract; the views at an integrating level with
their self-test). Then it runs the checks of the released RTL, which serve
both base levels: the four-state reset simulation, the freeze check and the
lane token proof. `RECORD=1` renews the levels' rows of
`runs/signoff.csv`; without it sign-off's `record` check holds each level to
them. One level alone: `make signoff-level DESIGN=tarija_gpm_1300mhz`. For
`tarija_gpm` alone, on 8 threads, a clean build took 1 h 37 min to
1 h 45 min in the project's clean runs (record `runs/clean_run.rst`), and
one rebuild outside these records took 3 h 26 min on a machine of the same
kind. All four levels (`make signoff THREADS=8 RELEASE=1`) took 4 h 04 min at
4d3dae5 and 3 h 50 min at 835554c, with at most two detailed routes, ECO
rounds, views sessions or sign-off runs at a time (`scripts/mem_slot.sh`)
and 35.8 GB and 33.7 GB of memory at most (record `runs/eco1.rst`,
sections "Release run at 4d3dae5" and "Release run at 835554c").

`make stamp-test BUILD_DIR=<built folder>` checks the stage stamps of a whole build without running a stage (record `runs/stamp_test.rst`).

Tools: the sign-off command `signoff`, which is the project's sign-off and
must be installed; OpenROAD; Yosys with its built-in `read_slang`;
SymbiYosys with ABC; Verilator;
Icarus Verilog; KLayout; Python 3. The ASAP7 platform is read where it lies
under `$FLOW_HOME/platforms/asap7`, and no kit file is copied into the
repository. Verilog models of kit cells for the project's own simulations are
made at run time under `build/`.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, unit testbenches, simulation models of the SRAM and the clock gate, the scan and four-state benches |
| `formal/` | the lane token proof: its SymbiYosys script and the harness bound into every lane |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated case sets, the hand-worked results and the patch of the sign-off fault |
| `eco/` | the patches of functional ECO 1 (RTL, model, testbench, cases), which `make eco-src` applies to a copy under `build/eco1/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own (`flow.sdc`); the core clock period comes from the level (`CLK_PERIOD_PS`) |
| `flow/` | the Tcl flow library, the block's setup, floorplan, clock, power grid and ECO files (`flow/tarija_gpm/`), the speed grade's setup, which holds only what differs (`flow/tarija_gpm_1300mhz/`), and the ECO levels' setups with the ECO stage's two rounds (`flow/eco1.tcl`, `flow/eco1_round2.tcl`) |
| `scripts/` | landing checks and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, model notes |
| `views/` | the hand-off abstract and the late and early timing models at SS and FF, written by `make views` |
| `runs/` | the run table, run records and layout pictures |
