Speed grade closure
===================

The 1.30 GHz grade, ``tarija_gpm_1300mhz``, built by the project's flow at
769 ps from release 1.1's RTL, outline, pins, SRAM placement and power grid.
Each lever of the specification's speed grade section is judged at
placement and global route against a run without it. All runs use 8
threads unless named otherwise; the stage lines are the flow's own
(``build/tarija_gpm_1300mhz/reports/*.summary``), with placement or global
route parasitics, so they are estimates and not sign-off's figures.

Run 1: the grade with SLVT lane flops and SLVT in repair
--------------------------------------------------------

Commit 08a8999 (the grade's setup: 769 ps, ``slvt_flops g_lane*``; repair
may use LVT and SLVT as in release 1.1). Synthesis at 769 ps gave 88,417
cells (release 1.1: 88,409 at 842 ps). The floorplan stage's lines::

    scan: 9117 flops replaced by scan flops
    scan: 6012 flops swapped to SLVT

Stage lines::

    2_floorplan setup_wns_ps -18537.8 ... slvt_cells 6012 logic_cells 88409 slvt_pct 6.80
    3_place setup_wns_ps 6.0 setup_tns_ps 0.0 hold_wns_ps -3.8 area_um2 16798.6 utilization_pct 53.0 slvt_cells 6046 logic_cells 88752 slvt_pct 6.81
    4_cts setup_wns_ps 3.0 setup_tns_ps 0.0 hold_wns_ps 8.7 area_um2 17333.8 utilization_pct 54.6 slvt_cells 6347 logic_cells 92618 slvt_pct 6.85
    5_1_grt_before_repair setup_wns_ps -42.1 setup_tns_ps -5800.5 hold_wns_ps 3.5 ... slvt_pct 6.85
    5_1_grt setup_wns_ps -5.1 setup_tns_ps -13.8 hold_wns_ps 0.6 area_um2 17356.7 utilization_pct 54.7 slvt_cells 7000 logic_cells 92838 slvt_pct 7.54
    5_route setup_wns_ps -8.4 setup_tns_ps -8.4 hold_wns_ps -6.5 area_um2 17356.7 utilization_pct 54.7 slvt_cells 7000 logic_cells 92838 slvt_pct 7.54

Global route had no overflow (M2 51.3%, M3 34.1%, M4 27.0% of resources).
Its repair::

    [INFO RSZ-0094] Found 419 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 144 buffers.
    [INFO RSZ-0051] Resized 757 instances: 76 up, 0 up match, 0 down, 681 VT
    [INFO RSZ-0032] Inserted 109 hold buffers.

The worst endpoints after the global-route repair are lane sums (-5.1 ps,
``phase_x0`` to ``hsum1``), and ``res_ready`` to the skid entries is at
-1.4 ps: the class that the speed grade report named as the hardest closes
with the levers, so the RTL stays release 1.1's. Detailed routing ended
with 0 violations.

Run 2: without SLVT lane flops (lever 1 left out)
-------------------------------------------------

The same commit in a separate checkout with ``slvt_flops {}`` in the
grade's setup and the same synthesized netlist, 4 threads, to global route.
It is the "before" of the first lever.

==================================== ============== ==============
stage (flow estimate, ps)            without SLVT   with SLVT
                                     lane flops     lane flops
                                     (run 2)        (run 1)
==================================== ============== ==============
placement setup WNS                  +5.2           +6.0
clock tree setup WNS                 +3.7           +3.0
global route, before repair          -38.9          -42.1
endpoints that repair took on        515            419
cells resized by repair (to SLVT)    1,638 (1,427)  757 (681)
global route, after repair           -9.8           -5.1
SLVT share after global route        2.26%          7.54%
==================================== ============== ==============

The SLVT flops take 96 endpoints off the repair's list and halve its Vt
swaps, and leave global route 4.7 ps better; the worst path before repair
is in both runs a weighted sum (``wgt5`` to ``wsum6``), whose placement
differs between the runs. Both stay far under the 28% cap.

Run 1, continued: routing, ECO and sign-off
-------------------------------------------

Detailed routing ended with no violation, at -8.4 ps setup and -6.5 ps hold
in the flow's own estimate. The ECO round (repair on the routed database,
``flow/eco.tcl``) started from the final stage's extraction::

    eco_before setup_wns_ps -8.4 setup_tns_ps -8.4 hold_wns_ps -6.5 ... slvt_pct 7.54
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0046] Found 307 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 318 hold buffers.
    eco: 381 cells added or resized, 690 nets to route again

Its first attempt failed in detailed routing, a failed run of this record::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.orgw2\[16\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 46 DRT-1231

The pin is a scan enable of a lane flop that the ECO did not touch; a hold
buffer legalized beside it. The ECO stage now runs again when this happens,
with the nets of the named pins routed afresh (commit 36fb5e8, ``make``
runs up to three attempts). The second attempt, with the same edits::

    eco: net net7218 of the unreachable pin g_lane\[2\].u_lane.orgw2\[16\]$_DFF_P_/SE is routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco setup_wns_ps 73.6 setup_tns_ps 0.0 hold_wns_ps -28.0 area_um2 17392.0 utilization_pct 54.8 slvt_cells 7001 logic_cells 93216 slvt_pct 7.51

(The ECO's own closing line is from global-route parasitics and is not a
timing figure.) ``make signoff-level DESIGN=tarija_gpm_1300mhz RECORD=1`` on
that database (commit 36fb5e8 with the views uncommitted)::

    PASS  slack        45 of 45 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 460 s
    FAIL  power        3 of 4 items passed, 402 s
          fail period/clk: the workload test=workload runs clk at 0.842 ns, and the mode func signs it off at 0.769 ns; pass the bench that period in power.workload
    figures: ... period_ns=0.769 setup_slack_ns=0.006679 hold_slack_ns=0.005377 ...
    SIGNOFF FAIL tarija_gpm_1300mhz (not signed off): 27 passed; failed: power, ir, rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed because the grade's views were not yet committed, and
``power`` and ``ir`` because the workload ran at the bench's default period.
The configuration now runs the workload with ``+period_ns=0.769``, and
``signoff run signoff/tarija_gpm_1300mhz.toml --only power,ir,rebuilt
--record`` on the same database passed all three (power 76.5 mW, drop
0.77%). The project's checks in the same run passed: clock check at SS and
FF, Vt mix 7.51%, scan shift through nine chains, floorplan check, LEF pin
check and its self-test, the views at an integrating level (494 ports
within 0.53 ps at both corners) and their self-test.

===================================== ============== ==============
figure                                release 1.1    grade, run 1
                                      at 842 ps      at 769 ps
===================================== ============== ==============
setup slack at SS, sign-off (ps)      +16.9          +6.7
hold slack at FF, sign-off (ps)       +10.0          +5.4
worst class at 769 ps (ps)            -56.1          met
placed cells                          91,368         93,216
SLVT share                            0.39%          7.51%
latest flop / SRAM clock (ps, SS)     296.5 / 241.2  290.3 / 244.9
mean flop arrival SS / FF (ps)        255.3 / 157.9  251.7 / 155.7
port register spread (ps)             16.9           14.4
clock-pin slew at TT (ps)             51.6           58.3
power at TT (mW)                      67.8           76.5
===================================== ============== ==============

The third lever, placement of the lane sums, was not needed, and the RTL
is release 1.1's: no class of the speed grade report was left failing by
the first two levers.

Layout picture: ``runs/img/grade_route.png`` (``flow/image.tcl`` on this
run's ``6_eco.odb``).

.. image:: img/grade_route.png
   :width: 600

Clock check against a shifted tree
----------------------------------

``make -f scripts/checks.mk check-clock-selftest DESIGN=tarija_gpm_1300mhz``
on run 1's ``6_eco.odb`` (commit 63e0beb). The self-test reads the same
database with every clock buffer and inverter of the tree swapped to SLVT in
the session, which is the tree that the specification forbids; the mean
arrival moves 32.3 ps earlier at SS and the check fails, and it passes again
with a window of 100 ps::

    clock: mean flop arrival 251.7 ps at SS, release 1.1 255.3 ps, difference -3.6 ps, limit 10 ps: PASS
    clock: spoil slvt_tree, 260 clock buffers and inverters swapped to SLVT
    clock: mean flop arrival 223.0 ps at SS, release 1.1 255.3 ps, difference -32.3 ps, limit 10 ps: FAIL
    CLOCK CHECK FAIL
    CLOCK CHECK SELFTEST PASS: a 1 ps cap, a 0 ps spread limit and a tree shifted by SLVT buffers fail, wide limits pass

On release 1.1's database the same spoil gave 226.2 ps against 255.3 ps
(-29.1 ps) at SS. The self-test runs at SS only; ``make signoff`` runs the
check itself at SS and FF, not its self-test.
