route-9: base outline of the mended netlist
===========================================

RTL revision 3 as frozen at commit ``4c0260b`` (the count unit's requests sized to those driven,
bench-10) is laid out on the base outline from synthesis on a build folder that held route-8's
stages, with ``make -f flow/flow.mk VARIANT=base gds views``: the stages up to the trim stage of
commit ``e626e01``, the patch stage of ``b5f0fcd``, its scratch route of ``b5f0fcd`` (round 2 run
by hand from round 1's route, see below), the corner stage of ``ee734a3`` and the stages after it
of the same commit. Every figure is the flow's own, at SS in the ``func`` mode with 5% derates.

Stages
------

=====================================  ========================  ========================
stage                                  route-8                   route-9
=====================================  ========================  ========================
synthesis                              149,470 cells             148,279 cells
detailed placement                     WNS -259.0 ps,            WNS -384.4 ps,
                                       TNS -187.8 ns             TNS -171.6 ns
after setup and hold repair            WNS -154.0 ps, hold       WNS -173.5 ps, hold
                                       -10.9 ps                  -8.2 ps, 9,474 hold buffers
global route                           WNS -217.5 ps, hold       WNS -400.9 ps, hold
                                       -4.8 ps, TNS -64.6 ns     -49.5 ps, TNS -498.7 ns,
                                                                 no overflow
detailed route                         53 min 35 s, 41.4 GB,     1 h 3 min 45 s, 41.2 GB,
                                       0 markers, 1,429,909 um   0 markers, 1,414,663 um
extracted                              WNS -253.0 ps, hold       WNS -408.3 ps, hold
                                       -6.9 ps, TNS -52.5 ns     -54.3 ps, TNS -399.3 ns
swap stage (SLVT within 10 ps)         WNS -44.5 ps, 5.4% SLVT   WNS -213.4 ps, TNS -1.43 ns,
                                                                 15.2% SLVT (12 passes)
trim stage                             hold +4.1 ps, 379 slew    hold -35.1 ps, 372 slew and
                                       and 38 load misses        15 load misses
patch stage, before its route          setup +10.3, hold +10.0   setup +5.6, hold +10.0 (the
                                                                 session's own view, see below)
patch stage's route                    not finished              2 rounds, 0 markers
extracted after the patch                                        WNS -21.2 ps
retrim stage                                                     WNS -12.6 ps at SS
=====================================  ========================  ========================

The global route read 183 ps worse than after the tree's repair, and the route's extraction agreed
with it (-408.3 ps). The worst paths ran from the packer's ``jb_granules[2]`` into the beat buffer
(weak drivers of long wires: an NAND2x1 at 308 ps of slew, an OR3x1 into 40.6 fF) and through the
zone scanner's pending mask. The swap stage stopped at -213.4 ps on the first, all SLVT.

Patch stage
-----------

::

    PATCH before: setup -217.95 ps, hold -35.13 ps, slew misses 372, capacitance misses 15
    PATCH: 211 nets over a limit buffered
    PATCH after setup sizing: setup -11.62 ps, hold -48.53 ps
    PATCH: setup buffer for 1 loads of _264541_/Y (AND5x2_ASAP7_75t_SL, 158.7 ps into 18.5 fF)
    PATCH after setup repair: setup 5.57 ps, hold -48.53 ps
    PATCH after hold repair: setup 5.57 ps, hold 10.00 ps
    PATCH: 1671 new cells, 1711 cells new or changed, wires of 0 of 3394 touched nets removed

The buffers on nets over a limit took the packer's paths from -218 to -71 ps, and sizing with SLVT to
-11.6 ps on the zone scanner's pending mask. A second pass of the resizer that may buffer could do
nothing there: it needs estimated wires, and the session reads extracted ones (RSZ-0075 on every
driver of the path). The stage now puts an SLVT BUFx12f beside each logic gate of a failing path
that takes over 100 ps into more than 10 fF. Its first start stopped with signal 11 after the enable
copy; the step had called report_checks inside a loop over find_timing_paths' path objects, which a
new search frees, and it now reads the paths out first. The session's +5.6 ps did not hold: the
split net had lost its extracted wire in the session, and once extracted (below) the AND5x2 still
took 140.7 ps into the buffer alone, so the buffer gained nothing.

Scratch route
-------------

The first round routed the patch stage's 3,394 nets and the 552 held nets within 1.5 um of the
notch. It took 44 minutes and its router held 44 GB; it left 82 markers, 74 of them M2 shorts
between held nets and the new hold buffers' nets at their pins. Routing every net again in each
round would have cost the same again, so from the second round on only the nets at the markers and
the held nets released there are routed, and the other nets keep their round's wires in a merged
base DEF (``patch_def.py merge`` and ``next``, commit ``b5f0fcd``). This session's first start ran
round 1 under the earlier rule, which routes the same nets; the merge and round 2 were then run by
hand from its routed DEF with the commands of the new rule, and the stages after it by make:

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        3,946         82: 74 shorts, 2 spacings and 6 end-of-line markers on M2 and M3
2        197           0 (123 held nets released)
=======  ============  =================================================================

No marker stood at the notch wall in either round.

Corner stage
------------

The splice left 503 corner pairs on M1 to M4, all mended by stretches. The stage checked each pair's
box with the router's own rule check, one call each, at about 6 s a call, so it was stopped after
200 pairs, which had shown one marker: a stretched M2 end 14 nm by 18 nm from another net's corner,
which the converter's Euclidean test (22.8 nm) had taken for clear while the router measures each
axis apart. The converter now refuses such a stretch (commit ``e48cce2``), and the stage
checks the pairs of each 40 um tile in one call over their boxes, 2 um wider, counting the markers
that touch a pair's box and name one of its nets::

    PATCH CORNERS: 503 wire ends stretched at 503 corner pairs
    PATCH CORNERS: 8 markers at 503 corner pairs in 31 tiles

The 8 markers stand at four places: two corner-spacing pairs on M3 that involve tracker clock
nets (``clknet_3_6__leaf_...granule_clk`` against ``net16568``, ``_023324_`` against
``clknet_3_1__leaf_...granule_clk``), a minimum width and an end-of-line marker at ``net16496``
on M2, and a spacing and end-of-line group at ``_110202_`` on M2. They no longer stop the stage;
sign-off's routing check and DRC judge them.

Retrim and final stages
-----------------------

::

    RETRIM setup before: -21.19 ps at SS
    RETRIM setup pass 1: 11 endpoints under 6 ps, 24 cells faster: -12.55 ps at SS
    RETRIM setup pass 4: 6 endpoints under 6 ps, 5 cells faster: -12.55 ps at SS

The two failing endpoints are the zone scanner's ``pending_mask[14]`` (-12.5 ps, through an AND5x1
at 153.6 ps) and ``pending_mask[15]`` (-12.0 ps, through the buffered AND5x2): chains of about 20
gates and eight wire buffers from ``pending_mask`` and ``queue_used`` across the scanner, with the
capturing registers clocked 34 to 80 ps before the launching ones. Every cell on them is SLVT. Hold
after the retrim stage: +16.8 ps at FF, +43.0 ps at SS.
