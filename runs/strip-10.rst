strip-10: strip outline of the mended netlist
=============================================

The strip outline of RTL revision 3 as frozen at commit ``4c0260b``, from route-9's chain stage
(the base outline's database after chain stitching), with ``make -f flow/flow.mk VARIANT=strip``:
the stages up to the trim stage of commit ``e626e01``, the patch stage of ``b5f0fcd``, the scratch
route of ``6c09627`` (incremental rounds; the converter of ``e48cce2`` from the second round on,
whose change reaches only the corner mends), the corner stage of ``ee734a3`` and the stages after
it of the same commit. Every figure is the flow's own, at SS in the ``func`` mode with 5% derates.

=====================================  ========================  ========================
stage                                  strip-9                   strip-10
=====================================  ========================  ========================
detailed placement                     WNS -352.6 ps             WNS -461.8 ps
after setup and hold repair            WNS -232.0 ps, hold       WNS -248.6 ps, hold
                                       -10.1 ps                  -8.7 ps, 10,771 hold buffers
global route                           WNS -311.2 ps             WNS -311.9 ps, hold -79.0 ps,
                                                                 TNS -179.4 ns, no overflow
detailed route                         52 min, 40.4 GB,          1 h 2 min 32 s, 40.4 GB,
                                       1 marker                  0 markers, 1,430,951 um
extracted                              WNS -275.8 ps             WNS -372.5 ps, hold -74.5 ps,
                                                                 TNS -196.2 ns
swap stage (SLVT within 10 ps)         WNS -177.8 ps, 9.1% SLVT  WNS -186.3 ps, 13.2% SLVT
                                                                 (12 passes)
trim stage                             R 1543 L 153873 SL 14865  R 2762 L 145860 SL 21311,
                                                                 494 slew and 70 load misses
patch stage, before its route          setup +6.5, hold +10.0    setup +3.2, hold +10.0
=====================================  ========================  ========================

The strip outline's detailed route ran after the base outline's, alone, since each held about
41 GB.

Patch stage
-----------

::

    PATCH before: setup -179.52 ps, hold -53.25 ps, slew misses 494, capacitance misses 70
    PATCH: 84 port registers moved to earlier clock leaves
    PATCH: 30 clock leaf nets changed, 362 clock pins with 20 ps more hold uncertainty
    PATCH: 295 nets over a limit buffered
    PATCH: enable gates copied next to the clock gate
    PATCH after setup sizing: setup 3.19 ps, hold -51.95 ps
    PATCH: 0 drivers on failing paths buffered
    PATCH after hold repair: setup 3.19 ps, hold 10.00 ps
    PATCH: 711 new cells, 792 cells new or changed, wires of 0 of 1541 touched nets removed

Four branches of the clock tree had their far leaves split onto a buffer of their own
(``patch_clock_split_0`` to ``_3``), one branch whose 8 leaves were all late was left.

Scratch route
-------------

The first start of the rounds stopped before its route: every register had moved off
``clknet_leaf_752_clk_core_regs``, whose buffer then drove nothing, and the converter asked a guide
for it. A net with one connection now needs no guide and no route (commit ``6c09627``).

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        2,141         47 (600 held nets within 1.5 um of the notch among the nets routed)
2        115           0 (79 held nets released)
=======  ============  =================================================================

Round 1 took about 55 minutes beside the base outline's stages and sign-off, and its router held
up to 38 GB; round 2 about 10 minutes. The splice took 2,220 nets, one of them the buffer net with
one connection.

Corner, retrim and final stages
-------------------------------

::

    PATCH CORNERS: 567 wire ends stretched at 567 corner pairs
    PATCH CORNERS: 3 markers at 567 corner pairs in 33 tiles
    RETRIM setup before: -81.83 ps at SS
    RETRIM setup pass 1: 6 endpoints under 6 ps, 37 cells faster: -81.83 ps at SS
    RETRIM setup pass 2: 2 endpoints under 6 ps, 0 cells faster: -81.83 ps at SS

The failing path is the write port's clock-gate enable: from ``dram_w_valid`` through the wire
buffers that carry it across the die to ``_262441_`` (NAND2x1), then ``patch_enable_buffer12258``
(BUFx16f) beside it, which drives the wire of about 250 um to the copied ``patch_enable_1``
(AO21x2), which takes 183.5 ps from that slow input; the clock gate is clocked at 272.4 ps against
445.7 at the launching register. Every cell on it is SLVT.
