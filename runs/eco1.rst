Functional ECO 1
================

The weight-clamp flag in bit 63 of each result, made as one ECO round on the
routed databases of release 1.2 (``tarija_gpm`` and ``tarija_gpm_1300mhz``),
giving the levels ``tarija_gpm_eco1`` and ``tarija_gpm_1300mhz_eco1``. The
patched RTL is release 1.2's with ``eco/rtl.patch``. All runs use 8 threads.

The patch
---------

Synthesis of the patched copy gave 88,483 cells against release 1.2's
88,409, with nine new registers and none removed. ``flow/eco_patch.py``
compared it with the routed netlist of each level. Its structure match holds
every one of the 9,124 registers' data inputs between release 1.2's own
synthesis and its routed database, so buffering, sizing, Vt swaps, pin swaps
and cloning are all read through. Against the patched synthesis it differs
on 1,413 registers, lanes among them, because ABC maps the resynthesized
design differently. The value match (random patterns at 50%, 12% and 88%
ones) then finds nets that carry the same function in another structure.
The tool's lines at 842 ps::

    eco_patch: 9 new registers: u_loader.rec_clamp[0] u_loader.rec_clamp[1] u_ports.out_data[63] u_ports.skid_entry0[63] u_ports.skid_entry1[63] u_seq.job_clamp u_seq.queue[0][100] u_seq.queue[1][100] u_seq.result_clamp
    eco_patch: 34 gates copied, 23 nets of the routed netlist reused by structure, 9 by value
    eco_patch: output buffer _096710_ takes eco1_net_37 in place of net
    eco_patch: dead cells removed: _096710__8578

At 769 ps the same 34 gates and nine flops are copied, and the dead tie cell
is ``_096710__10767``. No new gate reads a port: every input of the copied
cones is a register, a copied gate or a net that the routed netlist already
holds.

Round 1 at 842 ps (failed)
--------------------------

Commit c052473 with the link fix of acfe504. The patch chose, among nets of
one function, the one driven straight by its source. The stage lines::

    eco1: 82 nets free for repair, 187946 nets and cells kept
    [INFO RSZ-0098] No setup violations found
    eco1: 43 cells added, 0 resized, 1 removed, 88 nets routed again

Hold on every new D and SI pin and on each SI pin after a new flop was 15.1
ps or more at FF without any delay cell. Detailed routing ended with no
violation, and no DRT-1231 stop occurred. Sign-off of that database
(``signoff run signoff/tarija_gpm_eco1.toml -j 6``, stopped after the timing
group, so not a whole run) passed equiv (6 of 6), frozen (7 of 7, with the
``except`` list allowing 1 placement and 9 clock-tree changes), structure,
electrical, crossings and lvs, and failed slack::

    FAIL  slack        44 of 45 items passed, 226 s
            fail setup/func/SS: -0.012346 ns (at least 0), res_ready to u_ports.skid_entry1[55]$_DFFE_PP_/D; 8 of 19254 endpoints miss, by 0.05022 ns in all

Release 1.2 has +16.9 ps on the same path. Its cells are unchanged, but
three of its nets gained pins from the copied mux gates of the new skid and
output bits: ``_090200_`` (NOR2x1 on ``res_ready``'s port buffer, 3 to 4
pins), ``_090217_`` (2 to 3) and ``_095034_`` (NOR2x1 ahead of the skid
entry 1 enable tree, 2 to 4). These three stages lost 5, 6 and 10 ps. The
flow's constraints did not show it, since their budget on ``res_ready``
differs from the specification's, so the round's repair saw no setup miss.

Fix: where the routed netlist carries a function on several nets (a buffer
tree), the patch now puts a new load on the net of the strongest driver
(commit bb32ecd). The skid entry 1 bit now reads ``net3764`` (BUFx10, 51
pins) instead of ``_095034_``'s net, and the output register bit reads the
buffered selects ``net5040``, ``net5831``, ``net4431`` and ``net4871``.

Round 2 (842 ps passed what ran, 769 ps failed electrical)
----------------------------------------------------------

Commit dc60b0b, both levels from release 1.2's databases. The patch took the
buffered copies: skid entry 1 read ``net3764`` (BUFx10, 51 pins) and the
output register ``net5040``, ``net5831``, ``net4431`` and ``net4871``. Again
43 cells were added (34 gates, 9 flops), none resized, one tie cell
removed, 89 nets (842 ps) and 91 nets (769 ps) routed again, no delay cell
needed and no DRT-1231 stop. Sign-off runs of both databases were stopped
before mutants, gatesim, drc and the project checks had finished, so they
are partial. At 842 ps every check that finished passed, among them slack
(45 of 45), equiv, rtl, frozen, electrical, clocks, power and ir. At 769 ps
slack passed and electrical failed::

    FAIL  electrical   7 of 13 items passed, 581 s
            fail slew/func/SS: 20 pins over; worst _095701_/B 0.3319 ns (at most 0.32), _095703_/B 0.3319 ns (at most 0.32)
            fail slew/func/FF: 34 pins over; worst _095701_/B 0.3455 ns (at most 0.32), _095703_/B 0.3455 ns (at most 0.32)

Both pins are on ``net4843``, an 83-pin enable net of the round queue's
entry 1, which the patch had taken as the strongest buffer of its function
for the new ``queue[1][100]`` bit. It gained two pins and was routed again
from scratch, and its slew went from under to over the 320 ps limit.

Fix (commit 40f63d5): a new load goes on a buffer's net before the source
gate's, on the buffer with the fewest loads for its strength, and on a net of
more than 40 loads only where no other carries the function. The patch now
prints every net it loads with its driver and fanout. At 842 ps the skid
entry 1 bit reads ``net3768`` (BUFx6f, 4 pins) and no net of more than 36
pins is loaded. At 769 ps the widest loaded net has 34 pins.

Release run
-----------

The release run is ``make signoff THREADS=8 ECO_RECORD=1`` from an empty
build (``/var/cache/tarija_gpm/release13``) at commit 40f63d5, started at
09:33 and ended by make at 11:47 with a failure. Every stage line of the two
base levels up to global route equals release 1.2's.

- ``tarija_gpm``: ``SIGNOFF PASS tarija_gpm: 31 passed; not applicable:
  frozen, antenna, levels``, record held, own scripts passed.
- ``tarija_gpm_1300mhz``: not signed off. Its ECO stage was killed out of
  memory in detailed routing (``Killed`` after 16.0 GB at 6 min 47 s of the
  router's first pass), while ``tarija_gpm_eco1``'s round routed beside it.
  Only ECO levels took the ECO lock. Every ECO round, the base levels'
  included, now takes it (commit a717276). So ``tarija_gpm_1300mhz_eco1``
  was not built, and nothing of release 1.3 is measured at 769 ps.
- ``tarija_gpm_eco1``: the round's lines::

      eco1: 83 nets free for repair, 187945 nets and cells kept
      [INFO RSZ-0098] No setup violations found
      eco1: res_ready nets and pins before res_ready 1 net364 4, after res_ready 1 net364 4
      eco1: 43 cells added, 0 resized, 1 removed, 89 nets routed again

  No DRT-1231 stop. Sign-off::

      FAIL  rebuilt      1 of 5 items passed, 0 s
              fail views/tarija_gpm_eco1_SS_max.lib: 3 entries differ ...: tarija_gpm/res_ready/timing/rise_constraint/values (201.92308 against 191.85754), ...
      PASS  frozen       7 of 7 items passed, 218 s
      PASS  gatesim      24 of 24 items passed, 837 s
      PASS  drc          3 of 3 items passed, 881 s
      PASS  mutants      2 of 2 items passed, 925 s
      PASS  goals        4 of 4 items passed, 0 s
      SIGNOFF FAIL tarija_gpm_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

  The committed views were round 2's, whose ``res_ready`` setup arc the
  round 3 patch moved by 10 ps. The run's own views are committed at
  a717276. Own scripts: scan shift through nine chains, clock check at SS
  and FF, Vt mix, floorplan check and LEF pin check passed. views-top failed
  because it looked for limits of the ECO level's own name. It now reads the
  base level's.

Before and after, both from sign-off at 842 ps:

==================================== ================== ====================
figure                               release 1.2        ``tarija_gpm_eco1``
==================================== ================== ====================
setup, func at SS                    +16.9 ps           +14.0 ps
setup, shift at SS                   +127.5 ps          +127.3 ps
hold at FF, both modes               +10.0 ps           +8.8 ps
``res_ready`` worst setup at SS      +16.9 ps           +14.0 ps
clk insertion (mean arrival, SS)     255.3 ps           255.4 ps
port-register spread                 16.9 ps            16.9 ps
worst clock-pin slew at TT           51.6 ps            51.6 ps
placed cells                         91,368             91,410
synthesized cells                    88,409             88,483
SLVT                                 0.39%              0.39%
power, sustained workload            67.8 mW            67.8 mW
IR drop                              0.70%              0.70%
control mutants caught               95%                100%
==================================== ================== ====================

Frozen figures: 43 cells added, 1 removed (the tie cell ``_096710__8578``),
0 resized, 0 moved, 107 nets rerouted. ``res_ready`` from
``scripts/res_ready.tcl``: +16.9 ps on the base database, +16.9 ps on the
patch before routing (with the base database's extraction) and +14.0 ps at
sign-off. The 2.9 ps lost at sign-off come from the rerouted enable nets of
the skid entries.

Rerun at a717276 on the same build (``signoff run signoff/tarija_gpm_eco1.toml
-j 12 -D layout=6_eco``), with the run's views committed and the views-top
fix::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tarija_gpm_eco1: 32 passed; not applicable: antenna, levels

``make views-top-selftest`` on the same build: VIEWS TOP PASS at SS and FF,
494 ports, none more than 1.0 ps ahead of the block, and the self-test caught
all three spoiled models. No stage was redone, but the pass is not one clean
``make signoff`` at one commit.

Round 3 at 769 ps (failed slack)
--------------------------------

Commit bda6ebb, ``make eco views DESIGN=tarija_gpm_1300mhz_eco1`` on release
1.2's grade database (the grade's ECO round of the release run had been
killed). The round's lines::

    eco1: 84 nets free for repair, 191622 nets and cells kept
    [INFO RSZ-0098] No setup violations found
    eco1: res_ready nets and pins before res_ready 1 net364 3, after res_ready 1 net364 3
    eco1: worst setup slack through res_ready before routing 64.3 ps
    eco1: 43 cells added, 0 resized, 1 removed, 91 nets routed again

No DRT-1231 stop. Its views were committed at bf06632. Sign-off of that
database (``signoff run signoff/tarija_gpm_1300mhz_eco1.toml -j 4 -D
layout=6_eco``, stopped after the bench group) failed slack only among the
checks that finished::

    FAIL  slack        44 of 45 items passed, 576 s
            fail setup/func/SS: -0.004709 ns (at least 0), res_ready to u_ports.skid_entry1[63]$_DFFE_PP_/D; 1 of 19262 endpoints miss, by 0.004709 ns in all

The path runs from ``res_ready`` through the skid entry 1 enable
(``_095034_``), its clone ``clone10612`` and ``rebuffer10610`` (BUFx2, one
load before the patch), which the patch loads, into two new gates
(``eco1_cell_46`` NOR2x1, ``eco1_cell_48`` AO21x1, both LVT). The round had
seen +64.3 ps there, for two causes found by timing the placed patch again:

* The round read its constraints before marking the clock tree built, so its
  repair and hold checks ran with ideal clocks. Launch latency of 273 ps
  against 230 ps at the capturing flop was missing: 43 ps.
* The new nets have no wires in the base database's extraction, and
  ``rebuffer10610``'s net only its old ones. With sign-off's
  parasitics of the routed round, the three stages took 40 ps more than
  before routing (load on ``rebuffer10610`` 2.5 fF before, 5.5 fF after;
  on the new gates 0.5 fF before, 1.8 and 3.0 fF after).

Fix (commit c62768d): the first round reads its constraints after marking
the tree built. A second round (``flow/eco1_round2.tcl``) reads sign-off's
extraction of the first round's routed database and repairs the paths
through the patch that still miss, with every existing cell and every other
net held; where nothing misses, the first round's database stands. The
flow's constraints read the launch of ``res_ready`` 10 ps later than
sign-off does (the mean clock arrival with both corners loaded), so the
rounds' figures on that port are 10 ps worse than sign-off's.

Release run at 81da9ec
----------------------

``make signoff THREADS=8 ECO_RECORD=1`` from an empty build
(``/var/cache/tarija_gpm/release13d``) at commit 81da9ec, started at 15:09.
The grade's base ECO round stopped once on DRT-1231 (``no access point on
g_lane[2].u_lane.orgw2[16]$_DFF_P_/SE``) and passed on its second attempt,
as in release 1.2's runs; that round is the base level's and unchanged. No
round of the functional ECO stopped on DRT-1231.

- ``tarija_gpm``: ``SIGNOFF PASS tarija_gpm: 31 passed; not applicable:
  frozen, antenna, levels``, record held, own scripts passed.
- ``tarija_gpm_1300mhz``: ``SIGNOFF PASS tarija_gpm_1300mhz: 31 passed; not
  applicable: frozen, antenna, levels``, record held, own scripts passed.
- ``tarija_gpm_eco1``: first round as before (43 cells added, 0 resized, 1
  removed, 89 nets routed again, +23.6 ps through ``res_ready`` before
  routing in the flow's terms); second round: ``worst setup slack through
  the patch 60.3 ps, worst hold on the new flops' D and SI and their links
  15.7 ps``, nothing misses, the first round's database stands. ``SIGNOFF
  PASS tarija_gpm_eco1: 31 passed; not applicable: antenna, levels,
  record`` (recording), and its rows of ``runs/signoff.csv`` came out equal
  to the committed ones. Own scripts passed; ``res_ready`` +16.9 ps on the
  base database, +16.9 ps on the placed patch, +14.0 ps at sign-off.
- ``tarija_gpm_1300mhz_eco1``: the first round was killed out of memory at
  17:43 in detailed routing (16.1 GB), while two sign-off runs of the make
  and a ``--release`` run of ``tarija_gpm`` started by hand beside it ran.
  The make then ended at 18:25 with a failure for that level only; the
  RTL's own checks at its end passed (four-state reset, freeze check, lane
  token proof, and the four-state reset and freeze check of the patched
  copy). The level's stages were then run on the same build at the same
  commit: ``make eco views gds-eco`` and ``make signoff-level RECORD=1``
  for ``tarija_gpm_1300mhz_eco1``, from 17:53.

  The grade's ECO level on that build::

      eco1: worst setup slack through res_ready before routing 16.4 ps
      eco1: 43 cells added, 0 resized, 1 removed, 91 nets routed again
      eco1 round 2: worst setup slack through the patch -14.8 ps, worst hold on the new flops' D and SI and their links 13.6 ps, with the first round's sign-off extraction
      [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
      [WARNING RSZ-0062] Unable to repair all setup violations.
      eco1 round 2: worst setup slack through the patch before routing -1.2 ps, worst hold on the new pins and links 13.6 ps
      eco1 round 2: 0 cells added, 2 resized, 5 nets routed again
      SIGNOFF PASS tarija_gpm_1300mhz_eco1: 31 passed; not applicable: antenna, levels, record

  The second round made ``eco1_cell_46`` a NOR2x1 in SLVT and
  ``eco1_cell_48`` an AO21x2 in SLVT; both are cells of the patch. Its -1.2 ps
  are in the flow's terms, which read ``res_ready`` 10 ps late; sign-off
  reads +6.7 ps worst (a released path) and +9.3 ps on the new skid bit.
  The run's views equal the committed ones (``rebuilt`` passed), and its
  rows of ``runs/signoff.csv`` are the committed ones. Own scripts passed:
  scan shift through nine chains (1,123 to 1,127 flops on chains 0 to 7,
  131 on chain 8), clock check at SS and FF (insertion 290.3 ps, spread
  14.4 ps, mean arrival -3.6 ps and -2.2 ps from release 1.1's), Vt mix
  (7.51% SLVT), floorplan check, LEF pin check and its self-test, views-top
  and its self-test. ``res_ready``: +27.4 ps on the base database, +27.0 ps
  on the first round's placed patch (the base database's extraction), +9.3
  ps at sign-off.

The grade's ``res_ready`` loses 18 ps: the patch loads ``rebuffer10610``, the
end of a two-buffer branch of the skid entry 1 enable, because it chooses
among nets of one function by load and strength, not by slack. The path still
meets the limit, and the loss is listed in the README.

Before and after at 769 ps, both from sign-off:

==================================== ================== ==========================
figure                               release 1.2        ``tarija_gpm_1300mhz_eco1``
==================================== ================== ==========================
setup, func at SS                    +6.7 ps            +6.7 ps
setup, shift at SS                   not read           +121.0 ps
hold at FF, both modes               +5.4 ps            +4.6 ps
``res_ready`` worst setup at SS      +27.4 ps           +9.3 ps
clk insertion (latest flop, SS)      290.3 ps           290.3 ps
port-register spread                 14.4 ps            14.4 ps
worst clock-pin slew at TT           58.3 ps            58.3 ps
placed cells                         93,216             93,258
synthesized cells                    88,409             88,483
SLVT                                 7.51%              7.51%
power, sustained workload            76.5 mW            76.6 mW
IR drop                              0.77%              0.77%
==================================== ================== ==========================

Frozen figures: 43 cells added, 1 removed (the tie cell ``_096710__10767``),
0 resized, 0 moved, 114 nets rerouted.

The layout pictures (``runs/img/tarija_gpm_eco1.png``,
``runs/img/tarija_gpm_1300mhz_eco1.png``) show the macros and the added
cells; the grade's was drawn from the second round's database at 81da9ec's
flow in the development build, whose stages equal the release run's.

``--release`` on that build (``signoff run signoff/LEVEL.toml --release -j 4
-D layout=6_eco``, each with its own ``--out``)::

    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz_eco1: 32 passed; not applicable: antenna, levels

A first ``--release`` run of the grade ECO level's base and one of
``tarija_gpm_eco1`` were stopped or killed for memory beside the make and
run again; the lines above are the runs that finished.

What is left: a ``make signoff`` that runs all four levels without a stage
rerun by hand. Mutants of the patched RTL were drawn by sign-off's own rule,
and which of them fall in the flag's logic was not read. The hand mutants of
the flag (not cleared at creation, cleared at release, copied with the
descriptor, set on the head record) each fail the patched bench.

Release run at 3ca7601
----------------------

``make signoff THREADS=8 ECO_RECORD=1`` from an empty build
(``/var/cache/tarija_gpm/release13e``) at commit 3ca7601, started at 20:50
with nothing else run on the machine beside it but a memory log (``free``
and the three largest processes every 30 s). It ended at 23:42, after 2 h
52 min, with exit status 2 (GNU time: largest process 16.8 GB).

- ``tarija_gpm``: ``SIGNOFF PASS tarija_gpm: 31 passed; not applicable:
  frozen, antenna, levels``, record held, views rebuilt equal, own scripts
  passed (clock check: insertion 296.5 ps, spread 16.9 ps, mean arrival
  +0.0 ps at SS and FF).
- ``tarija_gpm_1300mhz``: ``SIGNOFF FAIL tarija_gpm_1300mhz (not signed
  off): 30 passed; failed: rebuilt``. The four Liberty views differ from the
  committed ones (219 entries at SS, 181 at FF), for example::

      fail views/tarija_gpm_1300mhz_SS_max.lib: 219 entries differ from build/tarija_gpm_1300mhz/views/tarija_gpm_1300mhz_SS_max.lib:
        tarija_gpm/job_valid/timing/rise_constraint/values (60.01224 against 57.97546), ...
        tarija_gpm/ref_ready/capacitance (9.9193 against 10.2429) and 214 more

  The layout is not release 1.2's: the stage lines up to global route equal
  the release's (``runs/grade_closure.rst``), but detailed routing ended at
  -8.2 ps setup and -6.2 ps hold in the flow's terms against -8.4 and -6.5,
  the base ECO round inserted 322 hold buffers against 318 (93,219 cells
  against 93,216), and its first attempt stopped on DRT-1231 at another pin
  (``u_seq.job_sx0[13]$_DFFE_PP_/SE``, not ``orgw2[16]``). Every other check
  passed, and the record check held the figures within its 2%; own scripts
  passed (insertion 290.3 ps, spread 14.4 ps, mean arrival -3.6 ps and
  -2.2 ps, 7.51% SLVT).
- ``tarija_gpm_eco1``: ``SIGNOFF PASS tarija_gpm_eco1: 31 passed; not
  applicable: antenna, levels, record`` (recording), rows equal to the
  committed ones; own scripts passed; ``res_ready`` +16.9, +16.9 and +14.0
  ps as before.
- ``tarija_gpm_1300mhz_eco1``: not built. Its first round was killed by the
  kernel's out-of-memory killer at 23:09 in detailed routing (``Killed
  process (openroad.bin) ... anon-rss:16083468kB``), while the grade's base
  sign-off and ``tarija_gpm_eco1``'s sign-off ran beside it: the memory log
  read 46.9 GB in use of 47 GB at 23:08:41. Nothing outside the make ran, so
  the make itself overcommits the machine.
- The RTL's checks at the end passed: four-state reset, freeze check (12
  runs), lane token proof, and the four-state reset and freeze check of the
  patched copy.

Memory. From the memory log: a detailed route takes 13 to 16 GB, a views
session about 9 GB, one sign-off run 10 to 20 GB, two sign-off runs
together up to 36.7 GB (23:13). Detailed routes, ECO rounds, the views'
sessions and full sign-off runs now each hold one of two memory slots
(``scripts/mem_slot.sh``, commit 0b0e310), so at most two of them run at
once; ``scripts/mem_slot_test.sh`` shows that a third job waits and that
three slots fail the test. The make with slots had not yet run at
that point; it ran at 4d3dae5 and at 835554c (sections "Release run at
4d3dae5" and "Release run at 835554c").

Repeatability of the grade's layout. Each stage was run again on this
build's own input database, 8 threads, in a scratch folder:

============================== ===================================================
stage, input                   result against the make's output
============================== ===================================================
global route, ``4_cts.odb``    ``5_1_grt.odb`` byte for byte equal
detailed route, ``5_1_grt``    ``5_route.odb`` byte for byte equal
placement, ``2_floorplan``     ``3_place.odb`` differs: 2 of 93,839 instances
                               differ, both in orientation only
                               (``g_lane[1].u_lane.total[20]`` and ``total[8]``,
                               neighbours, R0 and MY swapped); HPWL after
                               ``optimize_mirroring`` 392,299.7 um against 392,299.3
============================== ===================================================

Four placement runs from the one ``2_floorplan.odb`` (the make's, the rerun
in the table, and two side by side with address randomization off,
``setarch x86_64 -R``) gave three results. The make's and one ``-R`` run
were byte for byte equal; the other ``-R`` run differs from the make's in
the two flops and in ``_143094_`` (XOR2x2, MX against R180). So
placement's last step, ``optimize_mirroring``, can choose differently from
run to run on the same input, and any difference there carries into
every later stage and into the views. The stage lines print too few digits
to show it. OpenROAD's upstream change "dpl: make optimize_mirroring
deterministic" names a cause that fits: the step sorts nets by wire length
alone, starting from heap-address order, so nets of equal length keep an
order that changes from run to run. The installed OpenROAD's source was not
read. ``tarija_gpm`` rebuilt equal in this run and in every clean
run so far, and the grade rebuilt equal in release 1.2's and release 1.3's
runs at 81da9ec; this run is the first that did not.

The two other placement results were each taken on through the grade's
flow (``make views`` in scratch folders at 0b0e310, whose flow scripts equal
3ca7601's), to see whether either gives the released layout:

============================== ============= ============= ===============
figure                         released      the two other the make's run
                               (1.2 record)  placements    at 3ca7601
============================== ============= ============= ===============
detailed route, flow's terms   -8.4 / -6.5   -8.4 / -6.5   -8.2 / -6.2
  (setup / hold, ps)                         (both)
first ECO attempt stops on     ``orgw2[16]`` ``orgw2[16]`` ``job_sx0[13]``
DRT-1231 at the SE pin of                    (both)
cells after the base ECO       93,216        93,209        93,219
                                             (both)
views against the released     equal         1,762 to      2,021 to 2,022
ones (lines that differ in                   1,764 lines   lines
each Liberty file)                           (the two
                                             equal to each
                                             other)
============================== ============= ============= ===============

So the release's layout came from a fourth placement result, which none of
the four runs here gave.

Correction (section "Release run at 4d3dae5"): that conclusion is wrong.
Both scratch folders' base ECO rounds read the checkout's sign-off
parasitics of another layout (``flow/eco.tcl`` read
``build/signoff/LEVEL/parasitics`` relative to the checkout, not the build
folder; 2,002 nets and pins not found in each log) and so inserted 313 hold
buffers where a clean make, which reads the final stage's own extraction,
inserts 318. Their views differ for that reason. The first of the two
placements is the one that the make of 2026-12-24 built, and that make
rebuilt the released views. The orientation of the XOR2 left the views
unchanged; that of the two lane 1 flops changed them. The LEF stays equal in
every case.

Placement made repeatable
-------------------------

Run at 4d3dae5 and on the working tree that followed it, 2026-12-24, on the
build of the clean ``make signoff THREADS=8 RELEASE=1`` started that day at
4d3dae5 (``/var/cache/tarija_gpm/rel13f``, section "Release run at
4d3dae5" below) and in scratch folders beside it.

The grade's placement in that make came out as a fifth run of the same
stage on the same ``2_floorplan.odb``. Its orientations equal those of one
earlier run (the rerun in the first table above, byte for byte equal to
it), the first of the two taken to views above. From that make's ``2_floorplan.odb`` the placement was split
in two: the stage up to ``optimize_mirroring`` (saved as a scratch
database), then the mirroring alone, each mirroring in a fresh
single-thread OpenROAD session. Orientations of every instance compared by
a dump of name, orientation and location:

=================================== =========================================
run on the one pre-mirroring         result
database
=================================== =========================================
``optimize_mirroring``, 3 fresh      equal to each other, 26,054 mirrored; a
sessions                             fifth orientation set, equal in the two
                                     lane 1 flops to the make's at 3ca7601
own ordered step, 2 fresh sessions   equal to each other, 26,055 mirrored,
(``flow/mirror.tcl``)                equal to the make's placement of that day
=================================== =========================================

The pre-mirroring database is the same in every run (HPWL before mirroring
397,259.2 um in all), so the differences are made by the mirroring step
alone. The orientations of three cells vary over five results: ``_143094_``
(MX or R180), ``g_lane[1].u_lane.total[20]`` (R0 or MY) and ``total[8]``
(MY or R0).

``flow/mirror.tcl`` does the same greedy work as ``optimize_mirroring``
(nets by wire length, longest first; candidates with a pin on the edge of a
net's pin box; each kept mirrored unless its nets' wire length grew), but
orders nets of equal length by name, so its result depends only on the
database. ``flow/place.tcl`` now runs it in place of
``optimize_mirroring`` at every level. Full placement stage with it, 8
threads, from the make's ``2_floorplan.odb``:

==================== ========================================================
level                result against the make's ``3_place.odb``
==================== ========================================================
``tarija_gpm``       byte for byte equal (released placement, 26,006 mirrored)
grade, run 1         equal in DEF; 24 bytes differ in the database file
grade, run 2         byte for byte equal
grade, runs 3 and 4  byte for byte equal (side by side, after the make ended)
==================== ========================================================

The 24 bytes of the grade's first run lie in two places that look like the
block's per-master instance headers and their hash table (two headers
created in the other order); cells, nets, orientations and locations
(DEF) are equal, and so is the DEF of the clock tree stage run on it (its
``4_cts.odb`` differs from the make's in 31 bytes of the same kind). That
is a second, smaller run-to-run difference in the placement stage, outside
the mirroring; what makes it was not found. It did not reach the DEF here:
global route run on that clock tree database (8 threads) gave a DEF and
route guides equal to the make's, with 41 bytes of the database file
different. Detailed route was not run on it.

The clock tree stage run again on the make's ``3_place.odb`` (8 threads,
while the make ran) gave a byte for byte equal ``4_cts.odb`` and
``4_cts.sdc``. The earlier scratch chain from the equal placement
(``make views`` at 0b0e310) is byte for byte equal to this make's
``3_place``, ``4_cts``, ``5_1_grt``, ``5_route`` and ``6_final``
databases.

What it means for the release: ``tarija_gpm`` keeps its released layout
with the ordered step. For the grade the ordered step gives the placement
of the make of 2026-12-24, which rebuilt release 1.2's views (``rebuilt``
5 of 5 at the grade; section "Release run at 4d3dae5"), so it keeps the
grade's released layout too. ``optimize_mirroring`` gave that placement in
two of the five runs from one floorplan database.

Release run at 4d3dae5
----------------------

``make signoff THREADS=8 RELEASE=1`` from an empty build at commit 4d3dae5,
in a fresh clone (``/var/cache/tarija_gpm/rel13f``, its ``build`` a link to
an empty folder), started at 02:42 on 2026-12-24. It ended at 06:47, after
4 h 04 min, and ``make`` exited 0. The memory slots held at most two heavy
jobs at a time: the grade's sign-off waited 90 s for a slot and
``tarija_gpm_eco1``'s 1,245 s. The memory log's highest reading was 35.8 GB
of 47 GB (05:46). From 02:50 to 03:55 the scratch runs of section
"Placement made repeatable" ran beside it (up to 8 more threads and about
8 GB); from 06:11 a run of ``.ci/run`` at 3f87333 did.

Sign-off lines (each with ``--release``)::

    SIGNOFF PASS tarija_gpm: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz_eco1: 31 passed; not applicable: lock, antenna, levels

At every level ``rebuilt`` passed 5 of 5 and ``record`` 16 of 16, and at
both ECO levels ``frozen`` passed 7 of 7. ``lock`` was not applicable:
the clone stood outside the folder that holds the reference copy of the
locked limits, so nothing was compared. The locked files did not change
after 4d3dae5; ``signoff run signoff/LEVEL.toml --only lock`` from the
main checkout at 3f87333 gave ``PASS lock`` at all four levels (3, 3, 2
and 2 items).

Figures, equal to the committed rows at the precision printed::

    tarija_gpm:              setup_slack_ns=0.016906 hold_slack_ns=0.009989 power_mw=67.788 cell_area_um2=11593
    tarija_gpm_1300mhz:      setup_slack_ns=0.006679 hold_slack_ns=0.005377 power_mw=76.532 cell_area_um2=11774
    tarija_gpm_eco1:         setup_slack_ns=0.01401  hold_slack_ns=0.008792 power_mw=67.807 cell_area_um2=11599
    tarija_gpm_1300mhz_eco1: setup_slack_ns=0.006679 hold_slack_ns=0.00456  power_mw=76.551 cell_area_um2=11780

The grade's base ECO round stopped once on DRT-1231 at
``g_lane[2].u_lane.orgw2[16]$_DFF_P_/SE`` and passed on its second attempt
with 318 hold buffers (93,216 cells), as in release 1.2's runs. No round of
the functional ECO stopped on DRT-1231. ``res_ready``: ``tarija_gpm_eco1``
+16.9 ps before routing and +14.0 ps at sign-off; the grade's ECO level
+27.0 and +9.3 ps, as before. Each level's own scripts passed (clock check
at SS and FF, Vt mix, LEF pin check, views at an integrating level with its
self-test), and the RTL's checks at the end passed for the released and the
patched RTL (four-state reset, freeze check of 12 runs, lane token proof).

The grade's placement in this run is the one that ``flow/mirror.tcl``
gives (section "Placement made repeatable"). Its routed picture, drawn from
this run's ``6_eco.odb`` by ``flow/image.tcl``, is byte for byte equal to
the committed ``runs/img/grade_route.png``, so no picture changes.

The earlier scratch chains' base ECO rounds (section "Release run at
3ca7601") read ``build/signoff/tarija_gpm_1300mhz/parasitics`` relative
to the checkout, which held sign-off output of another layout; in a make
from an empty build that folder does not yet exist when the round runs.
``flow/eco.tcl`` now reads only its start stage's extraction (3f87333), as
every make from an empty build did. Run at 3f87333 on this make's
``6_final.odb`` with the pin list of its first attempt (the last attempt
alone, 8 threads), the grade's base ECO round inserted 318 hold buffers and
wrote a ``6_eco.odb`` and ``6_eco.sdc`` byte for byte equal to this make's.

Release run at 835554c
----------------------

``make signoff THREADS=8 RELEASE=1`` from an empty build at commit 835554c,
in a fresh clone under the same parent folder as the main checkout
(``/work/rel14``, its ``build`` a link to an empty folder under
``/var/cache``), started at 07:28 on 2026-12-24. It ended at 11:17, after
3 h 50 min (13,786 s), and ``make`` exited 0. Nothing else ran beside it
but a memory log and a few ``cmp`` runs on its databases. The grade's
sign-off waited 75 s for a memory slot and ``tarija_gpm_eco1``'s 1,125 s.
The memory log's highest reading was 33.7 GB of 47 GB (09:47).

This is the first make from an empty build with the flow as it now stands:
placement mirrors cells in the database's order (``flow/mirror.tcl``,
ccbbd58), and the base ECO round reads only its start stage's extraction
(``flow/eco.tcl``, 3f87333). The commits after 3f87333 change only records
and the README.

Sign-off lines (each with ``--release``)::

    SIGNOFF PASS tarija_gpm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tarija_gpm_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS tarija_gpm_1300mhz_eco1: 32 passed; not applicable: antenna, levels

At every level ``rebuilt`` passed 5 of 5, ``record`` 16 of 16 and ``lock``
(3, 3, 2 and 2 items; judged this time, since the clone stood beside the
reference copy of the locked limits), and at both ECO levels ``frozen``
passed 7 of 7 and ``goals`` 4 of 4. Each level's own scripts passed (scan
shift through the nine chains, clock check at SS and FF, Vt mix, floorplan
check, LEF pin check with its self-test, views at an integrating level with
its self-test), and the RTL's checks at the end passed for the released and
the patched RTL (four-state reset, freeze check of 12 runs, lane token
proof).

Figures, equal to the committed rows at the precision printed::

    tarija_gpm:              setup_slack_ns=0.016906 hold_slack_ns=0.009989 power_mw=67.788 cell_area_um2=11593
    tarija_gpm_1300mhz:      setup_slack_ns=0.006679 hold_slack_ns=0.005377 power_mw=76.532 cell_area_um2=11774
    tarija_gpm_eco1:         setup_slack_ns=0.01401  hold_slack_ns=0.008792 power_mw=67.807 cell_area_um2=11599
    tarija_gpm_1300mhz_eco1: setup_slack_ns=0.006679 hold_slack_ns=0.00456  power_mw=76.551 cell_area_um2=11780

Databases compared with ``cmp`` against the make at 4d3dae5: at both base
levels ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``6_final.odb`` and ``6_eco.odb``, and at both ECO levels
``6_eco.odb``, are byte for byte equal. The grade's placement is thus
byte for byte the make at 4d3dae5's in four of the five ordered placement
runs so far (the fifth equal in DEF, section "Placement made repeatable").
Since the routed databases are equal, the committed layout pictures stand
for this run too.

The grade's base ECO round stopped once on DRT-1231 at
``g_lane[2].u_lane.orgw2[16]$_DFF_P_/SE`` and passed on its second attempt
with 318 hold buffers, as in every clean build since release 1.2. No round
of the functional ECO stopped on DRT-1231 at either level. ``res_ready``
(``scripts/res_ready.tcl``): ``tarija_gpm_eco1`` +16.9 ps on the base,
+16.9 ps with the patch placed, +14.0 ps at sign-off; the grade's ECO level
+27.4, +27.0 and +9.3 ps; neither level's ``res_ready`` nets gain a pin.
