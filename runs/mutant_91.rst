Control mutant 91
=================

Each lane has a control clock gate for its round tokens (``last_q``,
``act_q``) and its round configuration (``cfg_round`` and the select copies).
Apart from the hold, the reset and the test input, it opens on ``ctrl_busy``,
which is ``bc_valid | (|last_q) | (|act_q)``. Sign-off's mutant 91 inverts
the ``|act_q`` term in lane 3. The testbench does not catch it, and the
proof that sign-off tries on each survivor does not finish on this design:

::

   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 91 (control): rtl/gpm_lane.v:42: '|act_q' inverted, in the logic of g_lane[3].u_lane.ctrl_busy

Cause
-----

The two enables differ only while ``bc_valid`` is low and ``last_q`` is
clear. With ``act_q`` also clear, the mutant adds a clock edge that loads
zeros into token registers that already hold zeros, and the configuration
registers load only with ``bc_valid``, so nothing changes. With ``act_q`` set,
the mutant would stop the tokens while the datapath runs on, and the lane
totals would go wrong. That state needs an active row followed by an empty
broadcast slot with no round-end token in between.

We found no way into it. In ``S_RUN`` the sequencer issues a row on every
step of its issue register until the row that carries ``iss_last``. The
loader's stages and the broadcast register only pass valid bits on, and a
hold only holds or repeats a row, never inserts an empty one. The lanes and
the broadcast register follow the same ``hold_q2``. So every active row
reaches a lane followed by another row or by its own round-end token, and the
``|act_q`` term never decides the enable as built. No bench case in the
functional mode can reach the state, so we proved the rule instead.

Proof
-----

``scripts/token_proof.sh`` runs ``formal/token_proof.sby`` (SymbiYosys, ABC
PDR) on the whole block with all four lanes. The harness asserts ``rst_n``
in the first cycle and then leaves every stream input, ``res_ready``,
``rst_n`` and ``scan_mode`` free. ``scan_en`` is held low, as the
specification requires in the functional mode. The SRAMs, the ring and the
lane totals are cut out, so read data, ring control values and candidate
costs are free as well, and ``formalff -declockgate`` turns each ICG into a
clock enable. A checker bound into every ``gpm_lane`` asserts from the
second cycle on:

* ``act_q`` is clear whenever ``bc_valid`` is low and ``last_q`` is clear;
* in that state, the values that the mutant's extra edge would load
  (``{last_q[6:0], bc_valid & bc_last}``, ``{act_q[5:0], act_in}``) equal the
  held ones, and ``bc_valid & bc_first`` is low.

::

   engine_0: Property proved.  Time =     0.18 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The selftest (``--selftest``) runs the same proof on a copy of the RTL whose
issue register drops row 5 of every strip
(``iss_valid <= issue_row & (row != 7'd5);``), which leaves a gap inside each
round. It must end in FAIL with a failed assertion. An error, a time-out or
an undecided run fails both the proof and the selftest, and so does a model
without the 16 lane asserts (a checker that did not bind).

::

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion token_proof_top._witness_.check_11507 at token_proof.sv:81.13-81.48 step 37
   DONE (FAIL, rc=2)

Both run in ``make ci`` (``token_proof``, ``token_proof_selftest``) and the
proof also in ``make signoff``. The proof takes about 6 seconds and the
selftest about 13.

================================ ====================== ======================
figure                           before                 after
================================ ====================== ======================
control mutants caught (bench)   19 of 20               19 of 20, no change
mutant 91                        survivor, undecided    equivalent in the
                                                        functional mode
                                                        (``TOKEN PROOF PASS``)
proof selftest, planted gap      \-                     FAIL at step 37
================================ ====================== ======================

Not checked
-----------

* ``scan_en`` high in the functional mode. A run on a copy of the harness
  with ``scan_en`` left free fails at step 247. Its counterexample raises
  ``scan_en`` during holds, and a round's last row is lost between the
  loader's issue and align stages. The specification keeps ``scan_en`` low
  outside scan, and the sign-off configuration holds it at 0, so we wrote no
  testbench case for it.
* The ring's own logic, the SRAM contents and the datapath, which the proof
  replaces by free values. The rule holds for any values, so this only widens
  what is proved.
* Netlists. The proof reads the RTL only.
* Sign-off still reports 91 as a survivor, since its own proof does not
  finish. The RTL and the testbench are unchanged. After this change
  ``signoff run --only design,bench,mutants`` on 4 cores passed all three
  checks (bench 16 of 16 items, mutants 30 of 30 and 19 of 20) with the same
  note on 91. Coverage, gate-level runs and the rest of sign-off were not run
  again.
