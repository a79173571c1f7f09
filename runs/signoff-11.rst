signoff-11: sign-off of route-9 (base outline of the mended netlist)
=====================================================================

``signoff run -j 8 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on route-9's
final database (commit ``ee734a3``), about 58 minutes beside the strip outline's patch route and
final stages::

    SIGNOFF FAIL boomslang_dfe (not signed off): 24 passed; failed: routing, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               42 of 45 pass. Setup -12.5 ps at SS (``pending_mask[2]`` to
                    ``pending_mask[14]`` in the zone scanner; 2 endpoints, 24.6 ps in all),
                    +192.4 at TT, +250.8 at FF; hold +17.3 ps at SS, +12.8 at TT, -0.5 at FF
                    in both modes (``u_zone_scanner.access_word[55]`` into macro 3's
                    ``wd_in[23]``; 2 endpoints, 0.9 ps in all)
electrical          7 of 13 pass: 9 pins over the slew limit at SS (6 at TT and FF), the worst
                    ``patch_enable_4/B`` at 522.1 ps and ``patch_enable_2/A`` at 475.9 ps
                    against 320: the inputs of the enable copy, each driven over about 250 um
                    by one BUFx16f beside its far driver; no load pin over (worst
                    ``_156370_/Y`` 22.28 fF at FF against 23.04)
routing             5 of 7 pass: 3 corner-spacing violations, 2 on M2 between a net and a
                    register's pin shapes (``_007539_`` at ``pending_mask[0]``, 122.4/150.3 um;
                    ``_064731_`` at ``ctx_dest_id[115]``, 66.1/87.6 um) and 1 on M5
                    (``_106591_`` and ``net3054``, 202.4/73.8 um); no short, no open
clocks              16 of 16 pass: port registers' spread 39.9 ps at SS, 34.3 at TT, 30.7 at
                    FF (at most 50); clock-pin slew 29.5 ps at TT
drc                 pass on the 160 windows that the deck drew
ir                  pass: 2.40% on VSS, 1.47% on VDD (152.8 mW on the workload at TT)
lvs, equiv, gatesim pass
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

The corner stage's 8 router markers (route-9) are not among the routing check's violations, and
the routing check's three are not among the corner stage's pairs. ``--record`` wrote the run's 17
figures to ``runs/signoff.csv``.

The project's own checks on the same database (``make own-checks OUTLINE=base``): the scan shift
passes on all 32 chains (1,786 edges); the SLVT share is 14.1% (23,917 of 169,688 cells; LVT
138,560, RVT 7,211) against 25%; the clock report fails: clk_core insertion 325.4 to 533.4 ps at SS
(skew 208.0 ps) and 202.9 to 344.1 ps at FF (skew 141.1 ps) against the plan's 500 and 80 ps;
clk_reg 83.6 to 112.1 ps at SS. ``make compare-pins`` on the two outlines' pin lists passes: 1,377
kept pins in place, 56 of 56 notch-wall pins moved. The views check was not run.
