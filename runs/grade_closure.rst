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
