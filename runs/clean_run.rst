The clean run
=============

``make signoff THREADS=8`` from a fresh clone with ``build/`` an empty
folder, on this machine (15 cores, 47 GB). Each run rebuilds the block from
synthesis to GDS with the ECO round, writes the hand-off views, runs the whole
``signoff`` configuration (``func`` and ``shift`` at SS, TT and FF) and then
the project's own scripts.

================ ========= ============ =========================================
run              commit    wall time    verdict
================ ========= ============ =========================================
first clean run  551d3a8   1 h 40 min   SIGNOFF FAIL: slack, clocks, rebuilt; own
                                        scripts pass
second clean run 1dd742f   1 h 37 min   SIGNOFF FAIL: rebuilt only; own scripts
                                        pass
sign-off again   4e5d58f   about 35 min SIGNOFF PASS (30 passed); own scripts pass
rebuild          17ff01f   1 h 38 min   SIGNOFF PASS (30 passed); own scripts pass
release 1.1      4796abc   1 h 45 min   SIGNOFF PASS (30 passed); own scripts pass
release 1.2      aaff1a6   2 h 12 min   both levels SIGNOFF PASS (31 passed each);
                                        own scripts pass
================ ========= ============ =========================================

First clean run
---------------

The tool's lines::

    FAIL  rebuilt      1 of 3 items passed
    FAIL  slack        44 of 47 items passed
            fail setup/func/SS: -0.014976 ns (at least 0), job_valid to u_ports.job_ready_q$_DFF_PN0_/D; 1 of 19236 endpoints miss
    FAIL  clocks       14 of 17 items passed
            fail slew/func/TT: 71.528 ps (at most 60), u_ring_rst.stage2$_DFF_PN0_/CLK; 2 of 9124 pins over
    SIGNOFF FAIL tarija_gpm (not signed off): 27 passed; failed: slack, clocks, rebuilt

and three pending rows under which nothing failed any more (hold at FF in
both modes, port skew).

* ``slack``: a hold buffer at the ``job_valid`` port; record Setup closure.
* ``clocks``: the ring clock had no leaf level, and the tree builder hung the
  ring's reset synchronizer, which sits by its reset pin at the middle of the
  south edge, on a leaf net of the ring tree 66 um long. The ring clock now
  gets buffer leaves as the core clock does (``build_buffer_leaves`` in
  ``flow/tarija_gpm/clock.tcl``); the second clean run built 10.
* ``rebuilt``: the committed views came from an older database. They can only
  match after a run has built them from the current flow.

Second clean run
----------------

Commit 1dd742f, started 11:25 and ended 13:02. Every sign-off check passed
except ``rebuilt`` (the views committed then were the first clean run's)::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL tarija_gpm (not signed off): 29 passed; failed: rebuilt

Its LEF and Liberty models were committed (4e5d58f) and ``make signoff`` was
run again at that commit in the same build. The stages' inputs had not
changed in content, so no stage was redone: the run was the views step's
check, the whole ``signoff`` configuration and the project's scripts.

During that second sign-off a ``make images-routed`` started from another
checkout with the build folder given as an absolute path. The stamps hold
the input paths as written, so that make took the floorplan's inputs for
changed, wrote ``2_floorplan.odb`` again and had started placement when it
was stopped. The rewritten floorplan was byte for byte the first clean run's
(same SHA-256); the floorplan and placement stamps were put back with the
first clean run's, which the recomputed stamps matched, and ``3_place.odb``
and every later stage were untouched. Sign-off itself reads only the routed
database and the views. This is a weakness of the stamps: a build folder
named by another path redoes every stage.

Figures
-------

From the sign-off at 4e5d58f (``runs/signoff.csv``) and the project's
scripts in the second clean run:

=================================== =============== ===============
figure                              first clean run second clean run
=================================== =============== ===============
setup slack, worst (ps)             -15.0           +16.9
hold slack, worst (ps)              +10.0           +10.0
clock insertion, latest flop (ps)   294.9           296.5
SRAM clock pins, latest (ps)        239.2           241.2
flop arrivals min / median / p95    223.5 / 275.9 / 224.1 / 277.6 /
(ps)                                288.8           290.8
port register spread (ps)           16.2            16.9
clock-pin slew at TT, worst (ps)    71.5            within 60
hold buffers: tree, route, ECO      1,877, 248,     1,858, 78, 169
                                    229
placed cells                        91,507          91,368
SLVT share                          0.40%           0.39%
power, sustained workload (mW)      67.8            67.8
IR drop, worst rail                 0.70%           0.70%
router violations                   0               0
=================================== =============== ===============

The hold buffer counts are the repairs' own lines. The global-route repair
of the second clean run inserted 207, not 78: its line counts only the
buffers kept after the one that it backed out (record Hold cell count).

The project's scripts in the second clean run: ``check-floorplan`` (outline,
macros, keep-outs, pins, chains and layers hold), scan shift through all nine
chains (``SCAN SHIFT PASS``, 1,123 or 1,124 flops on chains 0 to 7, 131 on
chain 8), clock check (``CLOCK CHECK PASS``), Vt mix (``VT MIX PASS``), the
four-state reset simulation (``XCHECK PASS``), the freeze check
(``FREEZE CHECK PASS: 12 runs``) and the views at an integrating level
(``VIEWS TOP PASS`` at SS and FF).

Layout picture: ``runs/img/route.png``, from ``flow/image.tcl`` on the second
clean run's ``6_eco.odb``.

The sign-off at 4e5d58f::

    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS tarija_gpm: 30 passed; not applicable: frozen, antenna, levels, record

and the project's scripts again: ``SCAN SHIFT PASS``, ``CLOCK CHECK PASS``,
``VT MIX PASS``, ``XCHECK PASS``, ``FREEZE CHECK PASS: 12 runs``,
``VIEWS TOP PASS`` at SS and FF; ``make signoff`` exited 0.

Then ``signoff run signoff/tarija_gpm.toml --release -j 8 -D layout=6_eco``
on the same build::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels

Release 1.1
-----------

The rebuild at 17ff01f changed only the stage stamps against release 1.0,
and gave sign-off figures equal to 1.0's to the last digit (setup
0.016906 ns, hold 0.009989 ns). Its database served the work on the timing
models (record Timing models that bound the block).

The release run at 4796abc changed the views, the project's checks and the
records, and no input of a layout stage, against 1.0. Every stage's summary
line equals the second clean run's, and so do ``runs/signoff.csv`` and the
routed picture ``runs/img/route.png``, which ``flow/image.tcl`` drew again
from this run's ``6_eco.odb`` byte for byte. The tool's lines::

    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS tarija_gpm: 30 passed; not applicable: frozen, antenna, levels, record

The project's scripts in the same run::

    SCAN SHIFT PASS
    clock: insertion delay 296.5 ps, cap 350 ps: PASS
    clock: port register spread 16.9 ps, limit 30 ps: PASS
    vt: SLVT 0.39% of 91368 cells, limit 28%: PASS
    XCHECK PASS: 558 clk and 44 ring_clk samples
    FREEZE CHECK PASS: 12 runs
    TOKEN PROOF PASS: every lane's active rows are followed by a row or a round-end token
    VIEWS TOP PASS: SS, 494 ports timed through the abstract and the models, none more than 1.0 ps ahead of the block, 0 checks more than 10.0 ps behind it
    VIEWS TOP PASS: FF, 494 ports timed through the abstract and the models, none more than 1.0 ps ahead of the block, 0 checks more than 10.0 ps behind it
    caught missing: VIEWS TOP FAIL: build/tarija_gpm/views_top/missing_SS_max.lib is missing
    caught spoiled: VIEWS TOP FAIL: 1 ports differ from the block: {res_valid (1 of 2 models)}
    caught optimistic: VIEWS TOP FAIL: SS, 1 port checks where the model is more than 1.0 ps ahead of the block: {res_ready setup +5.42 ps}

``make signoff`` exited 0. ``make stamp-test`` on the same build, reached as
``/var/cache/tarija_gpm/release/tarija_gpm`` rather than through the
checkout's ``build`` link, ended ``STAMP TEST PASS``: nothing redone in case
1, and only ``final`` and the stages after it in case 2.

Then ``signoff run signoff/tarija_gpm.toml --release -j 8 -D layout=6_eco``
on the same build, in an output folder of its own::

    PASS  rebuilt      5 of 5 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels

Release 1.2
-----------

``make signoff THREADS=8`` at aaff1a6 from a fresh clone with an empty
``build/``, started 04:06. It builds both levels side by side, each on 8
threads, so the machine's 15 cores ran 16 flow threads during layout. It
ended at 06:18, after 2 h 12 min, and ``make`` exited 0.
Every stage summary of ``tarija_gpm`` equals release 1.1's, and every
stage summary of ``tarija_gpm_1300mhz`` equals the grade's development run
(run record Speed grade closure); the grade's ECO stage took its two
attempts as there. Sign-off's lines::

    tarija_gpm:
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cu32_cycles=7186 synth_cells=88409 die_area_um2=33654 core_area_um2=32000 cell_area_um2=11593 wire_length_um=4.6958e+05 power_mw=67.788 period_ns=0.842 setup_slack_ns=0.016906 hold_slack_ns=0.009989 timed_endpoints=38654 exceptions=13 excepted_endpoints=2061 max_delays_ns=15.842
    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels

    tarija_gpm_1300mhz:
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cu32_cycles=7186 synth_cells=88409 die_area_um2=33654 core_area_um2=32000 cell_area_um2=11774 wire_length_um=4.692e+05 power_mw=76.532 period_ns=0.769 setup_slack_ns=0.006679 hold_slack_ns=0.005377 timed_endpoints=38670 exceptions=13 excepted_endpoints=2077 max_delays_ns=15.769
    SIGNOFF PASS tarija_gpm_1300mhz: 31 passed; not applicable: frozen, antenna, levels

Release 1.1's figures for ``tarija_gpm`` did not move: its record check
compared all 16 with ``runs/signoff.csv`` as committed, without recording.

The project's scripts in the same run, at each level (``tarija_gpm``, then
``tarija_gpm_1300mhz``), then once for the RTL::

    SCAN SHIFT PASS                                         (both levels)
    clock: insertion delay 296.5 ps, cap 350 ps: PASS
    clock: port register spread 16.9 ps, limit 30 ps: PASS
    clock: mean flop arrival 255.3 ps at SS, release 1.1 255.3 ps, difference +0.0 ps, limit 10 ps: PASS
    clock: mean flop arrival 157.9 ps at FF, release 1.1 157.9 ps, difference -0.0 ps, limit 10 ps: PASS
    vt: SLVT 0.39% of 91368 cells, limit 28%: PASS
    clock: insertion delay 290.3 ps, cap 350 ps: PASS
    clock: port register spread 14.4 ps, limit 30 ps: PASS
    clock: mean flop arrival 251.7 ps at SS, release 1.1 255.3 ps, difference -3.6 ps, limit 10 ps: PASS
    clock: mean flop arrival 155.7 ps at FF, release 1.1 157.9 ps, difference -2.2 ps, limit 10 ps: PASS
    vt: SLVT 7.51% of 93216 cells, limit 28%: PASS
    LEF PINS PASS                                           (both levels, and the self-test)
    VIEWS TOP PASS: SS, 494 ports ... none more than 1.0 ps ahead of the block, 0 checks more than 10.0 ps behind it
    VIEWS TOP PASS: FF, 494 ports ... (both levels, and the self-test's three spoils caught at each)
    XCHECK PASS: 558 clk and 44 ring_clk samples
    FREEZE CHECK PASS: 12 runs
    TOKEN PROOF PASS: every lane's active rows are followed by a row or a round-end token

Then ``signoff run signoff/LEVEL.toml --release -j 6 -D layout=6_eco`` on
the same build for each level, side by side, each in an output folder of its
own::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tarija_gpm_1300mhz: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` from a fresh clone of 27b1ea4 with an empty ``HOME`` (its
``scripts/ci.sh`` equal to the release commit's): ``11 passed, 0 failed``
in 21 min, the grade's placement and early sign-off among them.

