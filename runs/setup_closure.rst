Setup closure
=============

The last whole run of the older flow (record First routed block and whole
sign-off run, second ECO round) failed ``slack`` at SS::

    fail setup/func/SS: -19.4 ps, ref_valid to u_ports.ref_full[0]; 2 endpoints miss

Cause: the capturing register was clocked 65 ps after the mean register
arrival, from which the port budgets count, so the ECO padded the reference
input for hold and the padding lengthened the setup path. The fix is the
register's arrival (record Clock structure): in the clean runs every port
register lies within 16.2 ps of the mean at SS, and no ECO touches clock nets.

First clean run
---------------

``make signoff`` at commit 551d3a8 from an empty build, 8 threads. Sign-off
failed one endpoint::

    fail setup/func/SS: -0.014976 ns (at least 0), job_valid to u_ports.job_ready_q$_DFF_PN0_/D; 1 of 19236 endpoints miss

The path in sign-off's ``timing/func/SS/setup.rpt``::

    0.6160 v input external delay
    0.6233 v job_valid (in)
    0.7241 v hold8758/Y (HB4xp67_ASAP7_75t_L)      100.8 ps
    0.7748 v input65/Y (BUFx4_ASAP7_75t_L)
    ...
    1.0398 ^ u_ports.job_ready_q$_DFF_PN0_/D
    -0.0150   slack (VIOLATED)

``hold8758`` is not in the tree-stage or global-route databases of that run:
the ECO's hold repair put it between the port and its input buffer, for a
short path from ``job_valid`` to one register (``_087973_`` and its flop).
There it delayed every path from the port, the long one to ``job_ready_q``
too. The ports' minimum input delay is 0 from the mean arrival, so the
shortest port paths do need hold delay; the cause is where the delay went.

Fix (commit 1dd742f, ``flow/hold.tcl``): every hold repair (tree stage,
global route, ECO) marks the nets from the input ports to their input buffers
don't-touch and passes the setup margin (5 ps) to the repair. Tried on the
first clean run's ``6_final.odb`` with the ECO alone (4 threads): the repair
again inserted 229 hold buffers for 263 endpoints, and ``hold8758`` now sits
behind ``input65``, on the branch to ``_087973_`` only::

    input65 BUFx4_ASAP7_75t_L
      hold8758 HB4xp67_ASAP7_75t_L
        _087973_ AND2x2_ASAP7_75t_L
      _096536_ AO21x1_ASAP7_75t_L          (towards job_ready_q)
      _096533_ AND3x1_ASAP7_75t_L

The worst 20 endpoints
----------------------

``scripts/worst_paths.tcl`` on the first clean run's ``6_eco.odb`` with
sign-off's SS parasitics and the mode's own constraints, one path per
endpoint. It is a ranking, not a verdict: on the ``job_valid`` path it reads
-6.6 ps where sign-off reads -15.0 ps (not investigated; sign-off's figure
stands).

=================================== ===== ============== ==================================
group                               paths slack (ps)     cause and action
=================================== ===== ============== ==================================
``job_valid`` to ``job_ready_q``    1     -6.6           hold buffer at the port; fixed in
                                                         ``flow/hold.tcl`` as above
lane vertical filter, phase to      8     +16.1 to       eight-tap sum after the phase
``vsum3``                                 +29.2          select inside a lane; met, no
                                                         action
``res_ready`` to ``skid_entry1``    5     +21.9 to       result skid buffer load enable,
                                          +27.9          fanout 51; met, no action
lane horizontal filter, phase to    3     +25.0 to       as the vertical filter; met
``hsum1``                                 +29.9
lane weighted sum, ``wgt5`` to      3     +29.1 to       weighted sum; met
``wsum6``                                 +30.5
``vsum3`` to ``pred4``              1     +27.3          met
=================================== ===== ============== ==================================

In ``shift`` the 20 worst endpoints are ``rst_n`` to the lanes' and the
loader's gate clone enables, with +126 to +141 ps of slack. The stream ports are not timed at 842 ps in that mode.

Results
-------

The second clean run's figures are in the record The clean run.
