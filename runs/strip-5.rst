strip-5: the strip outline through its clock tree, global route and an ECO on the global route
==============================================================================================

The strip outline was built on the merged flow from the base outline's chain database of
route-6 (``make -f flow/flow.mk VARIANT=strip -o $PWD/build/flow/base/3_4_scan_chains.odb
global_route``), then through the ECO stage, which on this outline reads its global route
instead of a routed database, to save a detailed route of over an hour.

Clock tree and global route
---------------------------

==================================  ==============================================
stage                               result
==================================  ==============================================
after the tree, before repair       WNS -335.7 ps
after setup and hold repair         WNS -180.8 ps, hold -7.0 ps, 10,720 hold
                                    buffers, 33,506 um2
global route                        WNS -223.5 ps, hold -34.2 ps, TNS -81.6 ns,
                                    no overflow; M2 62.0% and M3 59.8% used
==================================  ==============================================

The base outline read -193.6 ps and -20.8 ps at the same stage (route-6). The strip takes
8% of the placeable area, so M2 and M3 carry about 6 points more of their capacity.

ECO on the global route
-----------------------

The ECO session read the global-route wires::

    ECO: clk_core mean arrival 419.4 ps, 201 port registers more than 40 ps late, 201 moved a level up
    ECO: swap pass 1, 14709 cells to SLVT, SLVT share 8.7%
    worst slack max 5.27
    ECO: swap pass 2, 90 cells to SLVT, SLVT share 8.8%
    worst slack max 22.58
    [INFO RSZ-0038] Inserted 1525 buffers in 757 nets.
    worst slack max -148.46
    [INFO RSZ-0046] Found 19629 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    worst slack max -324.27      (estimates after the new global route)

The swap closed setup on the global-route wires, as on the base outline. Electrical repair
then ran on placement estimates, since repair inside the incremental global route had stopped
on the base outline (RSZ-0074, eco-4), and the session's timing changed from global-route
wires to estimates and back, so the figures after it are not comparable with those before.
Hold repair inserted 6 buffers for 19,629 endpoints and gave up. The cause was not traced.
The ECO database was not routed.

The approach is dropped: the strip outline needs the base outline's sequence (detailed
route, ECO on extracted wires, route again), which takes about three hours on this machine.
No strip outline has been routed or signed off since strip-1's global route.
