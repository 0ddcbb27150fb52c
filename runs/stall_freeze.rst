Stall freeze check
==================

The specification makes it a release criterion that every pipeline register
freezes at most two cycles after ``res_ready`` falls or the loader runs dry,
with no sample dropped. Before this change the testbench checked bit-exact
results under back-pressure and gaps, but nothing checked the freeze itself.

Change: the top-level testbench, built with ``FREEZE_CHECK``, checks from the
second edge after each hold request until its release that the gate enables
of the loader's read side, the lanes and the sequencer are low and that the
registers behind them keep their values, and counts the cycles it checked.
``scripts/freeze_check.sh`` runs the twelve bench runs on RTL under Verilator
and fails when a run fails, checks no cycle or prints no count. The
specification's Hold section names the runs. The netlist runs keep checking
bit-exact results under the same back-pressure and gaps, without the freeze
check.

A copy whose hold reaches the lanes one cycle later
(``tests/cases/faults/late_lane_hold.patch``) is the ``[[fault]]``
``late_lane_hold`` in the sign-off configuration.

=============================== ================ ===============================
figure                          before           second clean run
=============================== ================ ===============================
runs with the freeze checked    0                12 of 12 (``FREEZE CHECK PASS:
                                                 12 runs``)
cycles checked, random set a    \-               16,100 in 1,765 holds
cycles checked, workload        \-               1,056 in 10 holds
fault ``late_lane_hold``        not planted      killed: ``freeze: lane gate
                                                 enables are 11111111``
control mutants caught          \-               19 of 20
=============================== ================ ===============================

The survivor among the control mutants is number 91 (``rtl/gpm_lane.v:42``,
``|act_q`` inverted in the logic of ``ctrl_busy``). It changes no output in
the functional mode. The lane token proof shows that the state in which it
would stop a lane's tokens is never reached, and that its extra control clock
edges load only the values already held. No bench case that keeps to the
functional mode can catch it (run record *Control mutant 91*).

Known weakness: while a hold lasts, the sequencer's issue register may still
step when the issue stage is empty; the check allows that and the
specification's Hold section says so.
