signoff-strip-10: sign-off of strip-12 (strip outline of the mended netlist)
============================================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on the final
database of strip-12 (the touch stage of commit ``0f482f9``), 32 min 52 s beside the views check and
the project's own checks; ``--record`` wrote its 17 figures to ``runs/signoff.csv``::

    SIGNOFF OPEN boomslang_dfe_strip (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               45 of 45 pass. Setup +4.4 ps at SS and +160.4 at TT (a zone-scanner
                    macro's read data to ``pending_mask[14]``), +244.3 at FF; hold +21.1 ps
                    at SS, +13.3 at TT, +1.7 at FF (``u_count_unit.g_bank[3].u_pipe
                    .read_address[1]`` to its macro's ``raddr_in[1]``, a net that the touch
                    stage gave a repeater). Output setup +49.9 ps at SS,
                    output hold +21.3 ps at FF.
                    The shift mode reads the same hold and +4,449.9 ps of setup at SS.
clocks              16 of 16 pass: the port registers' spread is 44.5 ps at SS
                    (``u_crossing.access_wdata[25]``, 0 of 1,424 over), 43.2 at TT, 44.0 at
                    FF; clock-pin slew at TT 39.9 ps (at most 60)
electrical          13 of 13 pass: worst slew 317 ps at SS (``u_crossing.counter[67]``'s scan
                    enable, against 320), worst load 21.77 fF at FF (``_156380_/Y``, against
                    23.04)
routing             6 of 6 pass: no violation, no open, no short, nothing above M7
drc, lvs, equiv     pass (258 rules; 1,714 macro inputs and 26,138 registers proved equal to
                    the synthesised netlist)
gatesim             24 of 24 pass (the synthesised and the final netlist)
ir, power           IR 2.25% on VSS, 1.51% on VDD; 153.3 mW on the workload at TT
mutants             pass (93.3%, control 90.0%)
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

170,703 placed cells (23,793 um2), 1,425,304 um of wire. The flow's final stage read setup +4.43 ps at
SS and hold +1.71 ps at FF, as sign-off did. Against signoff-strip-9 (strip-11's fifth start): the hold
miss at ``write_ptr[2]``'s scan input and the load pin ``_156458_/Y`` are gone, the spread fell from
51.0 to 44.5 ps at SS, and setup fell from +5.7 to +4.4 ps.
