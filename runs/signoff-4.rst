signoff-4: the whole sign-off run on eco-4
==========================================

``signoff run -j 8 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
base outline's final database after the ECO stage and its route (eco-4), both modes at SS,
TT and FF on freshly extracted parasitics, beside the next ECO's detailed route. It ran to
its end in about 74 minutes and wrote its figures to runs/signoff.csv. The bench ran the
twelve runs of bench-7.

The verdict line::

    SIGNOFF OPEN boomslang_dfe (not signed off): 24 passed; open: slack, clocks, electrical,
      goals

No check fails. The open checks against signoff-3:

==============  ===============================================  ===============================================
check           signoff-3 (route-6)                              signoff-4 (eco-4)
==============  ===============================================  ===============================================
setup           -183.8 ps at SS, 3,644 endpoints                 met at SS, TT and FF in both modes, +2.9 ps
hold            -13.4 ps at SS, -11.2 ps at TT, -11.8 ps at FF   met at SS; -8.5 ps at TT (11 endpoints),
                (155 endpoints)                                  -15.8 ps at FF (105), scan_in and scan hops
electrical      slew over 320 ps on 2,002 pins at SS, worst      106 pins at SS, 5 at TT and FF, worst 436 ps;
                599 ps; capacitance on 27 to 29 pins             capacitance on 1 pin, 23.4 fF against 23.0
clocks          port registers 57.0 ps from the mean at SS (93)  60.7 ps at SS (95), 54.2 ps at TT (27),
                and 50.5 ps at TT (2)                            50.6 ps at FF (1), against 50
gatesim         21 of 22                                         24 of 24
goals           828 beats per kcycle                             828 beats per kcycle
==============  ===============================================  ===============================================

Passing: lock, size, structure, bench, design, placement, grid, coverage, equiv, lvs,
gatesim, power, macros, ir, mutants, crossings, drc, parasitics, corners, rtl, exceptions,
constrained, sdc and routing. Routing found 0 violations, shorts and opens on 175,270 signal
nets. The static drop is 2.50% on VSS (17.5 mV near (134.1, 7.6)) and 1.46% on VDD
(10.2 mV at count bank 1). Power on the workload at TT is 153.3 mW (macros 92.3 mW, clock
24.2 mW, leakage 2.3 mW). Clock-pin slew at TT is 48.6 ps against 60.

The drop maps are doc/images/ir_vss.png and doc/images/ir_vdd.png, drawn by
``scripts/ir_map.py`` from this run's voltage tables, and the picture of the routed design
is doc/images/routed.png (``make -f flow/flow.mk final_picture``).
