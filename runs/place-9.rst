place-9: the revised flow on the frozen RTL, through global route
==================================================================

This trial ran the flow changes of RTL revision 2's flow on the frozen RTL (16 tracker
entries), to judge them at placement and global route before the revised netlist existed.
No detailed route was run.

Synthesis to LVT alone gave 147,598 cells and 19,798 um2, every cell LVT (place-8: 67% RVT,
21% LVT, 12% SLVT). The changes and what each gave:

==========================================  =============================  ===============================
item                                        place-8 / route-5              place-9
==========================================  =============================  ===============================
placement WNS, failing endpoints            -371 ps                         -282 ps, 2,426 endpoints
tie cells                                   1 TIELO for 145 loads           176 TIELO and 268 TIEHI
scan chains                                 gated and free flops mixed      9 gated and 22 free chains, no
                                                                            gated-free hop, 53.7 mm of wire
gated branches                              65 ps early at FF (routed)      117 delay buffers ahead of gates
after the tree, before repair               WNS -403 ps                     WNS -327 ps, hold -107 ps
after setup and hold repair                 -89 ps setup, -43 ps hold       -166 ps setup, -76 ps hold
hold buffers                                16,368 at a 15 ps margin        28,273 at a 20 ps margin
global route                                                                WNS -198 ps, hold -75 ps, no
                                                                            overflow, 1,776 mm of wire
==========================================  =============================  ===============================

The worst placed paths ran inside the context table (``ctx_dest_id`` to ``phase``, -282 ps),
from the count arbiter into the banks (-167 ps) and inside the race tracker (-198 ps).

Two settings were wrong and were changed before the revised netlist's run:

- The macro branches first drove each SRAM clock pin from a tree net chosen by its modelled
  delay, and the wire to a net up to 78 um away made the real arrival 80 ps later than the
  target (the zone scanner's macros at 560 ps against 420 for the flops). The branches now
  start at a net near the pin and are trimmed by their measured arrival. The build buffers
  had been moved 40 ps late for their write paths, which missed hold at their data inputs by
  107 ps at FF, so a macro is now moved at most 20 ps later.
- A 20 ps hold margin on LVT flops put a buffer on nearly every scan input (24,411 hold
  endpoints). The margin is now 10 ps. Setup repair with a 35 ps margin and all of the TNS
  took 55 minutes; the run of the revised netlist repairs with 20 ps and half the TNS.

The strap and macro-grid changes of the power grid passed the grid stage without errors;
the drop itself is judged by the sign-off run only.
