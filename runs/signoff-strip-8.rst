signoff-strip-8: sign-off of strip-11's second start (strip outline of the mended netlist)
==========================================================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on the final
database of strip-11's second start (the touch stage of commit ``3943245`` without its wall-net step),
about 73 minutes beside the base outline's sign-off and the strip outline's later touch starts::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 25 passed; failed: routing, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               45 of 45 pass. Setup +5.4 ps at SS (the write unit's ``durable_dctx[2]``
                    to ``dram_aw_addr[11]``), +163.3 at TT, +243.8 at FF; hold +20.4 ps at
                    SS, +13.8 at TT, +3.1 at FF (a count-unit macro's ``raddr_in[1]``); the
                    write port's clock-gate enable, -81.8 ps in signoff-strip-7, is no longer
                    among the worst paths
clocks              15 of 16 pass: the clk_core port registers' spread is 52.6 ps at SS
                    (``u_lookup.avoid_macro[1]`` at 465.4 ps against a mean of 412.8; 10 of
                    1,424 registers over 50), 46.8 at TT, 44.8 at FF; clock-pin slew 42.3 ps at
                    TT
electrical          5 of 13 pass: 9 pins over the slew limit at SS (5 at TT and FF) on two nets
                    beside the notch that the touch route took again (``_201916_/A1`` at 347.4
                    ps, the loads of ``net3088`` at 328 ps); one load pin over at FF
                    (``_156458_/Y`` 23.08 fF against 23.04; 22.84 at SS)
routing             5 of 6 pass: 1 corner-spacing violation on M5 (``_114043_`` and
                    ``net5079`` at 289.4/34.7 um; ``_114043_`` was one of the two nets of
                    signoff-strip-7's M5 marker, which the touch stage routed again); no short,
                    no open
drc                 pass
ir                  pass: 2.25% on VSS, 1.54% on VDD (153.4 mW on the workload at TT)
lvs, equiv, gatesim pass
frozen              pass: the strip outline's frozen table holds
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

170,914 placed cells (23,806 um2 of cells, 44.5% of the core), 1,426,199 um of wire. ``--record``
wrote the run's figures to ``runs/signoff.csv``. ``make compare-pins`` on this start's pin list and
route-10's passes: 1,377 kept pins in place, 56 of 56 notch-wall pins moved.

Against signoff-strip-7 the touch stage met setup and hold, took the spread from 55.1 to 52.6 ps
(20 to 10 registers over), the slew misses from 40 pins to 9 and the load misses from 2 to 1, and the
corner-spacing violations from 2 to 1. The latest register, ``u_lookup.avoid_macro[1]``, is one that
the touch stage moved from ``clknet_leaf_588_clk_core_regs`` to ``clknet_leaf_548_clk_core_regs``,
48.0 ps after the mean in the flow's measure before the move, onto a leaf that the flow read 10.6 ps
earlier. That leaf's buffer stands 39 um from the register, within the move's reach of 40 um: on this
database's SS extraction (signoff's SS SPEF, read in the flow's timer) the leaf's own registers, all
within 12 um of its buffer, arrive at 487 to 492 ps, and the two registers moved onto it at 495.7 ps.
The move's measure is the mean arrival of the leaf's first eight registers, which leaves out the wire
to a register that far away.

The project's own checks on the same database (``make own-checks OUTLINE=strip``): the scan shift
passes on all 32 chains (1,786 edges); the SLVT share is 12.5% (21,376 of 170,914 cells; LVT
145,919, RVT 3,619); the clock report fails: clk_core 346.1 to 496.4 ps at SS (skew 150.3 ps) and
210.9 to 320.9 ps at FF (skew 110.0 ps) against the plan's 80 ps of skew. ``make views-check
OUTLINE=strip`` passes on its views (setup WNS 5.39 ps, hold WNS 20.39 ps in func; 1,431 pins).
