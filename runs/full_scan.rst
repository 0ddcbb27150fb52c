Full scan
=========

Three stream ready registers (``u_ports.job_ready_q``, ``org_ready_q``,
``ref_ready_q``) and the four flops of the two reset synchronizers
(``u_core_rst.stage1/2``, ``u_ring_rst.stage1/2``) are not on the chains.
All seven have an asynchronous clear. ASAP7 has no scan flop with one, and
the flow builds no mux-D scan cell, so putting them on the chains would need
a scan mux ahead of each, on the synchronizer's first stage and on the ready
ports' own registers.

Decision: they stay off, each with its reason in the specification's Scan
section. The ready registers' clear is what stops every stream from the
moment a core reset asserts; a scan flop with a synchronous clear would leave
a ready high for up to two cycles after ``rst_n`` falls. Their D-side logic is
not tested by scan, which the Scan section states.

================================ =========================== ===========================
figure                           before                      second clean run
================================ =========================== ===========================
flops on chains                  9,117                       9,117
chains 0 to 7                    1,123 or 1,124 flops        1,123 or 1,124 flops
chain 8 (ring_clk)               131                         131
flops off the chains             7, no reason written        7, a reason each in the
                                                             specification
scan shift, all nine chains      pass                        ``SCAN SHIFT PASS``
================================ =========================== ===========================
