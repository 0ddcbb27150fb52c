Tarija-GPM specification
========================

Tarija-GPM refines the two start vectors of a geometric-partition CU for the
motion estimation stage of a VVC encoder core. Mode decision hands the block a
job descriptor, the original samples with their blending weights and one
reference window for each partition. For each partition the block evaluates a
5x5 integer grid around the start vector, the eight half-sample neighbours of
the integer best and the eight quarter-sample neighbours of the half best, 41
candidates in all, and returns the best vector with its cost.

The block is one flat ASAP7 level, ``tarija_gpm``, clocked at 842 ps
(1.188 GHz) with eight ``fakeram_256x64`` SRAMs. The ports, registers and
transfer rules are tabulated in the Tarija-GPM interface document. This
document gives the function, the micro-architecture, the floorplan and the
clocking.

Function
--------

Samples and vectors
~~~~~~~~~~~~~~~~~~~

Samples are 10-bit unsigned. Vectors are in quarter samples, two's complement.
A CU is W x H luma samples with W and H each 8, 16, 32 or 64. The job
descriptor gives one start vector per partition, ``(sx, sy)``, 14 bits each.

The reference window of a partition is a block of (W+13) x (H+13) samples.
Window sample ``(u, v)`` (column u, row v) is the reference picture sample at
position ``(floor(sx/4) - 6 + u, floor(sy/4) - 6 + v)`` relative to the CU's
top-left sample. Floor is taken towards minus infinity (an arithmetic shift
by two).

Candidates
~~~~~~~~~~

A candidate is an offset ``(ox, oy)`` in quarter samples from the start vector.
The search has three stages.

1. Integer stage. The 25 offsets ``(4*dx, 4*dy)`` with dx and dy in -2..2.
   They are evaluated in raster order with dy outer and dx inner, so that the
   start vector (dx = dy = 0) is candidate 12.
2. Half stage. With ``(bx, by)`` the best offset of the integer stage, the
   eight offsets ``(bx + 2*dx, by + 2*dy)`` for (dx, dy) in the order
   (-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1).
3. Quarter stage. With ``(bx, by)`` the best offset of the half stage, the
   eight offsets ``(bx + dx, by + dy)`` in the same order.

Each stage keeps an incumbent: the start vector in the integer stage, the
integer best in the half stage and the half best in the quarter stage. The
incumbent has rank 0. The other candidates of the stage have ranks 1 upwards in
their evaluation order (in the integer stage, candidates 0 to 11 have ranks 1
to 12 and candidates 13 to 24 keep their index as rank). A candidate replaces
the best of its stage when its cost is lower, or equal with a lower rank. The
incumbent of the half and quarter stages is not evaluated again. Its cost is
the one found in the stage before.

The final offset lies within +-11 quarter samples of the start on each axis.

Prediction
~~~~~~~~~~

For a candidate at quarter position ``qx = (sx mod 4) + ox`` (and likewise
``qy``), the integer part is ``ix = floor(qx/4)`` (-3 to 3) and the phase is
``fx = qx mod 4``. The prediction of CU sample ``(x, y)`` uses window columns
``x + ix + 3`` to ``x + ix + 10`` and window rows ``y + iy + 3`` to
``y + iy + 10``.

The filters are the standard's 8-tap luma filters at quarter positions, with
the integer position written as a plain tap so that one separable path serves
every phase:

===== ====================================
phase taps c[0] .. c[7]
===== ====================================
0     0, 0, 0, 64, 0, 0, 0, 0
1     -1, 4, -10, 58, 17, -5, 1, 0
2     -1, 4, -11, 40, 40, -11, 4, -1
3     0, 1, -5, 17, 58, -10, 4, -1
===== ====================================

With ``ref(u, v)`` the window sample:

* horizontal intermediate, for each window row v:
  ``h(x, v) = (sum over i of cx[i] * ref(x + ix + 3 + i, v)) >> 2``
* vertical: ``p(x, y) = (sum over i of cy[i] * h(x, y + iy + 3 + i)) >> 6``
* prediction: ``pred(x, y) = clip(0, 1023, (p(x, y) + 8) >> 4)``

All shifts are arithmetic (floor). These are the standard's shifts for 10-bit
video (shift1 = 2, shift2 = 6 and the uni-prediction rounding by 4). The
phase-0 filter makes the separable path exact for integer and one-dimensional
positions. ``h`` lies in -6,138 to 22,506 and fits 16 signed bits. The
vertical sum fits 23 signed bits.

Cost
~~~~

The original sample ``o(x, y)`` comes with a mask weight ``w(x, y)`` in 0 to
8. A weight above 8 is an input error. It is clamped to 8 and counted in the
ring's clamp counter. Partition 0 uses the weight w and partition 1 uses
8 - w. The cost of a candidate is

  ``cost = sum over the CU of weight(x, y) * |o(x, y) - pred(x, y)|``

It is exact. The largest value, 8 x 1023 x 4096, fits 26 bits.

Result
~~~~~~

Each partition returns one 64-bit result, partition 0 first, jobs in the order
of their descriptors:

======== ===================================================
bits     field
======== ===================================================
[25:0]   cost of the best candidate
[41:26]  refined vector x, signed 16-bit quarter samples (sx + ox)
[57:42]  refined vector y, signed 16-bit quarter samples (sy + oy)
[61:58]  job tag
[62]     partition index
[63]     clamp flag at the ECO levels, zero at ``tarija_gpm`` and
         ``tarija_gpm_1300mhz``
======== ===================================================

The clamp flag is set on both results of a job when at least one of its
W x H original weights was above 8, and is clear on both results of every
other job. It is carried only by the ECO levels ``tarija_gpm_eco1`` and
``tarija_gpm_1300mhz_eco1`` (see Functional ECO 1). The levels of release
1.2 stay as released and keep bit 63 at zero.

Streams
~~~~~~~

Every stream is valid/ready. A transfer happens on a rising ``clk`` edge with
valid and ready both high. The job descriptor, the original beats and the
reference beats of a job arrive on three separate streams. Each stream keeps
job order. The block may take the beats of a later job before the result of an
earlier one has left.

Job descriptor (one per CU):

======== ===================================================
bits     field
======== ===================================================
[1:0]    width code, W = 8 << code
[3:2]    height code, H = 8 << code
[7:4]    tag, returned in both results
[21:8]   partition 0 start vector x
[35:22]  partition 0 start vector y
[49:36]  partition 1 start vector x
[63:50]  partition 1 start vector y
======== ===================================================

Original beat: samples s0 to s3 in [39:0] (s0 in [9:0], the leftmost), weights
w0 to w3 in [55:40] (w0 in [43:40]), bits [63:56] zero. There are W*H/4 beats
per job, in raster order, four horizontally adjacent samples each.

Reference beat: four 64-bit words, word i in [64i+63:64i]. A word holds six
window samples of one row, sample j in bits [10j+9:10j] with j = 0 the
leftmost, and bits [63:60] zero. Each window row is padded to
R = ceil((W+13)/6) words (4, 5, 8 or 13), so word ``L = v*R + floor(u/6)``
holds sample (u, v) at position ``u mod 6``. Padding samples are don't-care.
Beat k carries words 4k to 4k+3. The last beat of a window is padded with
zero words. A window therefore takes ceil(R*(H+13)/4) beats, at most 251.
Partition 0's window is sent before partition 1's, and both before the next
job's.

Micro-architecture
------------------

Units
~~~~~

================= ============================================================
module            content
================= ============================================================
``tarija_gpm``    top level, reset synchronizers, hold distribution
``gpm_ports``     stream input buffers, two-entry job queue, result queue
``gpm_loader``    SRAM write sequencing, the eight SRAM wrappers with their
                  read-data registers, bank rotation and row aligner, original
                  select, broadcast registers
``gpm_lane``      one candidate lane: sample select, separable interpolator on
                  four samples per cycle, masked SAD, 26-bit accumulator
``gpm_sequencer`` stages, rounds, strips and rows, read addresses, the compare
                  and next centres, the hold request
``gpm_ring``      ring node on ``ring_clk``, control and status registers,
                  clock-domain crossings
``sram_256x64``   wrapper of ``fakeram_256x64``
``clock_gate``    wrapper of the ASAP7 ICG cell
``sync_cell``     two-flop synchronizer
``reset_sync``    reset synchronizer with scan bypass
================= ============================================================

The lane count is the parameter LANES of ``tarija_gpm``. Four lanes are
planned. Two and three lanes miss the throughput requirement and six lanes
miss its proportion to the lane count, so only four or five lanes are allowed
(see Throughput), and the choice between them is made from the placed cell
count at the first synthesis.

Memories
~~~~~~~~

Reference banks 0 to 3 hold one window. Word L is stored in bank ``L mod 4`` at
address ``L div 4``, so reference beat k writes address k of all four banks in
one cycle. The largest window has 1,001 words and ends at address 250. Any four
consecutive words lie in four different banks, so one cycle reads a whole row
segment.

Original banks 0 to 3 hold original word ``j = y*(W/4) + x/4`` of a job. They
form two halves, banks 0-1 and banks 2-3, of 512 words each. Word j of a job in
half h is stored in bank ``2h + j div 256`` at address ``j mod 256``. Jobs of up
to 2,048 samples (j < 512) alternate between the halves, starting with half 0
after reset, so the next job's original loads while the current job is
searched. A 64x64 job uses all four banks (bank ``j div 256``). It loads once
both halves are free, and the job after it uses half 0.

The SRAMs are single-port. A window is written completely before its partition
is searched. The loader overwrites a window, or an original half, only once
the SRAM has performed the last read of it, that is its read enable was high
at a clock edge. The loader never waits for anything further down the
pipeline. Read data is registered next to each macro before any alignment. A
read-data register loads only in the cycle after a read, because the SRAM
drives unknown data after a cycle without ``ce_in``.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word. Simulation uses the project's model (tb/models/fakeram_256x64.v) with
plain writes and unknown read data after a cycle without ``ce_in`` or with a
write.

Search schedule
~~~~~~~~~~~~~~~

A lane evaluates one candidate over the CU in vertical strips four samples
wide, strips left to right, and rows top to bottom within a strip. A round is
the set of up to LANES candidates evaluated together. The candidates of a stage
are dealt to rounds in evaluation order, candidate ``k`` of round ``n`` to lane
``k``. The last round of a stage may leave lanes idle.

For a round, let ``iymin`` be the smallest integer row part ``iy`` among its
candidates and ``s`` the spread (largest minus smallest, 0 or 1 for every stage
with the raster order above). Per strip the sequencer issues window rows
``v = iymin + 3 + t`` for t = 0 to H + 6 + s, one per cycle, so a strip takes
H + 7 + s cycles and a round W/4 strips of that. Within a round, rows follow
each other on consecutive cycles, and so do the rounds of a stage. Between
stages the pipeline drains, because the next stage's centre depends on the
compare.

For strip ``c0`` (0, 4, ..., W-4) the row aligner sends window columns c0 to
c0 + 16 (17 samples, 170 bits) of row v. Lane ``k`` takes its 11 samples from
segment position ``ix + 3``. A candidate with ``iy = iymin + d`` (d = 0 or 1)
completes output row ``y = t - 7 - d`` when that lies in 0 to H-1. The original
word of output row ``t - 7`` (when in range) goes with window row t, together
with the partition's four weights. A lane with d = 1 uses the original word of
the row before.

The partitions are independent. Partition 1 starts as soon as its window is
loaded, with no drain after partition 0.

Pipeline
~~~~~~~~

=== ===================== ===================================================
#   stage                 content
=== ===================== ===================================================
1   issue                 row, strip and round counters, bank addresses
2   SRAM read             the macro's own register
3   read-data register    next to each macro
4   align                 bank rotation and 17-sample select, original select
5   broadcast register    one copy for the lanes
6   lane input register   one copy per lane, holding the 11 samples already
                          selected and mirrored for the lane's phase
7-8 horizontal filter     four 8-tap sums, two stages
9   row buffer            the last eight intermediate rows, shifted in the
                          order that the vertical phase needs
10+ vertical filter       four 8-tap sums, two stages
..  round and difference  rounding, clipping, absolute difference
..  weight and sum        four weighted differences added
..  accumulate            26-bit total of the round
..  compare               best of the lane totals and the incumbent
=== ===================== ===================================================

A valid bit travels with every row down the pipeline, together with tokens
for the first and the last row of a round and the output-row flags. The
sequencer keeps a queue of issued rounds (candidate offsets and ranks), which
it pairs with the lane totals at the compare.

Hold
~~~~

The block has one hold. It is requested when ``res_ready`` is low, or when the
issue stage needs a window or an original that the loader has not finished.
The request is registered in ``hold_q1``. ``hold_q1`` stops the issue stage and
the SRAM read enables at the next edge. Each clock-gate group registers
``hold_q1`` again (``hold_q2``), which stops the read-data registers and every
register after them one edge later. The last read before a hold therefore lands
in its read-data register, and on release the SRAM reads one cycle before the
rest moves, so no word is lost or repeated. Every pipeline register is frozen
at most two cycles after the request.

The stream input buffers, the loader's write side, the job queue and the
result queue's output side are not frozen, because they must keep accepting
the data that ends a dry spell. The result queue takes the results that leave
the pipeline during the two cycles. ``hold_q1``, ``hold_q2`` and the activity
flags run on the free-running clock.

The loader-dry request is raised only at a partition or job boundary, and only
once the issue stage holds no read that the SRAM has not performed. Until then
the issue stage issues empty rows. This keeps the hold from blocking the read
that the loader waits for.

The result receiver must hold ``res_ready`` high whenever it has room, and must
not wait for ``res_valid`` before raising it. With ``res_ready`` low the search
is frozen, so a receiver that waits for a result hangs the block.

We check the freeze on RTL in every run of the testbench, built with
``FREEZE_CHECK`` by ``scripts/freeze_check.sh``:

* Once two consecutive rising edges have sampled the request (``!res_ready``
  or the loader-dry request) high, the clock-gate enables of the loader's read
  side, the sequencer and the lanes must stay low, and so must the SRAM read
  enables, until an edge samples the request low.
* The registers behind those gates must keep the values of the second edge
  up to and including that edge.
* The sequencer's issue group is held to both only while its issue register
  holds a row, because an empty issue register may take its first row during
  a hold. That row is not read before the release.
* A run that checks no cycle of a hold fails.

Sign-off builds the testbench without the check, because it allows no
reference inside the design and the netlists keep no hierarchy. Its netlist
runs therefore check bit-exact results under the same back-pressure and stream
gaps only. The sign-off fault ``late_lane_hold`` delays the hold to the lanes
by one cycle, and the check must fail on it.

Clock gating
~~~~~~~~~~~~

Clock gating uses the ICG cell through ``clock_gate``. Each pipeline group has
its own gate, enabled by ``!hold_q2`` and by the group's activity, taken from
the valid bits that it holds and receives. A lane without a candidate in the
round is gated off only once its last valid row has left it. The synchronized
reset is ORed into every gate enable, so a synchronous reset always reaches
the registers behind a gate. In scan mode ``scan_en`` drives the test input of
every gate, so shift clocks every register.

Within a round the broadcast register carries a row in every cycle that it is
not frozen, and the round's last row carries the end token. A lane therefore
never holds an active row in ``act_q`` while ``bc_valid`` is low and
``last_q`` is clear. ``scripts/token_proof.sh`` proves this on RTL for every
lane, from reset and with ``scan_en`` low, and its selftest must fail on a
copy whose sequencer leaves a gap inside a round.

Resets
~~~~~~

Each reset is asserted asynchronously and released through ``reset_sync``
(two flops). The logic behind it uses the synchronized reset synchronously.
Datapath registers have no reset.

Core reset (``rst_n``):

* While ``rst_n`` is low, or its synchronizer has not yet released,
  ``job_ready``, ``org_ready`` and ``ref_ready`` are low and ``res_valid`` is
  low.
* Jobs in flight, buffered beats and results not yet transferred are lost.
  The stream sources must discard every remaining beat of the lost jobs. The
  first beat accepted after the reset is beat 0 of the first new job on each
  stream.
* The core holds a control-needed flag from reset until the first control
  transfer from the ring side has arrived, and ``job_ready`` stays low until
  then. The ring side sends the control values whenever it sees the flag, so
  a core reset of any length is followed by a transfer.
* Status counters and the sticky error return to zero.

Ring reset (``ring_rst_n``):

* While ``ring_rst_n`` is low, ``ring_out_valid`` is low and incoming frames are
  dropped. The node drops the bytes at the first two ``ring_clk`` edges after
  ``ring_rst_n`` rises. The first valid byte after them must be byte 0 of a
  frame.
* The control register returns to its default. After release the ring side
  sends the control values to the core, which applies job accept when the
  transfer arrives (see Register ring). It takes effect between jobs because
  it only gates ``job_ready``.
* The core keeps working. Counters in the core are not cleared.

Register ring
~~~~~~~~~~~~~

The ring is byte-serial on ``ring_clk``. A byte is passed on
``ring_in_data`` when ``ring_in_valid`` is high. A frame is six bytes on six
consecutive ``ring_clk`` cycles:

==== ===================================================================
byte content
==== ===================================================================
0    [7] acknowledge, [6:0] hop count
1    [7] write, [6:4] zero, [3:0] register address
2-5  data, least significant byte first
==== ===================================================================

A node passes every byte to ``ring_out_data`` one ``ring_clk`` cycle after it
arrives, with ``ring_out_valid`` following ``ring_in_valid``. It services a
frame whose hop count is zero and whose acknowledge bit is clear. It sets the
acknowledge bit, performs a write, or replaces bytes 2 to 5 with the read
data. A frame with acknowledge clear and a nonzero hop count leaves with the
count decremented. An acknowledged frame passes unchanged. A gap in
``ring_in_valid`` ends a frame, and the next valid byte is taken as byte 0. A
seventh consecutive valid byte is byte 0 of the next frame. A short frame
performs no write. Its bytes that were already passed on keep their
changes.

========= ======== ======= ===============================================================
address   name     access  content
========= ======== ======= ===============================================================
0x0       CTRL     RW      [0] job accept enable (reset 1), other bits read 0
0x1       STATUS   RO      [0] busy, [1] core in reset, [2] weight error (sticky)
0x2       JOBS     RO      jobs whose second result has been transferred, 32-bit, wrapping
0x3       HOLDS    RO      ``clk`` cycles with ``hold_q1`` high, 32-bit, wrapping
0x4       CLAMPS   RO      weights above 8 that were clamped, 32-bit, wrapping
others    \-       \-      read 0, writes ignored
========= ======== ======= ===============================================================

Busy is high from the first descriptor or beat of a job that the block takes
until the job's last result has been transferred. The status values are
copied from the core to the ring side by a request and acknowledge handshake
that repeats continuously. A read returns a copy taken at most 10
``ring_clk`` cycles before the frame's address byte. While the core is in
reset a read of STATUS returns only the core-in-reset bit, and JOBS, HOLDS
and CLAMPS read 0. The core-in-reset bit follows the core's reset by up to
three ``ring_clk`` cycles and one ``clk`` cycle, and a core reset shorter than
one ``ring_clk`` cycle may not show.

The control register crosses to the core through the same kind of handshake,
started after each write to CTRL, after a ring reset, and whenever the ring
side sees the core's control-needed flag. A write to CTRL reaches
``job_ready`` within 4 ``ring_clk`` cycles of its last byte.

Scan
~~~~

There are nine chains: eight in the ``clk`` domain and one in the ``ring_clk``
domain, chain i from ``scan_in[i]`` to ``scan_out[i]``, each ordered by
placement. Chains 0 to 7 hold 1,123 or 1,124 flops each (8,986 in all) and
chain 8 the ring's 131, as the floorplan stage's scan report lists them.
``scan_mode`` bypasses both reset synchronizers and forces the gates' test
inputs from ``scan_en``. ASAP7 scan flops have only QN, so each
chain inverts between stages.

Seven flops have an asynchronous clear and stay out of the chains, because
no ASAP7 scan flop has one and the flow builds no mux-D scan:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - flops
     - reason
   * - ``u_core_rst.stage1``, ``u_core_rst.stage2``
     - Reset synchronizer of ``rst_n``. Stage 1 has its D tied high, and in
       scan mode ``scan_mode`` hands the pin to the logic instead of stage 2,
       so their output is never observed in test. A scan mux ahead of stage 1
       would also put logic on the synchronizer's first stage.
   * - ``u_ring_rst.stage1``, ``u_ring_rst.stage2``
     - The same for ``ring_rst_n``.
   * - ``u_ports.job_ready_q``, ``u_ports.org_ready_q``, ``u_ports.ref_ready_q``
     - Each drives its ready port directly and is cleared asynchronously, so
       that no stream accepts a beat from the moment a core reset asserts. A
       scan flop with a synchronous clear would leave the ready high for up to
       two cycles after ``rst_n`` falls. A mux-D scan version of these flops
       would keep the clear. It is not built, and their D-side logic is not
       tested by scan.

The RTL declares the scan ports with ``scan_out`` tied low, and the flow
stitches the chains.

At the ECO levels the nine flops of the clamp flag join chains 0 to 7 only,
so those chains hold 8,995 flops in all and chain 8 keeps its 131.
The lengths of each chain are those of the scan shift check on the level's
netlist:

============================ ================================= =======
level                        chains 0 to 7                     chain 8
============================ ================================= =======
``tarija_gpm``               1,123 or 1,124 each (8,986)       131
``tarija_gpm_1300mhz``       1,123 or 1,124 each (8,986)       131
``tarija_gpm_eco1``          1,123 to 1,127 (8,995)            131
``tarija_gpm_1300mhz_eco1``  1,123 to 1,127 (8,995)            131
============================ ================================= =======

Throughput
----------

For a 32x32 CU at four lanes, with fractional start vectors and no stream
gaps:

========================================================== ======
item                                                       cycles
========================================================== ======
search, per partition: 11 rounds x 8 strips x 39 cycles,
plus at most 5 rounds with spread 1 (8 more cycles each)   3,472
window load, per partition: 8 words x 45 rows / 4          90
stage drains, per partition: 2 x 16                        32
both partitions                                            7,188
========================================================== ======

Rounds per partition are ceil(25/LANES) + 2*ceil(8/LANES): 11 at four lanes
and 9 at five. The requirement is 7,500 cycles, a margin of 4.2% at four lanes.
At five lanes the same CU needs about 5,900 cycles. Throughput in proportion
to the lane count asks for 7,500 x 4 / LANES. Two and three lanes (13,400 and
9,700 cycles) meet the proportion but miss 7,500 cycles, and six lanes miss
the proportion (5,960 cycles against 5,000), so only four and five lanes are
allowed.

The testbench's sustained workload measures the steady interval between the
second results of successive 32x32 jobs and prints it as
``FIGURE cu32_cycles N``.

That run (``test=workload``) measures 7,186 cycles, two under the table
(``bench_cu32_cycles`` of the third whole sign-off run on the routed block).
At 1.188 GHz the block then finishes 165,300 CUs of 32x32 per second, which
is 169.2 million luma samples per second. A 4K60 picture stream has
3840 x 2160 x 60 = 497.7 million luma samples per second, so one block
refines 34% of it, the third that the requirement plans for.

RTL freeze
----------

The RTL is frozen from the commit that records the first routed block (see
the run record First routed block and whole sign-off run). A later RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded with it.

Floorplan
---------

The outline is a rectangle about twice as wide as tall at 53% starting
utilization, sized from the synthesized netlist and fixed at RTL freeze. The
plan's estimate of 7,000 um2 of cells gave about 218 x 109 um. The frozen
netlist, with its scan flops swapped in, has 11,093 um2 of cells, and the
eight SRAMs (16.72 x 42.0 um each) take 5,618 um2. At 53% that is 31,530 um2
of core. With the height rounded to the row grid so that the north SRAM row
ends flush with the core on M4's pin grid, the fixed outline is:

============= ============================
item          size
============= ============================
core          251.10 x 127.44 um (32,000 um2)
core margin   2.16 um on each side
die           255.42 x 131.76 um (33,654 um2)
============= ============================

The cell area is 1.6 times the plan's estimate because the lanes came out at
about 18,000 cells each. Four lanes are kept, because the throughput
requirement allows only four or five (see Throughput).

* The SRAMs fill the west half in two rows of four columns. The reference
  banks take the two western columns, beside the reference pins, and the
  original banks the two eastern columns. Each SRAM is mirrored so that its pin
  edge faces east, with a channel of about 8 um east of every column for its
  read-data register, address, write data and hold buffers.
* The reference input registers lie in a channel about 10 um wide along the
  west edge. Write data crosses the SRAMs on M6 and M7, above their M1 to M4
  obstructions.
* The row aligner and original select sit east of the reference columns at
  mid-height, and the broadcast registers east of the SRAM block.
* The lanes are horizontal bands stacked north to south east of the SRAM
  block, each flowing west to east from lane input to accumulator.
* The sequencer, job queue and result queue form a column along the east edge.
  The ring node and its registers sit in the south-east corner beside the ring
  pins.
* Pins: reference stream on the west edge, job and original streams on the
  north edge (original in the west part, job in the east part), results on the
  east edge, ring on the south edge. Clocks and resets are at the middle of the
  south edge and scan in its west part.

Clocking and physical plan
--------------------------

* ``clk`` is 842 ps. ``ring_clk`` is 10 ns and asynchronous to ``clk``. In the
  shift mode both run at 10 ns.
* Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
  with 5% OCV derates and 25 ps (setup) and 8 ps (hold) of uncertainty. The
  SRAM has only a typical view, so its arcs carry a 10% derate and figures
  that rest on them are estimates.
* One clock tree from the south pin, at most 350 ps of insertion delay at SS
  including the SRAM clock pins. We plan 300 ps (see Clock structure). The
  SRAM inputs' 50 ps hold is met first by clock arrival and then by delay
  cells. Registers on port paths are balanced within 30 ps of the mean
  arrival.
* Power: M1 and M2 follow-pins, M5 and M6 straps over the logic, M5 straps
  over the SRAMs' M4 supply pins, M7 to M9 straps, with the block's supply pins
  on M8 and M9. The static drop must stay within 3% per rail with each SRAM at
  no less than 3 mW. The kit's Liberty charges 1.345 pJ on each SRAM clock
  edge, 3.2 mW per clocked macro at 842 ps.
* Signals route on M1 to M7. M8 and M9 carry power only.
* Vt: LVT for flops and the tree, SLVT only where repair needs it, at most 28%
  of cells.

Clock structure
~~~~~~~~~~~~~~~

``clk`` reaches about 9,000 flops, eight SRAMs and the RTL's 20 clock gates.
About 7,700 of the flops are behind a gate, and one lane's data gate alone
clocks 1,438 registers spread over half the block. A tree built below each
gate needs four or five levels under the gate, and the tree builder then pads
every ungated flop to the same depth. That gave 405 to 441 ps.

The tree is therefore built in two parts:

* Leaf level. Every flop is driven by a leaf cell placed at the centre of its
  group, at most 24 flops within 20 um. A gated flop's leaf is a clone of its
  RTL gate (ICGx4), with the gate's enable and test enable. An ungated flop's
  leaf is a BUFx6f. The gate takes the place of the last buffer level, so
  gated and ungated flops sit at the same depth. A clone is clocked only one
  cell ahead of its flops, so its enable has nearly the whole cycle.
* Tree. The tree builder builds only the root nets (``clk`` and
  ``ring_clk``): a BUFx24 root, three H-tree levels and a cluster level of
  BUFx16f (at most 16 leaf cells within 25 um). Nothing is built below a leaf
  cell.
* SRAMs. Their clock pins are taken off before the tree. Each then gets a
  BUFx6f beside its pin, fed from the net that feeds the cluster buffer of the
  nearest ungated register leaf. The SRAM is then clocked one level (about
  50 ps at SS) ahead of the flops that write it, which meets most of its
  50 ps input hold without delay cells.
* Port registers. The flops that capture from a stream or scan input or
  launch to a stream or scan output are grouped apart from the rest. After the tree, a leaf
  whose port registers arrive more than 12 ps before the mean flop arrival
  gets a BUFx4f ahead of it. Each port leaf then takes the size (BUFx2 to
  BUFx6f, ICGx1 to ICGx4) that brings its registers nearest the mean, as long
  as their clock slew stays within 60 ps at SS.

The budget below is the late arrival at SS of the latest flop, a port
register and an SRAM, on the tree alone with parasitics estimated from
placement (run record Clock structure, variant R).

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - segment
     - cells
     - ps
   * - pin to root buffer
     - port driver and wire
     - 36
   * - root
     - BUFx24
     - 44
   * - trunk
     - two BUFx16f levels
     - 64
   * - branch
     - one BUFx16f level
     - 42 to 46
   * - cluster
     - BUFx16f, up to 16 leaf cells
     - 52 to 65
   * - leaf, gated flop
     - ICGx4 clone, 24 flops, and wire
     - 62
   * - leaf, SRAM
     - BUFx6f and wire
     - 54
   * - total, latest flop
     -
     - 317
   * - total, SRAM
     -
     - 297

The median flop arrives at 295 ps. The budget's SRAM line is the earlier
feed from the cluster buffer; the flow then moved each SRAM's buffer one
level up (see SRAMs above), which brings the SRAMs ahead of the flops: 254 ps
at the tree stage of the second clean run.

Routed, the second clean run (commit 1dd742f, extracted parasitics, the
project's clock check at SS) gives 296.5 ps for the latest flop, 241.2 ps for
the latest SRAM clock pin, 267.1 ps for the latest clock gate, a median flop
arrival of 277.6 ps, and port registers within 16.9 ps of the mean. Both
figures count the clock port's driving cell, about 36 ps at SS, which the
specification's 350 ps cap includes. The ring clock has a tree of its own from
its pin, and its registers are not part of the cap.

Speed grade at 1.30 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The block has a second level, ``tarija_gpm_1300mhz``, for encoder cores
binned at 1.30 GHz. It is built from the same RTL, testbench and cases as
``tarija_gpm``, its top module is ``tarija_gpm``, and only its clocking and
Vt mix differ.

* ``clk`` is 769 ps, timed as above: SS (0.63 V, 100 C) with 5% OCV and 25 ps
  of uncertainty for setup, FF with 8 ps for hold. ``ring_clk`` and the shift
  mode stay at 10 ns. The constraints are the same files: each level gives
  the core period as ``CLK_PERIOD_PS``, and the scan ports' functional budget
  stays half a core cycle (384.5 ps).
* The port budgets are unchanged in picoseconds (job and result 340,
  original 380, reference 460, ring 4,000), so the grade drops into the same
  core.
* Outline, pins, SRAM placement and orientation and the power grid are
  ``tarija_gpm``'s, and so is the abstract (the project's LEF pin check
  compares them).
* Insertion delay at most 350 ps at SS with the SRAM clock pins, port
  registers within 30 ps of the mean arrival, and the mean ``clk`` arrival at
  the core flops (midway between early and late) within 10 ps of release
  1.1's: 255.3 ps at SS and 157.9 ps at FF. The tree therefore stays in LVT;
  with every clock buffer in SLVT the mean moves 29.1 ps earlier at SS.
* Vt: the lanes are synthesized in LVT. The lane pipeline flops (6,012 scan
  flops) are SLVT from the floorplan on, and timing repair may choose SLVT;
  every stage of the flow counts SLVT against the cap of 28% of cells.
* Throughput stays 7,186 cycles for a 32x32 CU, 5.53 us at 769 ps.

Release 1.1's routed database timed at 769 ps fails 672 endpoints by at most
56.1 ps, on ``res_ready`` to the result skid buffer; the lane filter sums
follow at 51 ps (run record Speed grade report). The SLVT flops and SLVT in
repair close every class without an RTL change (run record Speed grade
closure).

Functional ECO 1
----------------

Release 1.3 adds the clamp flag in bit 63 of each result (see Result) as a
functional ECO on the routed databases of both released levels. The ring's
clamp counter and weight-error bit are global, so without the flag the core
cannot tell which CU's results rest on clamped weights. Costs, vectors, tags,
the ring's registers, the port list and the port budgets do not change.

============================ ======================== ======= ===========================================
ECO level                    base level               ``clk`` sign-off configuration
============================ ======================== ======= ===========================================
``tarija_gpm_eco1``          ``tarija_gpm``           842 ps  ``signoff/tarija_gpm_eco1.toml``
``tarija_gpm_1300mhz_eco1``  ``tarija_gpm_1300mhz``   769 ps  ``signoff/tarija_gpm_1300mhz_eco1.toml``
============================ ======================== ======= ===========================================

Both ECO levels keep the top module ``tarija_gpm`` and all settings of their
base level. The base levels are built and signed off by the same
``make signoff`` as in release 1.2.

Logic
~~~~~

The flag follows the job from the loader's record to the result port:

* Each of the loader's two job records has a flag (``rec_clamp``). It is
  cleared when the record is created and set by every original beat written
  for that record with a weight above 8, from the ``weight_over`` terms that
  also feed the clamp counter.
* The sequencer can take a descriptor before its original is complete, so it
  does not copy the flag with the descriptor. It reads the head record's flag
  into ``job_clamp`` when the search of the job starts, which waits for the
  original.
* The round queue carries the flag in bit 100 (``Q_CLAMP``) beside the tag and
  partition. The compare takes it into ``result_clamp``, which drives
  ``rq_data[63]`` for both partitions.
* Bit 63 of the two skid entries and of the output register is loaded under
  the same enables and selects as bit 62, and the output register drives
  ``res_data[63]``.

That makes nine new flops. Each takes the clock net and scan-enable net of a
neighbour, a released flop of the same register group:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - new flops
     - module
     - neighbours
   * - ``rec_clamp[0]``, ``rec_clamp[1]``
     - ``gpm_loader``
     - ``rec_org_done[0]``, ``rec_org_done[1]``
   * - ``job_clamp``
     - ``gpm_sequencer``
     - ``job_big``
   * - ``queue[0][100]``, ``queue[1][100]``
     - ``gpm_sequencer``
     - ``queue[0][99]``, ``queue[1][99]``
   * - ``result_clamp``
     - ``gpm_sequencer``
     - ``result_part``
   * - ``skid_entry0[63]``, ``skid_entry1[63]``
     - ``gpm_ports``
     - ``skid_entry0[62]``, ``skid_entry1[62]``
   * - ``out_data[63]``
     - ``gpm_ports``
     - ``out_data[62]``

Each new flop and its neighbour must share a clock in the patched RTL's
synthesis, and the ECO stage stops if they do not (the pairs are listed in
``flow/eco1_registers.tcl``).

Patched copy
~~~~~~~~~~~~

The RTL, model, testbench and cases of release 1.2 stay as they are, so that
make still rebuilds the base levels' databases. The changes are patches in
``eco/`` (RTL, model, testbench, cases). ``make eco-src`` copies the released
sources to ``build/eco1``, applies the patches in order and writes a design
file that names the copy's files. Both ECO levels synthesize the copy with the
flow's synthesis script.

The ECO round
~~~~~~~~~~~~~

The ECO is a first round in ``flow/eco1.tcl`` on the base level's routed
database (``build/BASE/6_eco.odb``), which make builds for the base level,
and a second round in ``flow/eco1_round2.tcl`` on the first round's routed
database. The first round:

* A sign-off run of the base level limited to extraction gives its
  parasitics at SS and FF, and the round times with them the nets that the
  patch leaves unchanged.
* ``flow/eco_patch.py`` compares the routed netlist with the patched
  synthesis. A net whose structure (its cone back to registers, SRAMs, ports
  and ties, with buffers, drive strength and Vt left out) or simulated value
  the routed netlist already holds is reused, and the remaining gates of the
  new cones are copied. An input is read at its port buffer's output rather than
  at the port's net, and the enables and selects of the bit-62 flops serve
  the new bits, so ``res_ready`` needs no new pin. Gates left without a load
  are removed, which takes out the tie cell of ``res_data[63]``.
* Fill is removed. Each new flop is an ``SDFHx1_ASAP7_75t_L`` placed at its
  neighbour, on the neighbour's clock net and scan-enable net, and each copied
  gate starts at the mean place of the cells it connects. The new cells are
  legalized with every existing cell locked.
* Each new flop is stitched into a chain ahead of the nearest flop on its
  clock leaf, preferring one whose chain predecessor is on that leaf too, so
  that both new links stay short. Where the leaf offers no link, it goes ahead
  of the nearest flop clocked from ``clk``. The stage stops when the link lies
  outside chains 0 to 7 or when the new flop is not clocked from ``clk``.
* Setup and electrical repair run under the flow's constraints, which leave
  ``scan_en`` free and so cover both modes, with the clocks propagated
  through the tree. They may only buffer nets that
  reach a new cell, and existing cells keep their masters, so the released
  paths stay as they are.
* Hold at FF is repaired on the D and SI pins of each new flop and on the SI
  pin that follows it in its chain, with delay cells
  (``HB1xp67_ASAP7_75t_L``) at the load pin up to the flow's hold margin of
  10 ps. The stage reports the hold slack of each of these pins.
* The stage compares the pins on ``res_ready``'s net and on its port
  buffer's output net with those before the patch, and stops if they differ.
* The wires of all nets on an added cell are removed. Incremental global
  route, detailed route and fill follow, and the result is saved as
  ``eco1_round1.odb``.

The first round repairs before the patch's nets have wires: the base
database's extraction holds none for the new nets and only the old wires for
nets that gained a pin. So a second round follows:

* A sign-off run of the ECO level limited to extraction, on
  ``eco1_round1.odb``, gives parasitics in which every net of the patch has
  its wires.
* The round times, under the flow's constraints with propagated clocks, the
  paths through an output of a new cell and into a new flop's D pin, and the
  hold of the new D and SI pins and of the SI pin after each new flop.
* Where a setup path there misses, setup repair runs with every existing cell
  and every net that reaches no new cell held, so only the patch's own cells
  can be resized or buffered. Hold below the margin gets delay cells as in
  the first round. The changed cells are legalized with all others locked,
  the ``res_ready`` pins are compared again, and the wires of the changed
  cells' nets are routed again, followed by fill.
* Where nothing misses, the first round's database stands unchanged. The
  result is the ECO level's ``6_eco.odb``, from which its GDS and views are
  written.

The rounds write the added, removed and resized cells against the base
database and the scan links to ``eco1_cells.txt`` (the first round's own list
is ``eco1_round1_cells.txt``, the second's ``eco1_round2_cells.txt``) and the
router's markers to ``eco1_drc.rpt`` and ``eco1_round2_drc.rpt``. They report
the ``res_ready`` paths before the edits (``eco1_res_ready_before.rpt``),
after the first round's repair, before routing (``eco1_res_ready_placed.rpt``),
and before and after the second round's repair
(``eco1_round2_res_ready_before.rpt``, ``eco1_round2_res_ready_placed.rpt``),
all in the level's reports folder.

Sign-off
~~~~~~~~

Each ECO level has its own configuration. It includes the base level's locked
limits, reads the patched copy's design file and bench, and adds:

* a ``[frozen]`` table against the base level's routed database, which holds
  ports, pins, pin order, outline, placement and the clock tree. Logic,
  netlist and layers are not frozen, because the block has no spare cells.
* at most 100 cells added, repair and hold cells included, and no existing
  cell moved.
* hand-off views that carry the level's name.

The other limits are the base level's, including the clock-tree figures and
the throughput. ``make signoff`` synthesizes each ECO level's copy while its
base level builds, runs the round once the base level's routed database is
there, and signs off the ECO level beside its base level.
