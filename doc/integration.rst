Tarija-GPM integration notes
============================

Tarija-GPM is a hard block of the encoder core, one flat ASAP7 macro named
``tarija_gpm`` with its own clock tree, power grid and scan chains. The core
sees it through four valid/ready streams on ``clk`` (842 ps, or 769 ps for
the speed grade of the section Speed grade at 1.30 GHz), a byte-serial
register ring on ``ring_clk`` (10 ns), two asynchronous resets and nine scan
chains. The ports and transfer rules are specified in the Tarija-GPM
interface document, and the function in the Tarija-GPM specification. These
notes give what the core needs to place, power, clock, time and test the
block.

The block is signed off (release 1.1). Every figure below comes from the
release run, the clean ``make signoff`` at commit 4796abc (run record The
clean run), or from the views and the abstract that it built, unless its
section says otherwise. Power and static drop rest on the typical-only SRAM
model and are estimates.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/tarija_gpm/views/``, beside the GDS that the ECO stage streams. The
abstract and the four timing models are also committed under ``views/``, and
sign-off checks that they equal the built ones.

======================= =============================== ==========================================
view                    file                            content
======================= =============================== ==========================================
layout                  ``../6_eco.gds``                the routed block with the cell layouts
abstract                ``tarija_gpm.lef``              outline, signal pins on M4 and M5, supply
                                                        pins on M8 and M9, M1 to M7 obstructed
timing models, SS       ``tarija_gpm_SS_max.lib``,      0.63 V, 100 C, functional mode, late
                        ``tarija_gpm_SS_min.lib``       and early paths
timing models, FF       ``tarija_gpm_FF_max.lib``,      0.77 V, 0 C, functional mode, late
                        ``tarija_gpm_FF_min.lib``       and early paths
netlist                 ``tarija_gpm.v``                final netlist, no fill, decap or tap cells
parasitics              ``tarija_gpm_SS.spef``,         extracted from the routed block, one set of
                        ``tarija_gpm_FF.spef``          rules for both corners
constraints             ``tarija_gpm_func.sdc``,        each mode's constraints as the timer holds
                        ``tarija_gpm_shift.sdc``        them at SS
======================= =============================== ==========================================

Timing models
~~~~~~~~~~~~~

Each corner has a late model (``_max``) and an early model (``_min``). Both
hold the block's own timing at that corner, as sign-off times it: the
extracted parasitics, the specification's 5% OCV on cells and wires (10% on
the SRAMs, whose Liberty view is typical only), the specification's driver
on every input and 4 fF on every output. The setup and hold arcs of an input
are the same in both models. A clock-to-output arc gives the latest path in
the late model and the earliest in the early one. The core reads a corner
as follows, with propagated clocks, and gives the models no derate of its
own, because their arcs already carry the block's:

::

   read_liberty -max tarija_gpm_SS_max.lib
   read_liberty -min tarija_gpm_SS_min.lib
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */tarija_gpm]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */tarija_gpm]

``write_timing_model`` gives the pins, their capacitance and the list of
arcs. Its values are nominal, counted from an ideal edge on the clock pin,
with one clock-to-output value for both kinds of path, so ``make views``
replaces every value with one measured on the routed block
(``flow/views_model.tcl``). An arc counts from the arrival at the pin that a
timer computes for the specification's driver (``BUFx4_ASAP7_75t_R``) into
the pin's capacitance in the model (``flow/views_pins.tcl``). A core that
drives a pin differently moves that arrival by its own timing, while the
arcs keep the slew at the pin that the specification's driver gives.

* Setup and hold arcs are scalar. The clock-to-output tables follow the load
  and meet the measured delay at 4 fF plus the pin's own capacitance.
* The models carry no clock reconvergence credit, since a register of the
  core shares no clock path with the block's registers. The block's own
  port slacks, which allow for it, meet the models' to within 0.5 ps, so no
  port path of the block has such a credit.
* ``rst_n`` and ``ring_rst_n`` have no arcs. Both are asserted
  asynchronously and released through the block's own synchronizers, and
  the functional constraints bound only the wire to them.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the
  earliest and the latest arrival at the block's registers, counted from
  the pin. OpenSTA uses them only with an ideal clock.

Outline and pins
----------------

The die is 255.42 x 131.76 um, which is also the area that the models give.
Signal pins are 0.024 um wide and reach 0.5 um into the block. Every signal
routes on M1 to M7 inside the block, so the abstract obstructs those layers
over the whole outline, and the core must reach the pins at the edge.

================================= ====== ===== ============ ======================
pins                              edge   layer count        position (um)
================================= ====== ===== ============ ======================
``ref_data[255:0]``               west   M4    256          y 3.42 to 128.36
``ref_valid``, ``ref_ready``      west   M4    2            y 65.63, 66.11
``org_valid``, ``org_ready``      north  M5    2            x 62.99, 63.71
``org_data[63:0]``                north  M5    64           x 64.43 to 109.69
``job_valid``, ``job_ready``      north  M5    2            x 122.03, 123.95
``job_data[63:0]``                north  M5    64           x 125.87 to 247.31
``res_valid``, ``res_ready``      east   M4    2            y 13.98, 15.56
``res_data[63:0]``                east   M4    64           y 17.15 to 117.80
``scan_en``, ``scan_mode``        south  M5    2            x 8.89, 12.35
``scan_in[8:0]``                  south  M5    9            x 15.85 to 43.64
``scan_out[8:0]``                 south  M5    9            x 47.10 to 74.89
``rst_n``, ``clk``                south  M5    2            x 125.48, 126.97
``ring_clk``, ``ring_rst_n``      south  M5    2            x 128.46, 129.95
``ring_in_valid``                 south  M5    1            x 193.12
``ring_in_data[7:0]``             south  M5    8            x 196.28 to 218.32
``ring_out_valid``                south  M5    1            x 221.48
``ring_out_data[7:0]``            south  M5    8            x 224.65 to 246.68
================================= ====== ===== ============ ======================

Power
-----

The block has one supply, ``VDD`` and ``VSS``, as pins on its top two layers.
M8 and M9 carry nothing else in the block.

===== ===== ========== ============ ========= ==================================
net   layer direction  straps       width     first and last strap, left or
                                                  lower edge (um)
===== ===== ========== ============ ========= ==================================
VDD   M9    vertical   12           1.6 um    x 7.76 to 245.36, pitch 21.6
VSS   M9    vertical   12           1.6 um    x 5.36 to 242.96, pitch 21.6
VDD   M8    horizontal 6            1.6 um    y 7.76 to 115.76, pitch 21.6
VSS   M8    horizontal 6            1.6 um    y 5.36 to 113.36, pitch 21.6
===== ===== ========== ============ ========= ==================================

The M9 straps run from y 2.15 to 129.61 and the M8 straps from x 2.16 to
253.26. The block's drop was measured with the supply fed at its M9 pins, so
the core's grid should land on the M9 straps.

Static drops of the core and the block add, so the block takes a share of
the core's budget. Its own limit is 3% of the supply on each rail, measured
from its M9 pins with every SRAM at 3 mW or more. The release run measured
0.70% (4.88 mV) on VDD and 0.65% (4.58 mV) on VSS, both estimates. The core must keep its own
drop to the block's pins within its budget less the 3% that the block is
held to.

The block draws 67.8 mW at TT on the sustained workload of the testbench
(``test=workload``, release run), of which the eight SRAMs take 26.6 mW and
the clock buffers and gates 7.3 mW (sums over the instances of sign-off's
power report). This is an estimate.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other, and each has its own
tree inside the block, rooted at its pin on the south edge. The port budgets
of the specification count from the mean arrival of ``clk`` at the block's
registers, and the ports are not retimed. The core must therefore clock its
own registers on these paths as late as the block's registers, which means
the core's tree must reach the block's ``clk`` pin earlier by the latency
below.

============================================= ========= ========= =========
arrival after the pin, with the               SS        TT        FF
specification's driver on the pin (ps)
============================================= ========= ========= =========
``clk``, mean over the block's registers      255.3     192.3     157.9
``clk``, reference register, early and late   234.3,    \-        144.9,
                                              276.3               170.9
``ring_clk``, mean over the block's registers 120.2     89.7      72.9
============================================= ========= ========= =========

The means are sign-off's, and the reference register is the one nearest the
mean at SS and FF, with its early and late arrival in the block's own timing
(``make views-top``). ``ring_clk`` has 10 ns of period to absorb any
mismatch. At SS the latest register is clocked 296.5 ps after the ``clk``
pin and the latest SRAM clock pin 241.2 ps, against the cap of 350 ps, and
the port registers lie within 16.9 ps of the mean (the project's clock
check), against the specification's 30 ps.

The timing models give the arrival at the registers from the pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``,
172.1 and 274.9 ps at SS and 110.1 and 175.4 ps at FF. They count from the
pin's own arrival, which the specification's driver puts at 19.6 to 21.6 ps
at SS.

Port timing
-----------

The specification budgets the functional mode as follows. Each interface has
the driver ``BUFx4_ASAP7_75t_R`` on its inputs and 4 fF on its outputs, and
each delay counts from the mean clock arrival above.

============================ ============ ===================
interface                    clock        input and output
                                          delay (ps)
============================ ============ ===================
job and result ports         ``clk``      340
original stream              ``clk``      380
reference stream             ``clk``      460
ring                         ``ring_clk`` 4,000
============================ ============ ===================

The release run timed the block's port paths twice at each corner (``make
views-top``): in the block's own timing, and at a top that holds only the
abstract and the two models of the corner, read as the section Timing
models says, under these budgets. The core's registers are virtual clocks at
the reference register's early and late arrival. Every check of a port with
a budget is compared, setup and hold, inputs and outputs. The target fails on
any check where a model's slack is more than 1 ps above the block's, and
lists every check where it is more than 10 ps below. A positive difference
below means that the model is ahead of the block (in ps).

====================== ========== =========== ========== ===========
model minus block (ps) SS largest SS smallest FF largest FF smallest
====================== ========== =========== ========== ===========
inputs, setup          +0.42      -0.45       +0.40      -0.31
inputs, hold           +0.09      -0.08       +0.10      -0.09
outputs, setup         +0.05      -0.05       +0.05      -0.05
outputs, hold          +0.05      -0.05       +0.05      -0.05
====================== ========== =========== ========== ===========

No check is listed as more than 10 ps behind the block. The worst slack of
each kind of port path, in the block and through the models:

=============================== ======== ======== ======== ========
worst port slack (ps)           block SS model SS block FF model FF
=============================== ======== ======== ======== ========
reference stream inputs, setup  54.72    54.75    200.05   200.05
reference stream inputs, hold   39.75    39.73    15.32    15.30
reference stream outputs, setup 123.06   123.08   226.46   226.47
reference stream outputs, hold  187.87   187.87   105.69   105.68
original stream inputs, setup   146.86   146.83   282.02   281.94
original stream inputs, hold    54.48    54.54    18.61    18.68
original stream outputs, setup  266.49   266.48   349.34   349.37
original stream outputs, hold   131.88   131.87   69.05    69.08
job port inputs, setup          59.09    59.07    219.64   219.74
job port inputs, hold           57.58    57.60    20.07    20.03
job port outputs, setup         313.67   313.68   393.06   393.07
job port outputs, hold          124.68   124.67   64.74    64.78
result port inputs, setup       16.91    17.33    195.80   195.81
result port inputs, hold        99.87    99.82    54.34    54.35
result port outputs, setup      191.11   191.08   315.42   315.47
result port outputs, hold       94.71    94.67    44.86    44.88
ring inputs, setup              5624.03  5623.58  5782.23  5782.20
ring inputs, hold               30.74    30.76    10.31    10.32
ring outputs, setup             5783.25  5783.20  5868.92  5868.94
ring outputs, hold              88.62    88.62    40.31    40.29
scan inputs, setup              132.33   132.26   230.37   230.39
scan inputs, hold               51.67    51.73    20.15    20.14
scan outputs, setup             68.90    68.88    205.91   205.87
scan outputs, hold              158.22   158.17   81.11    81.08
=============================== ======== ======== ======== ========

The scan ports have the functional mode's budget of half a core cycle, and
``scan_in[8]`` and ``scan_out[8]``, on the ring's chain, the ring's. The
shift mode's own budget (4 ns) is not compared here. The models hold the
functional mode only.

Speed grade at 1.30 GHz
-----------------------

``tarija_gpm_1300mhz`` is the same block closed at 769 ps for cores binned
at 1.30 GHz: the same RTL, ports, transfer rules, outline, pins, SRAM
placement and power grid, and the module name ``tarija_gpm``. It drops into
the floorplan of release 1.1 unchanged: its abstract
``views/tarija_gpm_1300mhz.lef`` has release 1.1's outline and pins (the
project's LEF pin check). Its views carry the level's name
(``tarija_gpm_1300mhz_SS_max.lib`` and so on, built into
``build/tarija_gpm_1300mhz/views/``), and their cell is ``tarija_gpm``, so a
core reads one grade's models or the other's, not both. Every figure in this
section is from the release run of 1.2 (run record The clean run, Release
1.2).

Clock latency. The port budgets are release 1.1's in picoseconds and count
from the mean ``clk`` arrival, which the grade keeps within 10 ps of release
1.1's, so the core's tree needs no change:

============================================= ========= ========= =========
arrival after the pin, with the               SS        TT        FF
specification's driver on the pin (ps)
============================================= ========= ========= =========
``clk``, mean over the block's registers      251.7     189.7     155.7
``clk``, release 1.1                          255.3     192.3     157.9
``ring_clk``, mean over the block's registers 119.3     89.2      72.7
============================================= ========= ========= =========

The means are sign-off's. The project's clock check gives the mean flop
arrival, midway between early and late, as 251.7 ps at SS and 155.7 ps at FF,
3.6 and 2.2 ps before release 1.1's. At SS the latest register is clocked
290.3 ps after the ``clk`` pin and the latest SRAM clock pin 244.9 ps, and
the port registers lie within 14.4 ps of the mean. The models' clock tree
arcs on ``clk`` are 152.7 and 269.1 ps at SS and 98.3 and 174.9 ps at FF.

Port timing. The budgets of the section Port timing hold unchanged; only the
period is shorter, so every setup margin is about 73 ps smaller. The models
bound the block as release 1.1's do (``make views-top`` on the grade):

====================== ========== =========== ========== ===========
model minus block (ps) SS largest SS smallest FF largest FF smallest
====================== ========== =========== ========== ===========
inputs, setup          +0.53      -0.44       +0.48      -0.47
inputs, hold           +0.10      -0.09       +0.09      -0.09
outputs, setup         +0.05      -0.04       +0.05      -0.05
outputs, hold          +0.05      -0.05       +0.05      -0.05
====================== ========== =========== ========== ===========

=============================== ======== ======== ======== ========
worst port slack (ps)           block SS model SS block FF model FF
=============================== ======== ======== ======== ========
reference stream inputs, setup  52.20    52.18    156.92   156.95
reference stream inputs, hold   48.65    48.67    14.02    14.08
reference stream outputs, setup 74.87    74.86    163.68   163.73
reference stream outputs, hold  167.95   167.92   96.64    96.63
original stream inputs, setup   95.63    95.60    223.59   223.60
original stream inputs, hold    58.84    58.92    21.25    21.28
original stream outputs, setup  176.10   176.06   266.42   266.43
original stream outputs, hold   143.16   143.12   77.00    77.03
job port inputs, setup          82.44    82.46    201.46   201.50
job port inputs, hold           28.01    28.06    6.16     6.22
job port outputs, setup         217.04   217.06   308.60   308.63
job port outputs, hold          144.22   144.22   74.83    74.83
result port inputs, setup       27.40    27.38    155.48   155.57
result port inputs, hold        81.26    81.22    49.33    49.36
result port outputs, setup      87.57    87.56    234.74   234.73
result port outputs, hold       96.82    96.82    45.15    45.13
ring inputs, setup              5633.03  5633.56  5790.25  5790.31
ring inputs, hold               34.76    34.78    13.59    13.59
ring outputs, setup             5785.02  5785.06  5871.60  5871.63
ring outputs, hold              103.48   103.52   48.91    48.93
scan inputs, setup              128.13   128.08   208.79   208.77
scan inputs, hold               5.38     5.42     5.50     5.53
scan outputs, setup             54.76    54.76    175.13   175.13
scan outputs, hold              118.05   118.02   58.20    58.23
=============================== ======== ======== ======== ========

Power and Vt. The grade draws 76.5 mW at TT on the sustained workload with
``clk`` at 769 ps (release 1.1: 67.8 mW at 842 ps), of which the SRAMs take
29.0 mW and the clock buffers and gates 8.1 mW (sign-off's power figures),
and its static drop is 0.77% (5.36 mV) at the worst rail; both are estimates
on the typical-only SRAM model. 7,001 of its 93,216 logic cells are SLVT
(7.51%, against the cap of 28%): the 6,012 lane pipeline flops and the cells
that timing repair chose. The clock tree is LVT, as in release 1.1.

Weight-clamp flag (release 1.3)
-------------------------------

Release 1.3 adds two ECO levels, ``tarija_gpm_eco1`` and
``tarija_gpm_1300mhz_eco1``. Each is its base level (``tarija_gpm`` at
842 ps, ``tarija_gpm_1300mhz`` at 769 ps) with the clamp flag in bit 63 of
every result, as the specification (section Result) and the interface
document (section Result word) give it. A core that wants the flag takes an
ECO level, and a core that does not can keep the release 1.2 level, whose
bit 63 stays zero.

The ECO levels keep everything else that the core sees: the module name
``tarija_gpm``, ports, transfer rules, port budgets, outline, pins, power
grid and clock tree. Each ECO level's clock figures are held to the same
limits as its base level, including the mean ``clk`` arrival within 10 ps of
release 1.1's, so that the core's tree needs no change. The views carry the
level's name and are built into ``build/LEVEL/views/``:

=========================== ================================ ==============================================
level                       abstract                         timing models
=========================== ================================ ==============================================
``tarija_gpm_eco1``         ``tarija_gpm_eco1.lef``          ``tarija_gpm_eco1_SS_max.lib``, ``_SS_min``,
                                                             ``_FF_max``, ``_FF_min``
``tarija_gpm_1300mhz_eco1`` ``tarija_gpm_1300mhz_eco1.lef``  ``tarija_gpm_1300mhz_eco1_SS_max.lib``,
                                                             ``_SS_min``, ``_FF_max``, ``_FF_min``
=========================== ================================ ==============================================

``make views-commit`` copies the abstract and models to ``views/`` as for
the other levels, and sign-off compares them with the built ones. Their cell
is ``tarija_gpm``, so a core reads the views of one level only. The abstract of an ECO level equals its base level's, because
the ECO moves no pin and changes no outline, so the core's floorplan stays as
it is. The project's LEF pin check compares it with release 1.1's abstract.

In the models of the base levels ``res_data[63]`` is tied and has no arc. In
the models of the ECO levels it is a timed output with a clock-to-output arc
from ``clk``, like the other result bits, and it has the result port's
budget of 340 ps. The core must therefore time it with the rest of
``res_data``. The models are built and checked against the block as for the
other levels (section Timing models).

Streams
-------

A transfer happens on a rising ``clk`` edge with valid and ready both high,
and a source keeps valid and data stable until then. Every ready and valid
output of the block comes from a register. The three input streams are
independent. A job's beats may come before its descriptor, and no source may
wait for a result, or for a transfer on another stream, before offering a
descriptor or a beat.

``res_ready`` must be high whenever the receiver has room, and must not wait
for ``res_valid``. While it is low the whole search is frozen, so a receiver
that waits for a result hangs the block.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock, so the logic behind each sees at least two
cycles of reset however short the pulse, provided the clock runs. At
power-up the core asserts both with both clocks running, releases
``ring_rst_n`` and then ``rst_n``. ``job_ready`` rises only once the ring side
has sent the control register to the core after the core reset, so it also
waits for the ring to be out of reset. The testbench allows 100 ``ring_clk``
cycles for this after power-up.

============== ========================================= =========================================
reset alone    effect                                    what keeps working
============== ========================================= =========================================
``rst_n``      ``job_ready``, ``org_ready``,             The ring passes frames. STATUS reads
               ``ref_ready`` and ``res_valid`` low from  only the core-in-reset bit, and JOBS,
               the moment it is asserted. Jobs in        HOLDS and CLAMPS read 0. A write to CTRL
               flight, buffered beats and results not    is kept and sent to the core after the
               yet transferred are lost. Counters and    reset.
               the sticky error return to zero.
``ring_rst_n`` ``ring_out_valid`` low, incoming frames   The core keeps working and its counters
               dropped, CTRL back to its default (job    keep counting. After release the ring
               accept on).                               sends CTRL to the core again. It gates
                                                         only ``job_ready``, so it takes effect
                                                         between jobs.
============== ========================================= =========================================

After a core reset the stream sources must discard every remaining beat of
the lost jobs. The first beat that the block accepts on each stream is beat
0 of the first new job. After a ring reset the ring node drops the bytes of
its first ``ring_clk`` edges, and the first valid byte after them must be byte
0 of a frame (specification, section Resets). The testbench resets each
domain alone in mid-traffic (``test=core_reset``, ``test=ring_reset``).

Register ring
-------------

The ring is byte-serial on ``ring_clk``. A frame is six bytes on six
consecutive cycles with ``ring_in_valid`` high, and each byte leaves on
``ring_out_data`` one ``ring_clk`` cycle after it arrives. A gap in the valid
ends a frame, and frames may also follow each other with no gap
(specification, section Register ring).

==== =========================================================
byte content
==== =========================================================
0    [7] acknowledge, [6:0] hop count
1    [7] write, [6:4] zero, [3:0] register address
2-5  data, least significant byte first
==== =========================================================

The block services a frame whose hop count is zero and whose acknowledge bit
is clear. It sets the acknowledge bit and performs the write, or puts the
read data into bytes 2 to 5. A frame with the acknowledge bit clear and a
nonzero count leaves with the count decremented, and an acknowledged frame
passes unchanged. A frame cut short performs no write.

====== ======= ====== ==========================================================
name   address reset  content
====== ======= ====== ==========================================================
CTRL   0x0     0x1    RW, [0] job accept enable
STATUS 0x1     0x0    RO, [0] busy, [1] core in reset, [2] weight error (sticky)
JOBS   0x2     0x0    RO, jobs whose second result has been transferred
HOLDS  0x3     0x0    RO, ``clk`` cycles with the hold asserted
CLAMPS 0x4     0x0    RO, weights above 8 that were clamped
====== ======= ====== ==========================================================

Other addresses read 0 and ignore writes. Counters are 32 bits and wrap.

To drain the block, write job accept 0, wait 14 ``ring_clk`` cycles after the
write's last byte, and read STATUS until busy is 0. Beats that the block took
ahead of a descriptor that job accept now holds back keep busy at 1 until job
accept is set again.

Scan
----

The block has nine scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``, each ordered by placement. ``scan_mode`` is held high for
the whole test. It hands both reset pins straight to the logic, past the
synchronizers, and lets ``scan_en`` drive the test input of every clock gate.
``scan_en`` is high while the chains shift. Shift runs at 100 MHz, with both
clocks at 10 ns, and the shift constraints give each scan port 4 ns of
external delay. In the functional mode both ``scan_en`` and ``scan_mode`` are
low.

===== ============ ======= =================
chain clock        flops   ``scan_out``
===== ============ ======= =================
0-2   ``clk``      1,123   inverted
3     ``clk``      1,124   true
4-6   ``clk``      1,123   inverted
7     ``clk``      1,124   true
8     ``ring_clk`` 131     inverted
===== ============ ======= =================

The ASAP7 scan flop has only an inverted output, so a chain inverts at every
stage, and its output polarity follows from its length and the inverters
between stages. The lengths and polarities are those of the scan shift check
in the release run, which shifted patterns through all nine chains. Seven flops are not in any chain: the four stages of the two reset
synchronizers and the three stream ready registers, all with asynchronous
resets. Only the shift mode is constrained. Capture was not timed as a mode
of its own.

At the ECO levels the nine flops of the clamp flag join chains 0 to 7, and
chain 8 is unchanged. Their lengths and polarities are those of the scan
shift check of each ECO level (specification, section Scan).
