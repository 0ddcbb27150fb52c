Timing models that bound the block
==================================

Release 1.0's timing models were optimistic on every port path. On the same
routed database, a top that reads the abstract and one model gave more slack
than the block's own timing by up to 29 ps on input setup at SS and 71 ps on
``ring_out_valid`` hold. We traced three causes.

* ``write_timing_model`` sets the SDC's derates aside, so its arcs are
  nominal. The block's own timing has 5% OCV (10% on the SRAMs).
* The model was written from constraints without the port driver, so every
  arc counted from an ideal edge with no slew on the clock pin.
* A Liberty arc has one value, so each clock-to-output arc gave the latest
  path, and the core timed hold with it too.

Fix
---

``make views`` keeps ``write_timing_model`` for the pins, their capacitance
and the list of arcs, and replaces every value with one measured on the
routed block under the functional constraints, with the drivers, the
derates and the extracted parasitics (``flow/views_model.tcl``). Each corner
now has a late and an early model (``tarija_gpm_SS_max.lib``,
``tarija_gpm_SS_min.lib`` and the same at FF), read with ``read_liberty -max``
and ``-min``, and the core gives them a derate of 1.0.

A first try counted the arcs from the block's own arrival at each pin after
its driver. The top then missed the block by up to 18 ps, because the two
timers see different loads on the driver: the block the routed net, the top
the pin's capacitance alone. On ``clk`` at SS the block's driver took 27.5 ps
and the top's 21.6 ps into the same 10.63 fF. The arcs now count from the
arrival that a top computes for the specification's driver into the model's
pin capacitance, which ``flow/views_pins.tcl`` measures in a timer session of
its own. Clock reconvergence does not enter: with it on and off, the port
slacks that we sampled were equal, and the model's slacks meet the block's
(which allow for it) on every port.

``flow/views_model.tcl`` stops when an arc of the model has no path in the
block, or a measured path has no arc in the model. Both were seen once, in a
scratch session on a model text with the hold arcs of ``job_valid`` cut out
(``views: 1864 measured arcs are not in the model``, the cut took more than
those arcs) and with one of its arcs moved to ``ring_clk`` (``views: the
block has no path for the model's arc job_valid ring_clk hold rise``).

``make views-top`` now fails on any budgeted port check where a model's slack
is more than 1 ps above the block's, and lists those more than 10 ps below.
It also covers the scan ports under their functional budget. The self-test
(``make views-top-selftest``) adds a model whose arc at the closest port
check is moved 5 ps ahead (``scripts/views_spoil.py``), and that model must
fail.

Results
-------

Model minus block slack, largest and smallest over the budgeted port checks
(ps). Before: release 1.0's scripts in the rebuild at commit 17ff01f, whose
layout and sign-off figures equal release 1.0's, 474 ports without the scan
ports. After: the new scripts on the same database, 494 ports.

============== ============== ============== ============== ==============
check          before, SS     after, SS      before, FF     after, FF
============== ============== ============== ============== ==============
inputs, setup  +14.3 to +29.0 -0.45 to +0.42 +10.1 to +20.1 -0.31 to +0.40
inputs, hold   +10.5 to +25.7 -0.08 to +0.09 +4.1 to +11.8  -0.09 to +0.10
outputs, setup +8.4 to +13.2  -0.05 to +0.05 +0.9 to +6.2   -0.05 to +0.05
outputs, hold  +2.1 to +70.8  -0.05 to +0.05 +3.1 to +49.2  -0.05 to +0.05
============== ============== ============== ============== ==============

The release run at 4796abc built the same models from an empty build, and
its ``make views-top`` gave the same figures to the last digit (integration
notes, section Port timing)::

   VIEWS TOP PASS: SS, 494 ports timed through the abstract and the models, none more than 1.0 ps ahead of the block, 0 checks more than 10.0 ps behind it
   VIEWS TOP PASS: FF, 494 ports timed through the abstract and the models, none more than 1.0 ps ahead of the block, 0 checks more than 10.0 ps behind it
   views_spoil: res_ready setup (input) moved 5 ps ahead; the model was +0.42 ps from the block there
   VIEWS TOP FAIL: SS, 1 port checks where the model is more than 1.0 ps ahead of the block: {res_ready setup +5.42 ps}

Not checked
-----------

* The setup and hold arcs are scalar, taken at the slew of the
  specification's driver. A core that drives a pin with a much slower edge
  is not bounded by them. The clock-to-output tables follow the load, but
  only their value at the functional load was measured.
* The models hold the functional mode. The shift mode's port timing is
  given by the hand-off SDC and the netlist only.
* Only the comparison at a top built from the abstract and the models was
  run. No core netlist was timed against them.
