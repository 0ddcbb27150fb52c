Tarija-GPM interface
====================

The block has four valid/ready streams on ``clk``, a byte-serial register ring
on ``ring_clk``, two asynchronous resets and the scan ports. The data formats
of the streams and the ring are given in the Tarija-GPM specification
(sections Streams and Register ring). This document gives the ports, the
transfer rules and the outcome wherever two requests meet on one resource.

Ports
-----

=================== ====== ===== ========= ============================================
port                dir    width clock     function
=================== ====== ===== ========= ============================================
``clk``             in     1     \-        core clock, 842 ps
``rst_n``           in     1     async     core reset, active low
``ring_clk``        in     1     \-        ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in     1     async     ring reset, active low
``job_valid``       in     1     clk       job descriptor valid
``job_ready``       out    1     clk       job descriptor accepted
``job_data``        in     64    clk       job descriptor
``org_valid``       in     1     clk       original beat valid
``org_ready``       out    1     clk       original beat accepted
``org_data``        in     64    clk       four samples and four weights
``ref_valid``       in     1     clk       reference beat valid
``ref_ready``       out    1     clk       reference beat accepted
``ref_data``        in     256   clk       four words of six samples
``res_valid``       out    1     clk       result valid
``res_ready``       in     1     clk       result accepted
``res_data``        out    64    clk       one partition's result
``ring_in_valid``   in     1     ring_clk  ring byte valid
``ring_in_data``    in     8     ring_clk  ring byte
``ring_out_valid``  out    1     ring_clk  ring byte valid, one cycle after the input
``ring_out_data``   out    8     ring_clk  ring byte
``scan_en``         in     1     \-        scan shift enable
``scan_mode``       in     1     \-        scan mode, static in every mode
``scan_in``         in     9     \-        scan chain inputs
``scan_out``        out    9     \-        scan chain outputs
=================== ====== ===== ========= ============================================

In the functional mode ``scan_en`` and ``scan_mode`` are low.

Transfer rules
--------------

* A transfer happens on a rising ``clk`` edge with valid and ready both high.
  A source keeps valid and data stable until the transfer.
* Every ready and valid output of the block comes from a register. The three
  ready registers are cleared asynchronously by the synchronized reset, and
  ``res_valid`` and ``ring_out_valid`` are gated by it, so each is low from
  the moment its reset is asserted.
* ``job_ready`` is high when the job queue has room, the control register's job
  accept bit is set in the core, and a control transfer has arrived since the
  last core reset.
* ``org_ready`` and ``ref_ready`` are high when the stream's input buffer has
  room. Beats are taken as fast as the SRAMs are free, in job order.
* The three input streams are independent. A job's beats may come before its
  descriptor. No source may wait for a result, or for a transfer on another
  stream, before offering a descriptor or a beat. The block waits for a job's
  original and windows, and the search of earlier jobs may be frozen
  meanwhile.
* ``res_ready`` must be high whenever the receiver has room, and must not wait
  for ``res_valid``. The search is frozen while it is low.

Result word
-----------

The fields of ``res_data`` are given in the specification, section Result.
Only bit 63 differs between the levels:

============================ ===================================================
level                        ``res_data[63]``
============================ ===================================================
``tarija_gpm``               zero
``tarija_gpm_1300mhz``       zero
``tarija_gpm_eco1``          the job's clamp flag (specification, section
                             Result)
``tarija_gpm_1300mhz_eco1``  the same as ``tarija_gpm_eco1``
============================ ===================================================

At the ECO levels ``res_data[63]`` comes from the result queue's output
register like the other result bits, is valid with ``res_valid`` and has the
result port's budget. The port list and the budgets are the same at all four
levels.

Registers
---------

The registers are read and written over the ring. Addresses and fields are in
the specification, section Register ring.

====== ======= ====== ===================================================
name   address reset  access
====== ======= ====== ===================================================
CTRL   0x0     0x1    RW, bit 0 job accept
STATUS 0x1     0x0    RO, busy, core in reset, weight error
JOBS   0x2     0x0    RO, jobs whose second result has been transferred
HOLDS  0x3     0x0    RO, ``clk`` cycles with the hold asserted
CLAMPS 0x4     0x0    RO, clamped weights
====== ======= ====== ===================================================

Shared resources
----------------

================================================ =========================================================
meeting requests                                 outcome
================================================ =========================================================
reference beats of the next window against the   The beats wait in the input buffer, with ``ref_ready``
search reads of the current one                  low once it is full, until the SRAMs have performed the
                                                 current window's last read. Writes and reads never meet
                                                 on one bank in one cycle.
original beats of a job while both halves are    The beats wait, with ``org_ready`` low, until the half
busy                                             that the job needs is free. A 64x64 job waits for both.
a job descriptor while the loader is full        The loader holds two jobs (or one 64x64 job) and the job
                                                 queue two more, so the block takes up to four descriptors
                                                 ahead of their data. ``job_ready`` falls once the queue
                                                 is full.
a ring write to CTRL during a core reset         The ring side keeps the value and sends it once the core
                                                 is out of reset and raises its control-needed flag.
two ring writes to CTRL in quick succession      The core takes the last value. Values may be skipped, but
                                                 the final one always arrives.
a ring read of a counter while the core counts   The read returns the copy taken by the last handshake.
                                                 The specification, section Register ring, bounds its
                                                 age.
``res_ready`` low and the loader running dry     One hold serves both. The block resumes when neither
                                                 request is present.
a core reset during a hold                       The reset reaches every register behind the clock gates,
                                                 and the hold clears with it.
a descriptor before its original is complete     At the ECO levels the flag still covers all beats of
                                                 the original, because the sequencer reads it when the
                                                 job's search starts, which waits for the last beat.
================================================ =========================================================

Resets
------

The effects of each reset alone are listed in the specification, section
Resets. In short, a core reset drops every job in flight and keeps the ring
running, and a ring reset returns the control register to its default while
the core keeps working. The first transfer after either reset is accepted as
the start of new traffic: after a core reset, beat 0 of the first new job on
each stream; after a ring reset, byte 0 of a frame, once the ring node takes
bytes (specification, section Resets).

At the ECO levels a job lost in a core reset takes its clamp flag with it, so
the results of the first jobs after the reset carry only the flags of those
jobs.
