strip-9: strip outline of RTL revision 3, one route and the swap stage
======================================================================

The strip outline of RTL revision 3 (commit ``7b842fa``), built by ``make -f flow/flow.mk
VARIANT=strip`` from the base outline's database after chain stitching (route-8), through the
same chain as route-8: one detailed route, the swap stage, trim, patch with the scratch route,
retrim and the final stage. Figures are the flow's own, at SS in the ``func`` mode.

=====================================  ========================  ========================
stage                                  revision 2 (strip-3 to 7) strip-9
=====================================  ========================  ========================
detailed placement                     WNS -340.7 ps             WNS -352.6 ps,
                                                                 TNS -228.3 ns
after setup and hold repair            WNS -180.8 ps, hold       WNS -232.0 ps, hold
                                       -7.0 ps (strip-5)         -10.1 ps, 33,751 um2
global route                           WNS -223.5 ps, hold       WNS -311.2 ps, hold
                                       -34.2 ps (strip-5)        -6.0 ps, TNS -133.0 ns
detailed route                                                   52 min 51 s, 40.4 GB, 1
                                                                 marker (M2 spacing against
                                                                 obstructions), 0 antenna
                                                                 violations, 1,446,818 um
extracted                              WNS -198.3 ps             WNS -275.8 ps, hold -5.2 ps,
                                                                 TNS -136.6 ns
swap stage (SLVT within 10 ps)         (ECO: -144.3 ps)          WNS -177.8 ps, 9.1% SLVT
trim stage                                                       hold +4.2 ps, 632 slew and
                                                                 81 load misses
=====================================  ========================  ========================

The route ran beside the base outline's swap, trim and patch stages. The one marker is a
spacing on M2 between ``net5111`` and a cell's obstruction; the patch stage's route takes that
net with its own nets (``patch_def: 1 markers, 1 held nets released: net5111``).

After the swap the worst path is strip-7's, from ``dram_w_ready`` to the enable of the write
port's clock gate. The patch stage copied the same six gates as on the base outline next to the
clock gate and sized the rest of the setup paths::

    PATCH: enable cone _257004_ _257024_ _257027_ _257028_ _257042_ _264847_
    PATCH: enable input net5452 buffered at (270.1, 3.1) um for patch_enable_5/B patch_enable_6/A
    PATCH after setup repair: setup 6.50 ps, hold -7.87 ps
    PATCH after hold repair: setup 6.50 ps, hold 10.00 ps
    PATCH: 362 new cells, 365 cells new or changed, wires of 0 of 728 touched nets removed

Its clock part split the branch above 107 late port registers (9 of 22 leaves of
``clknet_7_43__leaf_clk_core_regs`` on a buffer of their own), as in patch-11.

The first start of its scratch route ran beside the base outline's, and the two processes
held 30.5 and 16.6 GB with 15 GB in swap and growing, so the strip outline's was stopped. It
was not started again, since the base outline's rounds had not ended clean at the notch wall
(route-8) and the strip outline's notch wall is longer. The strip outline's final database,
views and sign-off are open.
