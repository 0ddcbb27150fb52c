Clock structure
===============

The last whole sign-off run failed ``clocks`` (port-register skew 65.1 ps
against 42.1 ps, 122 ps of clock slew at TT) and the project's own clock
check (441 ps of insertion delay against 350 ps). The tree builder clocked
the RTL's 20 clock gates at 160 to 266 ps, built four or five levels below
each gate, and padded every ungated flop to match. The ECO then buffered long
clock nets, which moved the port registers and left the slew.

Cause and fix
-------------

The depth below the gates was the cause, so the gates moved down to the
leaves. Every flop now hangs on a leaf cell at the centre of its group: a
clone of its gate (ICGx4) or a BUFx6f where it is ungated. The tree builder
builds only the root nets, over about 540 leaf cells. The SRAMs get a BUFx6f
each at leaf depth, and the port registers are grouped apart and balanced
after the tree (a BUFx4f ahead of early leaves, then leaf sizes). The plan's
Clock structure section gives the structure and its budget. The ECO no longer
buffers clock nets.

We compared structures by building the tree alone on one saved placement of
the frozen RTL (``3_place.odb`` of the lane-window run), then running the
project's clock check on it (flop arrivals at SS, parasitics estimated from
placement, in ps; spread is the worst port register from the mean):

===== ============================================== ===== ====== ===== ===== ======
run   leaf level and tree                            min   median p95   max   spread
===== ============================================== ===== ====== ===== ===== ======
old   gate clones of about 370 flops, trees below    264   316    329   366   56
A     leaves of 16, no size limit                    234   292    306   359   66
B     leaves of 24, no size limit                    251   296    322   344   46
D     leaves of 24 within 20 um                      239   294    308   318   26
E     leaves of 16 within 15 um                      230   290    304   313   20
F     D with a BUFx12 root                           240   295    310   319   26
L     D, root at the pin, clock nets cut at 60 um    232   291    324   345   41
M     D, clock nets cut at 60 um                     241   292    314   325   33
Q     D, port registers grouped apart                229   294    308   318   28
P     Q, port leaves sized                           229   295    308   317   28
R     Q, early port leaves delayed, then sized       229   295    308   317   15
===== ============================================== ===== ====== ===== ===== ======

* Without a size limit a group could span the die (the core reset
  synchronizer shared a BUFx6f with flops 60 um away, 210 ps of slew).
* Leaves of 16 gave the lowest arrivals but 616 clones and an SRAM at 329 ps.
  Leaves of 24 within 20 um were taken.
* The root buffer at the pin and the 60 um cut on clock nets both added depth
  to some branches and made the spread worse. The tree builder's own nets
  reach 100 um, but their slew stays within 45 ps at SS with BUFx16f drivers.
* A buffer leaf is about 35 ps faster than a gate clone leaf, so the mostly
  ungated port registers came early, the reference stream's by 14 ps on
  average. Sizing alone moved them a few ps. A BUFx4f ahead of each leaf
  more than 12 ps early, then sizing, brought all 923 within 15 ps.
* Run R let one full leaf take a BUFx2, with 98 ps of slew at SS. The flow now
  rejects a size whose registers see more than 60 ps at SS.

Tree stage with repair
----------------------

The flow's tree stage (``flow/cts.tcl``) in the clean ``make signoff`` run
at commit 551d3a8 (8 threads, its own placement of the frozen RTL), against
the tree stage of the gate-clone run (record Clock gate clones and the denser power grid),
the last one built with the old structure that has these figures. The clock
check is the project's ``scripts/clock_check.tcl`` on ``4_cts.odb`` at SS
with parasitics estimated from placement:

=============================== =============== ===============
figure                          gate clones     clean run
=============================== =============== ===============
latest flop (ps)                404.7           314.0
clock gate, latest (ps)         267.1           282.1
SRAM clock pin, latest (ps)     399.3           254.3
flop arrivals min / median /    \-              243.8 / 295.8 /
p95 (ps)                                        307.4
port register spread (ps)       55.8            13.5
setup WNS after repair (ps)     -79.4           +4.6
hold WNS after repair (ps)      +8.8            +9.5
hold buffers                    3,525           1,877
leaf cells                      \-              432 gate clones,
                                                112 buffers
tree buffers (clk, ring_clk)    \-              73, 21
=============================== =============== ===============

The tree builder's own buffers are four or five deep on ``clk`` (three on
``ring_clk``). Before repair the worst path was again a clone's enable
(-143.1 ps at ``g_lane[3].u_lane.u_gate_data.u_icg_leaf5/ENA``): the clones
are clocked about 170 ps, not 300 ps, after the root, so an enable has the
cycle less that difference. Design repair buffered the enable nets and
timing repair met setup with 40 buffers and 66 resized cells.

Hold buffers fell by 1,648: the registers now lie within 70 ps of one
another (244 to 314 ps) where the old tree spread them over 140 ps, and the
scan paths between neighbouring registers need far less padding.

The routed figures of the same run are in the record The clean run.
