Hold cell count
===============

In the second clean run ``6_eco.odb`` held 2,234 cells named ``hold*``,
while the three hold repairs' lines (``RSZ-0032``) add up to 2,105. We
counted the cells in every stage database of a full rebuild at 17ff01f
(``make signoff THREADS=8`` from an empty build) and set each count against
the repair lines in the stage's log. The rebuild printed the same repair
lines as the second clean run (1,858, 78 and 169) and ended with the same
2,234 cells, so its figures stand for that run. The second clean run's own
databases and logs were not kept and were not looked at.

Counts
------

``scripts/hold_cells.tcl`` reads one database and prints its cells named
``hold*``, how many follow the resizer's ``hold<N>`` pattern and their
masters. With ``HOLD_NAMES`` set it also writes the sorted names, so that
two stages can be compared with ``comm``::

    HOLD_DB=build/tarija_gpm/5_1_grt.odb HOLD_NAMES=/tmp/grt.names \
      openroad -no_init -threads 2 -exit scripts/hold_cells.tcl

=============== ============= ============= ================ ==========
database        cells named   added in the  repair line      difference
                ``hold*``     stage         (``RSZ-0032``)
=============== ============= ============= ================ ==========
``3_place``     0             0             none             0
``4_cts``       1,858         1,858         1,858            0
``5_1_grt``     2,065         207           78               129
``5_route``     2,065         0             none             0
``6_final``     2,065         0             none             0
``6_eco``       2,234         169           169              0
total                         2,234         2,105            129
=============== ============= ============= ================ ==========

Every one of the 2,234 cells is an ``HB4xp67_ASAP7_75t_L`` named
``hold<N>``. No cell named ``hold*`` disappears between stages: each
stage's name list contains the one before. The detailed route and finishing
stages run no repair and add none. Nothing else in the flow makes such names
(the scan port buffers are ``input_<port>``), so setup repair, cloning and
scan stitching are ruled out.

Cause
-----

The whole difference is the global-route stage's. Its log::

    hold: 410 input port nets kept free of hold delay
    [INFO RSZ-0046] Found 268 endpoints with hold violations.
        final |       0 |      78 |            0 |    +0.1% |  10.007 |   0.000 | u_ports.ref_entry1[190]$_DFFE_PN_/D
    [INFO RSZ-0032] Inserted 78 hold buffers.

while the stage added ``hold8370`` to ``hold8577``, 207 cells, with
``hold8499`` missing from the sequence. The tree stage's 1,858 names
(``hold6426`` to ``hold8283``) and the ECO's 169 (``hold8638`` to
``hold8806``) have no gap.

In the OpenROAD resizer source (``RepairHold::repairEndHold``) each hold
buffer is inserted inside a journal. When the buffer raises the driver's slew
by more than 20%, or lowers the worst setup slack while that slack is below
the setup margin, the journal is restored and ``inserted_buffer_count_`` is
set to zero. ``RSZ-0032`` and the ``final`` row of the progress table both
print that counter, so they count only the buffers kept after the last
buffer that was backed out. Before the hold repair at global route the worst
setup slack was 4.853 ps, under the 5 ps margin, so any buffer that cost the
worst path a little would be backed out. At the tree stage and in the ECO no
buffer was backed out, and their lines are exact.

We replayed the global-route stage up to its hold repair in a session of our
own, on the rebuild's ``4_cts.odb`` at 2 threads, with ``set_debug_level RSZ
repair_hold 3`` and the ``hold*`` cells counted before and after the call
(nothing was written). It gave the same figures, and the debug lines show
208 insertions::

    replay: setup wns before hold repair 4.853
    [DEBUG RSZ-repair_hold]  insert hold8370
    ...
    [DEBUG RSZ-repair_hold]  input376/Y hold_slack=15.320/8.955 setup_slack=468.480/462.322 fanouts=1
    [DEBUG RSZ-repair_hold]  insert hold8499
    [DEBUG RSZ-repair_hold]  place6047/Y hold_slack=15.199/8.843 setup_slack=612.670/602.022 fanouts=1
    [DEBUG RSZ-repair_hold]  insert hold8500
    ...
    [DEBUG RSZ-repair_hold]  insert hold8577
    [INFO RSZ-0032] Inserted 78 hold buffers.
    replay: hold cells before 1858, after 2065, added 207

``hold8370`` to ``hold8498`` are the 129 buffers kept before the back-out,
``hold8499`` is the one backed out, and the 78 after it are the ones the line
reports.

Consequences
------------

* ``RSZ-0032`` is a lower bound on the buffers a repair call leaves in the
  design. The count of ``hold*`` cells in the databases is the figure to
  record.
* The global-route repair of the second clean run inserted 207 hold buffers,
  not 78. The tables of records Hold closure and The clean run give the
  repair line's 78.
* The first clean run's lines (1,877, 248 and 229) add up to its 2,354 cells,
  so no buffer was backed out there.

Not checked
-----------

* The installed OpenROAD (``26Q2``) was not read in source. The reset was
  read in the upstream resizer source and matches what the installed build
  printed and left in the database.
* The log does not say which of the two conditions backed out ``hold8499``
  on the output of ``input376``.
* Counts of older runs (gate-clone run, first routed block) were not
  recounted. Their hold buffer figures are repair lines and may be low in
  the same way.
* The ECO log shows ``EST-0027`` (no estimated parasitics, wire load models
  used) before its repair calls, and the ECO's own report gives a hold WNS
  of -9.6 ps on global-routing estimates. Neither bears on the count, and
  neither was looked into.
