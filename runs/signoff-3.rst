signoff-3: the whole sign-off run on route-6
============================================

``signoff run -j 12 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
base outline of RTL revision 2, from route-6's routed database through the final stage
(before the ECO stage), both modes at SS, TT and FF on freshly extracted parasitics. It ran
to its end in about 50 minutes and wrote its figures to runs/signoff.csv.

The verdict line::

    SIGNOFF FAIL boomslang_dfe (not signed off): 20 passed; failed: gatesim, routing, ir,
      lvs; open: slack, clocks, electrical, goals

Routing, IR drop and LVS failed only because their pending rows from signoff-2 had nothing
left to cover, so those rows are removed. The gate simulation miss was in the bench's
stand-in for the zone load, not in the netlist (gatesim-1).

==============  ==========================================================================
check           result
==============  ==========================================================================
routing         0 router markers, 0 shorts, 0 opens of 167,168 signal nets, 1.42 m of wire
lvs             clean (the kit has no LVS deck; the GDS's metal and vias were traced to the
                cells' pins)
drc             0 violations on the 160 of 800 windows that the deck drew
ir              VDD 1.46% (10.2 mV) at count bank 1, VSS 2.47% (17.3 mV) near
                (134.1, 7.6), both within 3%
gatesim         21 of 22: ``+test=read_error +seed=4`` from random start 1 counted 14 KEPT
                completions for 17 erroring sources; traced and fixed in gatesim-1
slack           setup -183.8 ps at SS in func, 3,644 of 53,506 endpoints, TNS -151.5 ns,
                ``u_count_unit.g_bank[1].u_pipe.modify_merge`` to ``u_count_unit.ir_data[31]``;
                hold -13.4 ps at SS, -11.2 ps at TT and -11.8 ps at FF (155 endpoints), all
                from ``scan_in`` ports
clocks          port skew of clk_core 57.0 ps at SS (93 of 1,421 port registers) and 50.5 ps
                at TT (2), against 50; passes at FF (47.1 ps). Clock-pin slew 49.6 ps at TT
electrical      slew over 320 ps on 2,002 pins at SS, 59 at TT and 13 at FF, worst 599 ps;
                capacitance over the limit on 27 to 29 pins, worst 41.2 fF against 23.0
goals           828 beats per kcycle against 1000
==============  ==========================================================================

Figures of the run: power 151.6 mW on the workload at TT (macros 92.3 mW, clock 23.9 mW,
leakage 2.0 mW), 1.89 million vias, die 77,272 um2.

Against signoff-2 the VSS drop fell from 4.65% to 2.47% and VDD from 2.71% to 1.46%. The
run changed the supply grid (2 um twin straps on M8 and M9, M5 straps over the macros, rail
vias at a 0.54 um cut pitch) and spread the count banks 38 um apart at once, so the share of
each is not separated. The router markers and LVS shorts went from 11 and 2 to none. The
tie-low net of 145 loads is gone (453 tie cells), and the worst slew is now on long signal
nets that the route made longer than their estimates, which the ECO stage repairs (eco-4).

The drop maps of this run were doc/images/ir_vss.png and doc/images/ir_vdd.png (now redrawn from signoff-4)
(``scripts/ir_map.py`` on the run's ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``).
