route-8: base outline of RTL revision 3, one route and the swap stage
=====================================================================

RTL revision 3 (commit ``7b842fa``) is laid out on the base outline from synthesis on a build
folder that began empty, with ``make -f flow/flow.mk VARIANT=base`` up to the GDS, on the chain
of commit ``b16bc56`` and later (named per stage below). Every figure is the flow's own, at SS
in the ``func`` mode with 5% derates.

The chain no longer has the ECO stage and its route of the whole block from new guides
(route-7, eco-5), which could not read revision 3's ECO database and converged more slowly than
the first route. The swap stage swaps cells to SLVT in place on the routed database's extracted
wires, and the patch stage does the rest with the wires kept: it copies the gates of the write
port's clock-gate enable next to the clock gate, sizes the last setup paths up, buffers nets over
or near their limits, repairs hold, and routes only the touched nets in a scratch database.

Stages
------

=====================================  ========================  ========================
stage                                  route-7                   route-8
=====================================  ========================  ========================
synthesis                              149,484 cells             149,484 cells
detailed placement                     WNS -259.0 ps,            WNS -259.0 ps,
                                       TNS -187.8 ns             TNS -187.8 ns
after setup and hold repair            WNS -154.0 ps, hold       WNS -154.0 ps, hold
                                       -10.9 ps                  -10.9 ps
global route                           WNS -169.6 ps, hold       WNS -217.5 ps, hold
                                       -24.6 ps, TNS -48.6 ns    -4.8 ps, TNS -64.6 ns,
                                                                 no overflow
detailed route                         1 h 33 min, 41.3 GB,      53 min 35 s, 41.4 GB,
                                       1 marker                  0 markers, 0 antenna
                                                                 violations, 1,429,909 um
extracted                              WNS -190.7 ps, hold       WNS -253.0 ps, hold
                                       -32.2 ps, TNS -38.7 ns    -6.9 ps, TNS -52.5 ns
swap stage (SLVT within 10 ps)         (ECO stage: -12.2 ps)     WNS -44.5 ps, TNS -84 ps,
                                                                 5.4% SLVT, 9,087 swaps
trim stage                                                       hold +4.1 ps, 379 slew and
                                                                 38 load misses
=====================================  ========================  ========================

The stages up to the tree repeat route-7 exactly. The global route does not: route-7 recorded
-169.6 ps and -24.6 ps of hold from the same database and script, and this run read -217.5
and -4.8 ps. Why the two differ was not traced.

The swap stage stopped at -44.5 ps after five passes, on paths whose cells were all SLVT
already::

    SWAP: swap pass 1, 8762 cells to SLVT, SLVT share 5.2%
    worst slack max -49.65
    SWAP: swap pass 4, 12 cells to SLVT, SLVT share 5.4%
    worst slack max -44.51

    u_beat_path.u_packer.jb_granules[2] -> u_beat_path.u_buffer.u_build_low.u_macro/wd_in[69]
      91.2  _153101_/Y (BUFx2_ASAP7_75t_SL)  137.7  _153102_/Y (BUFx2_ASAP7_75t_SL)
     127.7  _157932_/Y (AOI21x1_ASAP7_75t_SL)  108.4  wire2219/Y (BUFx6f_ASAP7_75t_SL)   -44.5
    dram_w_ready -> u_evacuator.u_dram_write.u_port_gate.u_cell/ENA                      -36.1

The first are weak drivers of long wires, which need a larger size; the second is the path of
strip-7 on the base outline (gates in the middle of the die between a port and a clock gate that
both lie at the south edge).

Patch stage
-----------

The first start stopped on the two load drivers that the stage named from revision 2's netlist
(``_143880_/Y``, no such pin here); the load margin covers them, and the names are gone. A probe
on the trimmed database gave the two new steps their settings: sizing alone (``repair_timing
-setup`` without buffering, inside the incremental global route, since outside it the resizer
crashed in ``grt::GlobalRouter::addDirtyNet``) took setup from -44.4 to +10.0 ps with 7 cells,
and the enable copy found six gates between the port and the enable::

    PATCH: enable cone _257004_ _257024_ _257027_ _257028_ _257042_ _264847_
    PATCH: enable from patch_enable_net_1, 3 buffers and gates without load removed
    PATCH after setup repair: setup 10.34 ps, hold -5.12 ps
    PATCH after hold repair: setup 10.34 ps, hold 10.00 ps

The second start stopped after the repairs because the enable script reused the name of the
stage's output folder as a loop variable. The third ran through::

    PATCH before: setup -44.38 ps, hold 4.05 ps, slew misses 379, capacitance misses 38
    PATCH: 236 nets over a limit buffered
    PATCH after setup repair: setup 10.34 ps, hold -5.12 ps
    PATCH after hold repair: setup 10.34 ps, hold 10.00 ps
    PATCH: 333 new cells, 335 cells new or changed, wires of 0 of 652 touched nets removed

Scratch route
-------------

The detailed route left no marker, so the rounds began with the patch stage's 652 nets. Each
round took about 14 minutes on 8 threads and its router held about 30 GB, so the strip
outline's rounds, which had started beside them, were stopped (strip-9).

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        652           24: 19 shorts and 4 spacings on M2 against held nets, 1 at the notch
2        720           1: ``patch_net15679`` on M4 against the notch's blockage
3        738           2, both against the notch wall (M2, M4)
4        760           1: ``patch_net15812`` on M2, 13 nm from the notch wall
5        777           1: ``net2651`` on M5, a wire end 61 nm below the notch
6        777           1: ``net2651`` on M2 at the notch wall, so the stage stopped
=======  ============  =================================================================

From the second round on, every marker was a wire end within the end-of-line spacing of the
notch's routing blockage, each time on another net. The global route's cells straddle the notch
wall, so a guide box reaches up to the blockage, and widening the net's guides (the rule for a
marker against obstructions) only let it reach further in.

A second start of the rounds cut the scratch guides on M2 and above back to 100 nm outside every
routing blockage (commit ``3791fd8``). Its first round left the same 24 markers as before and its
second two at the notch wall again (``_111145_`` on M2 at 196.547 um, ``patch_net15812`` on M4),
since the router widens guides to whole global-route cells, so the cut did not reach it. The
route of the whole block had left no marker there because it could move the wires along the
wall, which the scratch route holds. The third start (commit ``2b31f06``) routes the 601 held
nets with a wire within 1.5 um of the notch's blockage together with the patch's nets from the
first round (``patch_def.py walls``), and the cut was taken out again::

    patch_def: 601 held nets within 1500 of 6 routing blockages released

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        1,253         27, every one between two nets (shorts and spacings on M2), none
                       at the notch
2        1,313         6, between two nets on M2 (``_144804_`` and ``_144805_`` and others)
3        1,322         1: ``net1752`` (a released wall net) on M4, a wire end 61 nm from
                       the notch wall, plateau from the 7th pass
4        1,322         0 (the violations went 3310, 351, 184, 16, 2, 2, 0)
=======  ============  =================================================================

The splice then stopped: ``patch_def: TAPER on changed net clknet_0_clk_core_regs is not
handled``. The walls step had released 18 clock nets whose wires keep the tree's non-default
rule with tapers at the pins, which the splice does not rebuild, and rerouting them would also
move the port registers' clock arrivals. Clock nets now stay held (583 wall nets, commit
``c7b67a1``). The rounds were not run again with that change, so the base outline has no final
database of revision 3 yet.

Releasing the wall nets cleared the notch in the first two rounds but not in the third, where
a net that the walls step had released ended an M4 wire 61 nm from the wall. So it is not the
held wires that push wires there; the scratch route reaches a plateau at one such marker that
the route of the whole block, with its twenty passes, cleared (its last three markers went at
the 8th pass). Not tried: more passes in the scratch route (revision 2's first start saw eight
markers stay from the 5th pass to the 20th), or the notch's blockage grown by about 100 nm in
the scratch database only, so that no wire end comes within the end-of-line spacing of the
real one.

Every round's router spent most of its 14 to 16 minutes reading the 169,000 held nets, so each
further round costs as much as the first.
