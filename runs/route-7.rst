route-7: base outline of RTL revision 3
=======================================

RTL revision 3 (commit ``7b842fa``) is laid out on the base outline from synthesis with the
stages and settings that made route-6 to patch-9 on revision 2, started with ``make -f
flow/flow.mk VARIANT=base gds`` on a build folder that began empty. Every figure is the
flow's own, at SS in the ``func`` mode with 5% derates.

=====================================  ========================  ========================
stage                                  revision 2 (route-6)      revision 3 (route-7)
=====================================  ========================  ========================
synthesis                              147,253 cells             149,484 cells, 29,146 um2
detailed placement                     WNS -344.1 ps,            WNS -259.0 ps,
                                       TNS -182.0 ns             TNS -187.8 ns, 32,063 um2
after the tree, before repair          WNS -409.2 ps             WNS -313.3 ps
after setup and hold repair            WNS -128.8 ps, hold       WNS -154.0 ps, hold
                                       -5.0 ps, 9,754 hold       -10.9 ps, 10,063 hold
                                       buffers                   buffers, 33,666 um2
global route                           WNS -193.6 ps, hold       WNS -169.6 ps, hold
                                       -20.8 ps, no overflow     -24.6 ps, TNS -48.6 ns,
                                                                 no overflow
detailed route, extracted              WNS -183.8 ps, hold       WNS -190.7 ps, hold
                                       -11.1 ps, TNS -151.6 ns,  -32.2 ps, TNS -38.7 ns,
                                       0 router markers          1 router marker (M2
                                                                 spacing), 0 antenna
                                                                 violations, 1,429,290 um
ECO stage (swaps, slew and hold        WNS -11.4 ps at 11.0%     WNS -12.2 ps, hold +10.0 ps
repair on the extracted wires)         SLVT (eco-4)              (the repair's margin) at 6.2%
                                                                 SLVT, 10,472 cells to SLVT,
                                                                 380 slew and 2,118 hold
                                                                 buffers
=====================================  ========================  ========================

The worst placed paths run from the race tracker's last line index (``last_index[0]``) into
the context table's commit pointers, as they did on revision 2, where they came from the DRAM
read unit's header kind into the same pointers. The pointer logic is unchanged in revision 3.
The new two-copy forwarding table and the registered reset copies are not among the 20 worst
placed endpoints (reports/3_3_worst.txt of the stage).

The detailed route took 1 h 33 min on 14 threads and peaked at 41.3 GB. It left one M2
spacing marker, which the ECO stage's new route from guides replaces, as on revision 2. Setup
TNS is a quarter of revision 2's at a similar WNS, and hold is worse before the ECO's hold
repair.

The route from the ECO's guides could not read the ECO's database, as in eco-5 on revision 2:

==================================================  =================================================
start                                               result
==================================================  =================================================
as committed (jemalloc, ``grt::have_routes``)       signal 11 in ``GlobalRouter::findPinAccessPoint
                                                    Positions`` at the stage's check of the guides
guides counted in the database instead              signal 7 in ``dbAccessPoint::getVias`` while the
                                                    detailed router read the design
instance access points cleared                      signal 11 in ``drt::updatefrAccessPoint``
masters' and instances' access points cleared       "out of memory" while reading the design
the same without jemalloc (4 threads, under gdb)    design read, pin access computed again for 572
                                                    unique instances, first iteration under way
==================================================  =================================================

A probe that loaded the ECO database and ran the stage's commands one by one crashed at
``grt::have_routes`` and passed every later command. 172,238 of 172,250 signal nets have
guides, and the 12 without are single-pin nets (``reg_wdata[31:28]`` and bits 31 and 63 of the
four forwarding macros' read data, which no entry uses). The stage now counts the guides
itself, clears the stored access points of every master pin and instance pin, and runs under
the C library's allocator. Which of the stored access points were wrong, and why jemalloc
reports "out of memory" here, was not traced. The route without jemalloc was started at 22:05
on 14 threads. Under the C library's allocator the first route held 45 GB and went to swap
(route-2), so this one may be slower. The stages after it (trim, patch, retrim, final, GDS),
the views, the sign-off run and the strip outline follow in the same way.
