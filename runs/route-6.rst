route-6: the base outline of RTL revision 2, from synthesis to GDS
==================================================================

The whole base flow ran from synthesis on the revised RTL with the revised flow (``make -f
flow/flow.mk VARIANT=base global_route``, then ``FINAL_FROM=5_2_detail_route gds``), on
fourteen threads in the detailed route and eight elsewhere. No ECO stage ran in this run,
so the final database is the routed one.

Synthesis gave 147,253 cells and 19,307 um2, all LVT, with 26,078 flip-flops. The outline
derived from that area is 393.12 by 196.56 um, and placement started at 50.3% of the L's
placeable area.

Stage figures
-------------

==================================  ====================================================
stage                               result
==================================  ====================================================
detailed placement                  WNS -344.1 ps, TNS -182.0 ns, 31,827 um2
tie cells                           176 TIELO and 277 TIEHI, one per group of nearby loads
scan chains                         6 gated and 25 free clk_core chains, one clk_reg
                                    chain, no gated-free hop, 52.5 mm of chain wire
gated branches                      134 delay buffers ahead of the clock gates
macro branches                      one buffer chain per SRAM clock pin, 1 or 2 buffers
after the tree, before repair       WNS -409.2 ps, hold -98.2 ps
after setup and hold repair         WNS -128.8 ps, hold -5.0 ps, 9,754 hold buffers,
                                    1,090 cells upsized, 33,414 um2 (44%)
global route                        WNS -193.6 ps, hold -20.8 ps, TNS -181.3 ns, no
                                    overflow, 1,736 mm
detailed route                      0 violations after 6 passes, 1,421 mm of wire,
                                    1 h 08 min, peak 41.0 GB
final, extracted                    WNS -183.8 ps, hold -11.1 ps, TNS -151.6 ns
==================================  ====================================================

Setup repair after the tree stopped at half of the failing endpoints (its TNS setting) in
35 minutes, and the global route took 65 ps from its result. The worst routed path runs
from ``u_count_unit.g_bank[1].u_pipe.modify_merge`` through seven BUFx2 repeaters across
the die into ``u_count_unit.ir_data[31]`` (-183.8 ps). The repeaters alone take 590 ps of
the period, and the capture clock is 48 ps earlier than the launch clock. The next path,
from the context table's ``phase[140]`` into the count link's ``update_pending[1]``
(-154.5 ps), loses 98 ps to the skew between the two flops' clocks.

Detailed route
--------------

====================  ==================  ==================
pass                  route-5             route-6
====================  ==================  ==================
pin access            3:14                3:06
first                 24:35, 53,913 left  19:16, 52,735 left
second                32:47, 8,072        23:04, 7,548
third                 22:48, 6,133        16:00, 5,687
fourth                13:21, 201          8:02, 159
fifth                 4:10, 33            1:27, 19
sixth                 not run             0:22, 0
whole route           1:37:45             1:08:16
peak memory           47.8 GB             41.0 GB
====================  ==================  ==================

The route is clean. The peak falls in the first pass, as in route-5, and is 6.8 GB lower.
The run changed the netlist (6,614 fewer hold buffers), the count banks' spacing and the
supply straps at once, so which of them lowered the peak was not isolated.

Classes against route-5
-----------------------

=====================  ==========================================  ==========================================
class                  route-5 / signoff-2                         route-6
=====================  ==========================================  ==========================================
threshold voltage      67% RVT, 11.4% SLVT                         100% LVT after synthesis
setup                  -124.3 ps                                   -183.8 ps (final stage)
hold                   -50.9 ps at FF, 16,368 hold buffers         -11.1 ps, 9,754 hold buffers
tie cells              one TIELO for 145 loads                     453 tie cells
routing markers        11, 2 of them shorts                        0
route peak memory      47.8 GB                                     41.0 GB
=====================  ==========================================  ==========================================

The sign-off run on this database is signoff-3, and the ECO stage on it is eco-4.
