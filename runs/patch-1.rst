patch-1: buffers on the trimmed base database, routed as a patch (not finished)
===============================================================================

``make -f flow/flow.mk patch`` on trim-1's database, with the patch stage as written then
(``flow/scripts/patch.tcl``): every placed cell locked, a new global route, electrical repair
and hold repair with a 10 ps margin on the extracted wires, legalization of the new cells,
the wires of every net of a new or changed cell removed, an incremental global route and the
detailed route.

::

    PATCH before: setup 0.46 ps, hold 2.93 ps, slew misses 13, capacitance misses 0
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
    [INFO RSZ-0046] Found 41 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    PATCH after hold repair: setup 0.46 ps, hold 10.00 ps, slew misses 13, capacitance misses 0
    PATCH: 47 new cells, 48 cells new or changed, wires of 98 nets removed
    [ERROR DRT-1231] Pin u_count_unit.g_bank\[2\].u_pipe.read_dest\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_evacuator.u_dram_read.beat_data\[39\]$_DFFE_PP_/SE does not have access point
        Completing 30% with 244 violations.
        elapsed time = 00:31:46, memory = 40252.70 (MB).

Electrical repair saw the three long nets still over the limit after its buffers, because
the nets that it split kept their extracted wires in the session (13 misses before and
after). The detailed route did not keep to the 98 nets: its first pass worked over the whole
die and held 40 GB, as much as a full route, and it reported two scan-enable pins without an
access point, as eco-3 did. It ran beside the strip outline's route, was held for 25 minutes
while that route needed the memory, and was stopped at 30% of its first pass so that both
sign-off runs could start. The stage is in the flow but not in the chain to the final stage,
which reads the trim stage's database.

Later starts
------------

=======  ===============================================  ========================================
start    change                                           outcome
=======  ===============================================  ========================================
second   electrical repair left out; 41 hold buffers,     killed by the kernel for memory at 10%
         82 nets without wires                            of the first pass, beside both sign-off
                                                          runs; no DRT-1231 by then
third    the same, started again                          killed for memory at 10% again (31 GB
                                                          at that point)
fourth   electrical repair on the nets over a limit,      crashed before any repair: signal 11 in
         whose extracted wires were first replaced by     ``est::EstimateParasitics::
         estimates (``est::estimate_parasitic_net``)      computeAverageCutResistance``
fifth    one ``BUFx6f`` by hand on each net over a        the part before the route, run alone as a
         limit (``insert_buffer`` 40% of the way from     trial: the 13 slew pins lie on two nets
         the driver to its loads' centre), then hold      (``_091819_``, 10 loads; ``_088092_``, 6),
         repair                                           each buffered; 41 hold buffers; 43 new
                                                          cells, 86 nets without wires
fifth,   the same, through the route, beside the strip    the route reported the same two
routed   outline's sign-off run                           scan-enable pins without an access point
                                                          (DRT-1231) in its first pass and stopped
                                                          on that error at 40% of it (38 GB)
=======  ===============================================  ========================================

The stage in the flow is the fifth start's; no start has written a database. The two pins
lost their access although electrical repair no longer touches their nets, so the cause lies
in the pin access of their instances in the patched rows, most likely a new buffer or a
re-placed filler beside them; it was not traced. The load miss of sign-off (23.4 fF against
23.0) is not over the limit in the flow's own timing, so the stage does not see it.

Next: list the neighbours of the two flops in the patched rows against the routed database,
keep new cells a few sites from existing flops, or remove the wires of every net on the
flops beside a new cell, and route in a session alone.
