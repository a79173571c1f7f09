eco-3: the ECO stage on route-5
===============================

``make -f flow/flow.mk eco`` on route-5's routed database: an extraction session writes
5_2_detail_route.spef, and the ECO session reads it at both corners, swaps cells on failing
setup paths to SLVT, repairs hold, legalizes the new cells and routes the touched nets.

The threshold swap took four passes and left the wires as they were::

    worst slack max -124.30     tns max -7764.38      (extracted, before the swap)
    ECO: swap pass 1, 1147 cells to SLVT, SLVT share 12.0%
    worst slack max -116.20     tns max -867.13
    ECO: swap pass 4, 16 cells to SLVT, SLVT share 12.1%
    worst slack max -98.65      tns max -439.54

1,221 swaps took TNS from -7.76 to -0.44 ns. The worst path, from the count link's input
registers to ``link_ready``, is SLVT throughout and keeps -98.7 ps. Hold repair then found
2,018 failing endpoints (-50.9 ps) and took them to +10.0 ps of slack, its margin.

==========  ==========================================================  =====================
start       what happened                                               change
==========  ==========================================================  =====================
first       stopped on an instance without a master (a path that         skip ports
            starts at an input port)
second      hold repair's own legalization moved 76,800 cells by up     lock every cell
            to 2.8 um, so 130,848 nets would have lost their wires;     before hold repair
            stopped by hand
third       beside the sign-off run, killed by the kernel at 36 GB in   run alone
            the route (the stage sets its own OOM score to protect
            the sign-off run)
fourth      under jemalloc: segmentation fault in hold repair           no jemalloc for the
            (``sta::ConcreteParasitics::deleteParasitics``)              ECO stage
fifth       3,035 new cells, 5,910 nets rerouted; the route stopped at  reroute the nets of
            70% of its first pass: ``DRT-1231 Pin                       the new cells'
            u_evacuator.u_context_table.ctx_region[221]$_SDFFE_PP0P_/SE  neighbors, and
            does not have access point``, a neighbor of a new cell      retry on DRT-1231
sixth       20,401 nets rerouted; the route stopped on the same pin at  one free site on
            the same point, and the retry did not start, since the      either side of each
            error line had not yet reached the stage's log when the     new cell; neighbors
            stage read it                                               and retry taken out
==========  ==========================================================  =====================

A seventh start, with the padding, stopped on the same pin again 19 minutes into the
route, so a new neighbor is not the cause either. The flop is an LVT ``SDFHx1`` in the
routed database, and the threshold swap may have moved it to SLVT, which gives the router a
new master whose access it computes afresh at that place; this was not checked. The next
step is to list the swapped cells and compare their pin access before the route, or to leave
flops out of the swap.

The fifth and sixth starts' routes ran under the C library's allocator at 46 to 47 GB with
14 GB in swap, about 25 minutes to the stop. Since the same pin failed with its own net and
its neighbors' nets rerouted, the cause is the placement of a new cell beside the flop, not
the wires. The padding of new cells ran to its end on the small block of eco-2 (23 hold buffers, 0
violations after four passes). No ECO database of
the base outline exists yet, so signoff-2 stands on the routed database before the stage.
