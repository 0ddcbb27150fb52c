Hold closure
============

The last whole run of the older flow (record First routed block and whole
sign-off run) failed hold at FF in both modes::

    fail hold/func/FF: -1.9 ps, u_seq.iss_org_addr[7] to u_seq.org_word[5]/SI
    fail hold/shift/FF: -1.9 ps on the same scan path

Cause: that ECO round buffered clock nets (the port registers' branch among
them) after the hold repair, which moved the capture clock of that scan path.
Its tree stage needed 3,525 hold buffers (record Clock gate clones and the
denser power grid), because the old tree spread the registers over 140 ps.

Fix: the clock structure (record Clock structure). Registers now lie within
about 70 ps of one another at SS, and the ECO no longer edits clock nets, so
the hold repair's picture of the clock stays true after it. Hold is repaired
at the tree stage, after global route and in the ECO on the routed database,
each with a 10 ps margin (``flow/hold.tcl``). Since the second clean run the
repair keeps off the nets from input ports to their input buffers and keeps
5 ps of setup margin (record Setup closure).

================================== =============== =============== ===============
figure                             gate-clone run  first clean run second clean run
================================== =============== =============== ===============
hold buffers, tree stage           3,525           1,877           1,858
hold buffers, global route         \-              248             78
hold buffers, ECO                  \-              229             169
cells named hold* in ``6_eco``     \-              2,354           2,234
hold slack at FF, sign-off (ps)    -1.9 (older     +10.0           +10.0
                                   flow's run)
``u_seq.org_word[5]/SI``           -1.9            met             met
================================== =============== =============== ===============

The hold buffer counts are the repairs' own lines (``RSZ-0032``). In the
second clean run the routed database holds 129 more cells named ``hold*``
than those lines add up to, because the global-route repair's line counts
only the buffers kept after the one it backed out, and that repair inserted
207 (record Hold cell count). The gate-clone run was not routed; its hold figure at sign-off is from the
older flow's routed run. In the first clean run 367 hold cells sat on the nets
from input ports to their input buffers, put there by the tree-stage and
global-route repairs; on single-load ports that costs nothing, on
``job_valid`` it cost 15 ps of setup. In the second run's ``6_eco.odb`` none are there (query of the database's port
nets for HB cells).
