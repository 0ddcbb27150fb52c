Hand-off views on the routed block
==================================

``make views`` had never been run on a routed database. We ran it on the
block after its second ECO round, the database of the last whole sign-off
run (see First routed block and whole sign-off run), copied into a build
folder of its own. Both hand-off models were then read into a small top,
as the encoder core would read them, and the port paths were compared with
the block's own timing.

Commands, from the project's root with ``build/`` linked to that folder::

    make views THREADS=4 -o build/tarija_gpm/6_eco.odb -o build/tarija_gpm/6_eco.gds
    make views-commit -o build/tarija_gpm/6_eco.odb -o build/tarija_gpm/6_eco.gds
    signoff run signoff/tarija_gpm.toml --only rebuilt -D layout=6_eco --out <own folder>
    make views-top -o build/tarija_gpm/6_eco.odb -o build/tarija_gpm/6_eco.gds
    make views-top-selftest -o build/tarija_gpm/6_eco.odb -o build/tarija_gpm/6_eco.gds

The ``-o`` options keep make from rebuilding the database, whose stages were
run from an earlier commit of the flow.

Views
-----

The first run of the old script finished without an error, but its models
were not usable:

* It wrote the SPEF and never read it back, so ``write_timing_model`` timed
  the block without wires. Its SS model gave 4.53 fF on ``clk`` and 324.7 ps
  from ``clk`` to ``job_ready`` at the smallest load, against 11.22 fF and
  435.9 ps once the parasitics are read.
* ``VDD`` and ``VSS`` came out as signal inputs, and the cell's area was
  that of its cells (17,404 um2) instead of the outline.
* ``write_abstract_lef -bloat_occupied_layers`` obstructed M8 and M9 over the
  whole block, which covers the supply pins, and also the four implant
  layers.
* The SPEF carried the time of writing, and only the functional SDC was
  written.

``flow/views.tcl`` now extracts, writes and reads back each corner's SPEF in
a session of that corner alone, times the model from the functional SDC
without ``set_driving_cell``, and turns the supply ports into ``pg_pin``
groups with their voltage maps. The abstract keeps the obstructions on M1
to M7, and M8 and M9 hold only the supply pins, which cover every shape of
the block on those layers. The netlist leaves out the fill, decap and tap
cells. ``flow/views_sdc.tcl`` writes the SDC of ``func`` and ``shift`` as
the timer holds them at SS, port drivers included. The database is the one
that the views target depends on, so the views follow the next routed block
without a change.

The four sessions took 4 to 6 minutes on four threads. Two more builds gave the
same bytes in all eight files. The SPEF equals sign-off's own extraction but
for its date line, and the netlist equals sign-off's ``final.v``. The LEF
and both Liberty files are committed under ``views/``, each with a first
line that names its generator, and are listed under ``[[rebuilt]]``::

    PASS  rebuilt      3 of 3 items passed, 0 s

The GDS was not rebuilt. It is ``6_eco.gds`` as the ECO stage streams it,
and KLayout writes the time of writing into its library and cell headers,
so two streams differ in those bytes. ``flow/gds.py`` belongs to the stages
before the views, which we left as they are.

The models at a top
-------------------

``scripts/views_block.tcl`` times the routed block at one corner as sign-off
does (its own SDC with the port drivers, the parasitics of the views) and
writes the worst setup and hold slack through each port, together with the
early and late clock arrival at the register that the port budgets count
from. ``scripts/views_top.tcl`` builds a top with one port for each of the
block's ports, reads only the tech LEF, the abstract and one corner's model,
and fails unless every port of the block is in both with its direction. It
puts the specification's functional budgets, driver and load on the pins,
clocks the core's side by virtual clocks at the block's port-register
arrival, and applies the specification's 5% OCV to the model's arcs.

Worst slack of each interface, in ps, at SS:

=============== ============= ============= ============= =============
interface       setup block   setup model   hold block    hold model
=============== ============= ============= ============= =============
job inputs      84.0          109.8         57.6          81.3
org inputs      90.9          114.3         50.5          81.6
ref inputs      -19.4         10.4          48.2          77.3
res_ready       37.5          62.7          69.8          102.5
job_ready       320.0         332.3         119.4         128.2
org_ready       203.0         215.7         184.3         198.7
ref_ready       72.6          87.8          228.9         242.0
res outputs     160.9         172.7         75.8          84.3
ring inputs     5,540.7       5,564.4       36.9          44.6
ring outputs    5,722.4       5,727.6       87.2          95.0
=============== ============= ============= ============= =============

and at FF:

=============== ============= ============= ============= =============
interface       setup block   setup model   hold block    hold model
=============== ============= ============= ============= =============
job inputs      234.9         253.3         11.9          27.2
org inputs      260.9         277.6         6.0           23.0
ref inputs      158.9         178.2         1.2           17.0
res_ready       203.2         223.0         49.5          65.1
job_ready       399.5         402.7         60.9          69.7
org_ready       309.2         312.4         103.5         115.6
ref_ready       191.4         198.2         135.1         144.7
res outputs     300.2         302.9         39.6          49.2
ring inputs     5,746.9       5,760.6       11.0          16.7
ring outputs    5,836.5       5,838.8       43.0          48.2
=============== ============= ============= ============= =============

The block's side agrees with sign-off: -19.4 ps from ``ref_valid`` at SS,
0.33 ps on ``ref_data[56]``. The register that the budgets count from is
clocked 292.7 ps (early) to 340.0 ps (late) after the ``clk`` pin at SS, and
182.4 to 213.8 ps at FF. For ``ring_clk`` it is 125.1 to 147.0 ps and 80.5
to 94.3 ps.

Ports that differ
-----------------

The model is optimistic on every port path, and every timed port differs by
more than 5 ps at SS (449 of 474 budgeted ports; the 24 unread data bits and
``res_data[63]`` have no path on either side). At FF 444 ports differ. The
differences have three causes.

================================ ============ =============== ===============================
ports and check                  model minus  model minus     cause
                                 block, SS    block, FF
================================ ============ =============== ===============================
every input, setup               +14 to +30   +10 to +20      no OCV in the check arcs
every input, hold                +8 to +38    +6 to +19       no OCV in the check arcs
every output, setup              +5 to +16    +2 to +8        ideal edge on ``clk``
every output but the one below,  +6 to +36    +4.6 to +28     ideal edge, and one value
hold                                                          per output
``ring_out_valid``, hold         +112.7       +69.5           one value per output
================================ ============ =============== ===============================

* No OCV in the check arcs. ``write_timing_model`` sets every derate of the
  SDC aside while it builds the model (OpenSTA's ``saveSdc`` in
  ``MakeTimingModel.cc``), so a setup or hold arc holds the nominal
  difference of the data path and the clock path. The block's own check
  derates the two apart by 5% each. For ``job_data[0]`` at SS the model's
  setup time is -116.0 ps at the ``clk`` pin, and the block's paths give
  -99.1 ps (port to register 173.0 ps late, ``clk`` to register 291.4 ps
  early, setup 19.2 ps). A factor on a check arc at the top cannot restore
  this. The clock-to-output arcs are plain delays and take the top's 5%.
* Ideal edge on ``clk``. The models are written without the port driver,
  as they must be, or its delay enters every arc. The ``clk`` pin then has an
  ideal edge, where the specification's driver gives 54 ps at SS, so the
  first clock buffers are faster in the model and every clock-to-output arc
  is about 10 ps short at SS. In a trial session a 20 ps edge on ``clk`` moved
  every arc by 5.9 ps, and a model with the driver's 54 ps edge on ``clk``
  and 21 ps on the other inputs brought the output setup within 3 ps of the
  block. It was not
  adopted, because it needs the driver's edge at each input of each corner
  from a session of its own, and the input checks would still lack their OCV.
* One value per output. A clock-to-output arc holds the latest path, and the
  top uses it for hold too. The latest path to ``ring_out_valid`` starts at
  the ring reset synchronizer and passes the valid gate (399.6 ps at SS),
  while the earliest starts at ``u_ring.out_valid`` (236.5 ps).

Until the models carry these margins, an integrator must time the boundary
flat, from the netlist and SPEF, or keep the margins of the table above.
The integration notes give them per corner.

Self-test
---------

``make views-top-selftest`` runs the top with a missing SS model and with a
copy of it without ``res_valid``::

    caught missing_SS.lib: VIEWS TOP FAIL: build/tarija_gpm/views_top/missing_SS.lib is missing
    caught spoiled_SS.lib: VIEWS TOP FAIL: 1 ports differ from the block: {res_valid (model)}
    2 passed, 0 failed

Not run or not checked
----------------------

* The views were built from the second ECO round's database, not from a
  clean run of the current flow. They will be rebuilt and committed again
  from the next routed block, and ``rebuilt`` fails until then.
* The GDS was not streamed twice, and its time stamps were not removed.
* No model was written for the shift mode, nor at TT. Scan ports in the
  functional mode, the resets and the clocks have no budget in the
  specification and were not compared.
* The abstract was read by OpenROAD at the top, but no router was run to it.
