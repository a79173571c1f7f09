signoff-12: sign-off of route-10 (base outline of the mended netlist, touch stage)
===================================================================================

``signoff run -j 7 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on route-10's
final database (the touch stage of commit ``3943245``), about 58 minutes beside the strip outline's
touch route, final stage and sign-off::

    SIGNOFF OPEN boomslang_dfe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               45 of 45 pass. Setup +7.5 ps at SS (``pending_entry[1]`` to
                    ``queue_region[80]`` in the zone scanner), +193.4 at TT, +250.7 at FF;
                    hold +17.3 ps at SS, +12.8 at TT, +4.3 at FF in both modes (the packer's
                    ``hb_bitmap[461]`` into the beat buffer's high macro, ``wd_in[205]``);
                    output setup +46.0 ps at SS (``dram_r_ready``); removal +16.8 ps at FF
electrical          13 of 13 pass: no pin over the slew limit (worst 311.7 ps at SS on
                    ``u_evacuator.u_dram_read.beat_data[399]``'s SE pin against 320), no load
                    pin over (worst ``_156370_/Y`` 22.29 fF at FF against 23.04)
routing             6 of 6 pass: no rule violation, no short, no open
clocks              16 of 16 pass: port registers' spread 39.7 ps at SS, 34.1 at TT, 30.6 at
                    FF (at most 50); clock-pin slew 29.5 ps at TT
drc                 pass
ir                  pass: 2.40% on VSS, 1.47% on VDD (152.8 mW on the workload at TT)
lvs, equiv, gatesim pass; equivalence proves all 699 outputs, 26,138 registers and 1,714 macro
                    inputs equal to the synthesized netlist, the two split AND5s included
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

169,732 placed cells (23,637 um2 of cells, 44.3% of the core), 1,417,277 um of wire. ``--record``
wrote the run's 17 figures to ``runs/signoff.csv``.

The project's own checks on the same database (``make own-checks OUTLINE=base``): the scan shift
passes on all 32 chains (1,786 edges); the SLVT share is 14.1% (23,953 of 169,732 cells; LVT
138,560, RVT 7,219) against 25%; the clock report fails: clk_core insertion 325.0 to 535.3 ps at SS
(skew 210.2 ps) and 202.6 to 344.8 ps at FF (skew 142.2 ps) against the plan's 500 and 80 ps;
clk_reg 83.6 to 112.1 ps at SS (skew 28.5 ps).

``make views-check OUTLINE=base`` passes on the same database's views: both SDCs read back (setup
WNS 7.49 ps, hold WNS 17.31 ps in func) and both Liberty models timed in the wrapper against the
abstract (1,431 pins).
