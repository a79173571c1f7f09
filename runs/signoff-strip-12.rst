signoff-strip-12: sign-off of strip-14 (strip outline of the mended netlist)
============================================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on strip-14's
final database (the touch stage of commit ``f35adff``), 34 min 3 s; ``--record`` wrote its figures to
``runs/signoff.csv``::

    SIGNOFF OPEN boomslang_dfe_strip (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               45 of 45 pass. Setup +4.3 ps at SS and +160.3 at TT (a zone-scanner
                    macro's read data to ``pending_mask[14]``), +243.4 at FF; hold +21.1 ps
                    at SS, +13.3 at TT, +6.0 at FF (from the port ``map_cnt0_region[9]`` to
                    ``u_count_unit.u_link.skid_region[33]``). Output setup +50.4 ps at SS,
                    output hold +22.2 ps at FF. The shift mode reads the same hold and
                    +4,450.4 ps of setup at SS.
clocks              16 of 16 pass: the port registers' spread is 44.5 ps at SS
                    (``u_crossing.access_wdata[25]``, 0 of 1,424 over), 43.2 at TT, 43.9 at
                    FF; clock-pin slew at TT 39.9 ps (at most 60)
electrical          13 of 13 pass: worst slew 317 ps at SS (``u_crossing.counter[67]``'s scan
                    enable, against 320), worst load 21.77 fF at FF (``_156380_/Y``)
routing             6 of 6 pass: no violation, no open, no short, nothing above M7
drc, lvs, equiv     pass (258 rules)
rtl                 pass; its note: 18 of 81,245 compare points of the RTL against the
                    synthesised netlist (``u_beat_path.u_plan.pl_rank`` bits) rest on 20,000
                    random cycles and are not proved, as in every sign-off of this netlist
gatesim             24 of 24 pass (the synthesised and the final netlist)
ir, power           IR 2.25% on VSS, 1.51% on VDD; 153.3 mW on the workload at TT
mutants             pass (93.3%, control 90.0%)
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

170,737 placed cells (23,795 um2), 1,425,408 um of wire. Against signoff-strip-10 (strip-12): hold at
FF rose from +1.7 to +6.0 ps, setup fell from +4.4 to +4.3 ps, and every other figure stayed within
0.1 ps or 0.1%.
