strip-11: touch stage on the strip outline of the mended netlist
================================================================

The touch stage (``flow/scripts/touch.tcl``, stage 5_8) on strip-10's retrimmed database, with
``make -f flow/flow.mk VARIANT=strip touch``, then ``final gds views``; the stages up to the retrim
stage are strip-10's. Every figure is the flow's own, at SS in the ``func`` mode with 5% derates,
unless it names sign-off. The stage was started four times; the second start's final database is
the one signed off (signoff-strip-8).

What the stage took up
----------------------

Sign-off of strip-10's final database (signoff-strip-7) failed on setup (-81.8 ps at SS at the write
port's clock-gate enable), hold (-3.8 ps at FF at three scan inputs), the port registers' spread
(55.1 ps at SS, 20 of 1,424 registers over 50), 40 slew pins (up to 350.5 ps), 2 load pins (24.6 fF)
and 2 corner-spacing violations. The enable's late input comes from a NAND2 in the middle of the
die whose own late input passes within 48 um of the clock gate on its way there.

Starts
------

=======  ======================  ============================================================
start    script                  result
=======  ======================  ============================================================
1        commit ``4f168ef``      placed, one round routed (18 markers), stopped in the second
                                 round, since the
                                 base outline's first start showed that repeaters on every far
                                 enable input cost the enable's latest path; its branch split
                                 moved 16 of 18 leaves onto a copy of their buffer, which now
                                 takes the latest half
2        ``3943245`` without     routed (2 rounds), final stage, GDS and views; sign-off
         its wall-net step       (signoff-strip-8) below
3        ``3943245``             placed; stopped before its route: one net beside the notch
                                 whose loads lie about 180 um from the driver got a single
                                 buffer at the loads, where the wire alone sets the slew
4        ``978d0b7``             placed and routed (3 rounds, splice); stopped in the corner
                                 stage for the fifth start, since signoff-strip-8 had shown why
                                 its register moves would leave the spread over (below)
5        ``de07dee``             routed (2 rounds), final stage and GDS; sign-off
                                 (signoff-strip-9) below
=======  ======================  ============================================================

Second start
------------

::

    TOUCH before: setup -81.83 ps, hold -3.82 ps, slew misses 40, capacitance misses 2
    PATCH: branch clknet_7_41__leaf_clk_core_regs: 6 of 18 leaves (inputs from 456.4 ps at SS, 36 late port registers) get a buffer of their own
    PATCH: branch patch_clock_split_net_2: 9 of 18 leaves (inputs from 457.5 ps at SS, 185 late port registers) get a buffer of their own
    PATCH: 75 port registers moved to earlier clock leaves
    PATCH: 29 clock leaf nets changed, 362 clock pins with 20 ps more hold uncertainty
    TOUCH: enable input patch_enable_wire17298: _262441_ copied as touch_enable_1 (latest input B at -81.8 ps, 48 um from the clock gate)
    TOUCH: 1 enable sources copied, 4 repeaters on far enable inputs
    TOUCH: 14 nets over a limit buffered
    TOUCH after setup sizing: setup 8.09 ps, hold -20.11 ps
    TOUCH after hold repair: setup 8.09 ps, hold 5.04 ps
    TOUCH: 275 new cells, 285 cells new or changed, wires of 3 of 571 touched nets removed

The other four far inputs of the enable copy read 199 to 279 ps of slew and were kept. The hold repair
took 248 buffers, on the paths that the moved registers launch.

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        1,228         17: 13 shorts, 1 spacing, 3 end-of-line on M2 to M4; 24 min 19 s,
                       28.0 GB peak
2        46            0; 9.8 GB peak
=======  ============  =================================================================

The corner stage stretched 220 wire ends at 220 corner pairs; its tile checks left 1 router marker
at a pair. The final stage read setup +5.4 ps at SS (``dram_aw_addr[11]``), hold +3.1 ps (a count-unit
macro), and 9 pins over the slew limit on two nets that no stage had touched and that the scratch
route takes again as nets beside the notch: ``_005545_`` (a register's output to three loads up to 80 um
away, one of them a scan input; 347.4 ps) and ``net3088`` (a BUFx12f to five loads about 180 um away, 328.3 ps at SS and
324 ps at TT and FF, so set by the wire). Sign-off read the same (signoff-strip-8). The third start
buffers such nets from 280 ps, and the fourth gives a group of loads more than 80 um from its driver
repeaters in place of its buffer; both settings hold on the strip outline only.

Fourth start
------------

::

    TOUCH: 626 nets beside the notch, 4 of them over 280 ps of slew or near the load limit
    TOUCH: net net3088 (5 loads over 4 um): 2 buffers
    TOUCH: net _005545_ (3 loads): 1 repeaters
    TOUCH: 18 nets over a limit buffered
    TOUCH: 281 new cells, 291 cells new or changed, wires of 3 of 581 touched nets removed

Its first round routed 1,235 nets in 29 min 36 s (28.4 GB peak); three rounds in all ended before the
splice. The register moves and branch splits were the second start's, so the spread that
signoff-strip-8 read (52.6 ps at SS) would have stood for it too.

Fifth start
-----------

signoff-strip-8's latest register sat 39 um from its new leaf's buffer and arrived 8 ps after that
leaf's own registers (signoff-strip-8). The fifth start counts 0.2 ps a um from a leaf's buffer to a
register that moves onto it, gives the nets beside the notch a 10% load margin, and routes ``net5079``
again with ``_114043_``::

    PATCH: 71 port registers moved to earlier clock leaves
    TOUCH: 18 nets over a limit buffered
    TOUCH after hold repair: setup 8.09 ps, hold 5.03 ps
    TOUCH: 243 new cells, 253 cells new or changed, wires of 4 of 508 touched nets removed

Four late registers found no leaf within reach once the wire counted. The route's first round took
1,161 nets (24 min 38 s, 27.4 GB peak) and the second ended clean; the corner stage left 3 router
markers at 219 pairs. The final stage read setup +5.65 ps and hold -11.54 ps at FF, with no pin over
the slew limit: the repeater on ``_005545_`` made the scan hop from ``dw_data[218]`` to
``write_ptr[2]``'s scan input fast, while the stage's hold repair had read that net's old extracted
wire. Sign-off (signoff-strip-9) read the same hold miss, the spread at 51.0 ps (6 registers over),
one load pin at FF (23.08 fF) and no routing violation.

In the first start the two outlines' scratch routes ran side by side; their routers held 26.6 and
21.2 GB, the machine swapped, and this outline's router was paused until the base outline's ended.
