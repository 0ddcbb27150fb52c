Tarija-GPM design review
========================

The plan was reviewed before design work by three passes that had only the
requirements and the plan, each looking for one class of failure: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
added cases 12 to 16. The clock structure that replaced the first tree was
reviewed the same way by one reviewer who had no part in it, with the
requirements, the plan and the tree stage's scripts (cases 17 to 21). The
specification's section on the 1.30 GHz speed grade was reviewed in one pass
against its budgets, with the requirements, the plan and release 1.1's
records (cases 22 to 25). The specification's section on functional ECO 1
was reviewed in one pass through ordinary operation, limits, errors and mode
changes, with the requirements, the plan and the specification (cases 26 to
28). It found the flag's logic sound in every case it traced, among them a
clamp in the first beat, the last beat and the second half of a 64x64
original, a descriptor taken before its original is complete, and a core or
ring reset in mid-load, so its findings concern how the ECO is made. Each row
gives the failing case, the fix that the specification now carries, and the
test or run that shows it handled. Bench
runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the start vector evaluated first, integer round 1 spans three
       rows, which the lane's row buffer cannot hold.
     - high
     - The integer grid is evaluated in raster order with the start vector in
       its own place. Each candidate carries its rank to the compare, so ties
       still go to the start vector.
     - bench ``test=ties`` (fractional vertical phases in the integer stage,
       a tie between the start vector and a later candidate) and
       ``test=hand``
   * - 2
     - The hold loses the SRAM word in flight and repeats the previous one.
     - high
     - Two-step hold: ``hold_q1`` stops the issue stage and the read enables,
       ``hold_q2`` the read-data registers and everything after them one edge
       later.
     - bench ``test=random`` (random ``res_ready`` drops of one cycle and
       longer, bit-exact), and the freeze check on RTL in every bench run
       (``scripts/freeze_check.sh``, sign-off fault ``late_lane_hold``)
   * - 3
     - The kit's SRAM model ORs writes into the old word.
     - high
     - The project's own model with plain writes and unknown read data on idle
       cycles, named under ``[[macro]]``.
     - every bench run (back-to-back jobs rewriting the same addresses)
   * - 4
     - The next window overwrites words that a frozen read still needs.
     - medium
     - Windows and original halves are released only when the SRAM has
       performed the last read.
     - bench ``test=random`` (long ``res_ready`` drops across partition ends)
   * - 5
     - The loader-dry hold deadlocks against a 64x64 original.
     - high
     - Releases follow the last read performed, never completion further
       down the pipeline.
     - bench ``test=big``
   * - 6
     - Activity gating freezes the tail of the previous round.
     - medium
     - Valid bits and round tokens travel with the data, and each gate group's
       activity comes from the valid bits that it holds and receives.
     - every bench run at four lanes (the last integer round holds one
       candidate, the half and quarter rounds fill all lanes)
   * - 7
     - Closed clock gates block the synchronous reset.
     - high
     - The synchronized reset is ORed into every gate enable. The hold flops
       run on the free clock.
     - bench ``test=core_reset`` (reset during a hold) and the four-state
       simulation from power-up
   * - 8
     - A core-only reset leaves job accept out of step with the ring's
       control register.
     - medium
     - The ring side sends the control values after a core reset, and
       ``job_ready`` stays low until they arrive.
     - bench ``test=core_reset``
   * - 9
     - A serviced ring frame is serviced again by the next node.
     - medium
     - A node services a frame only with hop count zero and acknowledge clear.
     - bench ``test=ring`` (a modelled second node)
   * - 10
     - The plan's outline is at 47% utilization, not 53%.
     - medium
     - The outline is derived from the synthesized netlist at 53%.
     - the floorplan check in CI and the placed layout picture; the outline
       fixed at RTL freeze is 53% of the frozen netlist (specification,
       section Floorplan)
   * - 11
     - Adding 3 mW per SRAM on top of its Liberty power doubles it.
     - medium
     - No ``power.macro_mw`` while every SRAM is clocked. The Liberty already
       charges 3.2 mW per macro at 842 ps.
     - signoff ``power`` and ``ir`` at the first whole run: 26.6 mW for the
       eight SRAMs (3.3 mW each) from the Liberty alone, and 1.53% of drop
       (run record First routed block and whole sign-off run)
   * - 12
     - The hold blocks the last window read that the loader waits for.
     - high
     - The loader-dry request rises only once the issue registers hold no
       unperformed read. Meanwhile the issue stage issues empty rows.
     - bench ``test=random`` (``res_ready`` drops at partition ends)
   * - 13
     - A short core reset is missed by the ring side, and ``job_ready`` stays
       low.
     - high
     - The core holds a control-needed level from reset until the first
       control transfer. The ring side sends whenever it sees the level.
     - bench ``test=core_reset`` (pulses of two and three cycles)
   * - 14
     - A result receiver that waits for ``res_valid`` hangs the block.
     - medium
     - The interface requires ``res_ready`` high whenever the receiver has
       room. The stall rule is kept.
     - interface rule. The bench drives ``res_ready`` independently of
       ``res_valid``.
   * - 15
     - After a core reset, leftover beats are taken as the next job's data.
     - medium
     - The sources discard every beat of a lost job. The first beat accepted
       after reset is beat 0 of the first new job.
     - bench ``test=core_reset`` (reset in mid-stream)
   * - 16
     - Choosing LANES by cell count alone can pick a lane count that misses
       the throughput requirement.
     - medium
     - Only four or five lanes are allowed. The nearer to 48,000 placed cells
       is taken.
     - the synthesis cell count in runs/, and the goal on
       ``bench_cu32_cycles``
   * - 17
     - Every clone of a gate hangs on the gate's enable and test-enable nets,
       about 60 per lane data gate and 88 to 140 fF of wire and pins. Nothing
       after the tree repairs slew or capacitance, so an unbuffered enable
       takes about 350 ps of the cycle.
     - high
     - The tree stage runs ``repair_design`` ahead of timing repair. It had
       already failed setup by 13 ps on a lane enable at 409 ps of slew.
     - tree stage of the clean run, ``electrical`` in its sign-off run
       (run record Clock structure)
   * - 18
     - Clocked at leaf depth, the SRAMs get no hold from clock arrival, and
       about 380 input nets need 10 to 25 ps of delay cells each at FF.
     - low
     - Each SRAM buffer is fed one level up, from the net that feeds the
       cluster buffer, so the SRAM is clocked about 50 ps before the flops
       that write it. The setup margin of its inputs stays above 400 ps.
     - hold at FF in the clean run's sign-off, and its hold-buffer count
   * - 19
     - The plan's 300 ps is the median. Its own table gives 317 ps for the
       latest flop, and the first 36 ps are the port's driving cell.
     - low
     - The plan states the median, the latest flop and the SRAM figure, and
       that the cap is counted from the driving cell's input, as the
       project's clock check measures it.
     - project clock check in the clean run
   * - 20
     - ``scan_in`` and ``scan_out`` are timed against the core clock in
       ``func``, so the first and last flop of every chain are port registers,
       but the balance step only looked at the stream ports. A chain end on a
       small leaf could sit 32 ps early.
     - low
     - The balance step and the project's clock check include the scan ports.
     - project clock check in the clean run
   * - 21
     - Leaf cells are not sized by group, so a gate clone with three flops is
       about 30 ps faster than a full one, and the spread among gated flops
       comes from that.
     - low
     - Kept. Insertion delay is within the cap, and only port registers must
       sit near the mean. Those are balanced after the tree.
     - project clock check (flop arrivals min, median, p95, max)
   * - 22
     - SLVT in the lanes' synthesis breaks the 28% cap: the four lanes hold
       about 72,000 of 91,368 cells against a cap of 25,583.
     - high
     - The lanes are synthesized in LVT. SLVT goes first on the lane pipeline
       flops, then into timing repair only, and every stage of the flow
       counts SLVT against the cap and stops before writing its database when
       it is over (``check_slvt_cap`` in ``flow/common.tcl``).
     - the SLVT share on every stage line of the grade's runs (run record
       Speed grade closure) and the Vt mix check of its sign-off; the speed
       grade report sizes the budget
   * - 23
     - The grade's budget rested on 20 endpoints of an older database from a
       ranking script; every endpoint under about +80 ps fails at 769 ps.
     - high
     - Release 1.1's routed database was timed at 769 ps with sign-off's
       constraints and extracted parasitics before any build of the grade:
       672 endpoints in 16 classes, worst -56.1 ps, 5,420 cells on their
       paths (5.9%), which the levers can cover within the cap.
     - run record Speed grade report (the project's script, its control at
       842 ps giving sign-off's +16.9 ps, and sign-off's own slack check at
       769 ps on the same database)
   * - 24
     - An SLVT clock tree moves the mean clk arrival, to which the core
       balances its tree, about 30 ps earlier at SS and 10 ps at FF; sign-off
       does not see it.
     - high
     - The tree stays in LVT at every level. The project's clock check
       compares the mean flop arrival with release 1.1's (255.3 ps at SS,
       157.9 ps at FF) and fails beyond 10 ps.
     - project clock check at SS and FF in each level's sign-off; its
       self-test fails on the released tree with every clock buffer in SLVT
       (mean 226.2 ps at SS, 29.1 ps early)
   * - 25
     - ``res_ready`` to the result skid buffer (a load enable of fanout 51)
       closes only with almost its whole path in SLVT: it needs 56.1 ps.
     - medium
     - The levers first. The RTL change is named in the specification (the
       skid buffer takes a result whenever one arrives while the output
       register is full, so that ``res_ready`` drives only the valid and
       pointer flops) and is made only if the grade's runs show that the
       class cannot close.
     - run record Speed grade report (the class's paths) and run record
       Speed grade closure (the class at each stage)
   * - 26
     - Timing and hold repair come after detailed routing and fill. Each new
       scan flop makes two short scan links that are hold-critical in shift
       at FF, and cells added once fill has taken the free sites and the last
       route is done cannot be legalized or keep unrouted nets.
     - medium
     - One ECO round in the usual order: fill removed, the edit, new cells
       legalized with every existing cell locked, setup and hold repair with
       sign-off's parasitics of the base level, the wires of changed nets
       removed, incremental global route, detailed route and fill. A second
       round repairs what still misses through the patch with sign-off's
       extraction of the first round's routed database, in which the patch's
       nets have their wires.
     - run record Functional ECO 1 at both ECO levels: no open net after the
       last route, DRC and LVS as the base level's, at most 100 cells added
       (goal ``cells_added``); hold at FF on every new scan link, as the ECO
       stage reports it
   * - 27
     - Copying cones back to ports loads ``res_ready`` again. The new bit-63
       flops of the output register and skid entries load under enables built
       from ``res_ready``, and a second copy of that logic from the pin would
       load the path that failed by 56.1 ps at 769 ps before the grade's
       repair.
     - medium (high at 769 ps)
     - The patch reuses every net whose cone the routed netlist already
       holds, so the new bits take the enables and selects of their bit-62
       neighbours and only the data path is new. An input is read at its port
       buffer's output, not at the port's net. ``res_data[63]`` becomes a
       timed output with the result port's budget.
     - ``res_ready`` paths timed before routing and at sign-off at both ECO
       levels against release 1.2's (``scripts/res_ready.tcl``); the ECO
       stage's check that ``res_ready``'s net and its port buffer's net gain
       no pin; sign-off at 769 ps of ``tarija_gpm_1300mhz_eco1``
   * - 28
     - "The nearest chain" can put a ``clk`` flop into the ``ring_clk`` chain
       8, which runs through the ring node beside the result queue. The chain
       then crosses between the clocks without a lockup latch, and the
       specification's chain lengths no longer hold.
     - low
     - New flops join only ``clk`` chains 0 to 7, between two flops on the
       same clock leaf where possible. The ECO stage stops when the link lies
       outside chains 0 to 7, and the specification gives the ECO levels'
       chain lengths.
     - the scan shift simulation through all nine chains on both ECO
       netlists, and hold in shift at FF on the new scan links
