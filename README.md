# Tarija-GPM

Tarija-GPM is the geometric-partition motion refinement block of a VVC encoder
core. For each partition of a CU it refines the start vector from mode decision
by a 5x5 integer search, then the eight half-sample and the eight quarter-sample
neighbours of the best, and costs every candidate as the exact weighted SAD of
the partition against its 8-tap interpolated prediction. It is one flat ASAP7
block, `tarija_gpm`, clocked at 842 ps (1.188 GHz), with eight 256x64 SRAMs and
four candidate lanes.

<img src="runs/img/route.png" width="600" alt="routed tarija_gpm">

**The block is not signed off.** It is routed and streamed, and the whole
`signoff` configuration has been run on it. The misses that remain are listed
in `signoff/pending` and below. The RTL is frozen.

## Targets and results

Figures come from the third whole `signoff` run on the routed block after its
second ECO round (run record `runs/route_first.rst`, figures in
`runs/signoff.csv`), unless a check is named. The last ECO round ran at
commit c8f8a64, and the record names the commits of the earlier stages. The flow has changed since (clock gate clones, 2.7 um
power straps). With the frozen RTL the current flow has reached global route
(-7.2 ps of setup slack, no overflow) but has not been routed.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 842 ps, slack at least 0 | -19.4 ps on 2 of 18,804 endpoints (reference-port inputs) | open |
| hold at FF | slack at least 0 | -1.9 ps on 1 scan path | open |
| shift mode, both clocks at 10 ns | slack at least 0 | setup met, hold -1.9 ps on the same scan path | open |
| clock insertion delay at SS | at most 350 ps | 441 ps (`check-clock`) | open |
| port registers against the mean arrival | within 30 ps (sign-off: 42.1 ps) | 65.1 ps | open |
| clock-pin slew at TT | at most 60 ps | 122 ps on 6 pins | open |
| throughput, 32x32 CU, both partitions | at most 7,500 cycles | 7,186 cycles (bench `test=workload`) | met |
| bit-exact results under back-pressure and stream gaps | every result | 12 of 12 bench runs on RTL, synthesized and final netlists | met |
| pipeline frozen after a hold request | within two cycles | gates closed and registers unchanged in 12 of 12 RTL bench runs (`scripts/freeze_check.sh`), not checked on netlists | met |
| placed cells | about 48,000 (estimate), ceiling 96,000 | 93,156 placed, 88,409 synthesized | over the estimate |
| outline | about 2:1, 53% starting utilization | die 255.42 x 131.76 um (33,654 um2) | met |
| pin edges, SRAM placement and orientation | the specification's floorplan | as specified (`check-floorplan`) | met |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| Vt mix | SLVT at most 28% of cells | 0.29% (`check-vt`) | met |
| static IR drop per rail | at most 3%, SRAMs at 3 mW or more | 1.53%, SRAMs 3.3 mW each | met (estimate) |
| power, sustained workload | none | 73.0 mW | estimate |
| DRC, LVS | no marker beyond a stock block's | none beyond stock; LVS 7 of 7 items | met |
| equivalence, crossings, structure, electrical | pass | pass | met |
| scan | nine chains, full scan | nine chains, 9,117 flops, shift cleanly (`check-scan-shift`) | met, except 3 ready and 4 reset-synchronizer flops |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 19 of 20; lines 98.4%, branches 97.5% | met |

Figures that pass through the SRAMs rest on its typical-only Liberty view and
are estimates.

## What is open

- Setup and hold miss by 19.4 ps and 1.9 ps on three endpoints, after two
  ECO rounds traded hold buffers and clock-net buffers against each other.
- The clock tree is 441 ps deep against the 350 ps cap, and the port
  registers spread 65 ps. The clock gates' subtrees set the depth: the tree
  builder clocks each gate early and pads the ungated registers to match.
  Gate clones cut the latest register from 433 to 405 ps at the clock tree
  stage (`runs/cts_gate_clones.rst`). That is not enough yet.
- `make signoff` has not been run end to end from a clean checkout. The
  stages were run one by one (detailed routing 36 minutes on six threads, an
  ECO round about 20 minutes, a whole `signoff` run 12 to 20 minutes).
- The hand-off views were built from this database and the LEF and Liberty
  committed under `views/` (`runs/views_first.rst`). The Liberty models are
  optimistic on every port path, by up to 38 ps at SS and 113 ps on one
  output's hold, so the boundary must be timed flat or with the margins in
  `doc/integration.rst`.
- The three stream ready registers and the four reset-synchronizer flops have
  asynchronous resets and are not in the scan chains.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs, through `scripts/ci.sh`: the lock comparison; the design, the
testbench, coverage and mutants through `signoff`; the reference model's
checks; the testbench's freeze check on RTL; the four-state reset simulation
and its self-test; and the flow through global placement with the placement
gate, the floorplan check, their self-tests and the early sign-off. It ends
with a line `N passed, N failed`. The freeze check's own fault
(`late_lane_hold`) is planted by the whole `signoff` run.

`make signoff` rebuilds the block from synthesis to GDS, including the ECO
round, writes the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF,
SDC), runs the whole `signoff` configuration and then the project's own
checks (`make -f scripts/checks.mk check-own`: scan shift through every chain,
clock insertion delay and port-register spread, Vt mix). It takes about two
and a half hours on 8 to 12 threads.

Tools: the sign-off command `signoff`, which is the project's sign-off and
must be installed; OpenROAD; Yosys with its built-in `read_slang`; Verilator;
Icarus Verilog; KLayout; Python 3. The ASAP7 platform is read where it lies
under `$FLOW_HOME/platforms/asap7`, and no kit file is copied into the
repository. Verilog models of kit cells for the project's own simulations are
made at run time under `build/`.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, unit testbenches, simulation models of the SRAM and the clock gate, the scan and four-state benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated case sets, the hand-worked results and the patch of the sign-off fault |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own (`flow.sdc`) |
| `flow/` | the Tcl flow library, and the block's setup, floorplan, clock, power grid and ECO files |
| `scripts/` | landing checks and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, model notes |
| `views/` | the hand-off abstract and the SS and FF timing models, written by `make views` |
| `runs/` | the run table, run records and layout pictures |
