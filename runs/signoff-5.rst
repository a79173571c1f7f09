signoff-5: the whole sign-off run on trim-1
===========================================

``signoff run -j 8 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
base outline's final database from the trim stage (trim-1), both modes at SS, TT and FF on
freshly extracted parasitics. It ran beside the strip outline's sign-off run and two starts of
the patch stage, about 75 minutes.

The verdict line::

    SIGNOFF FAIL boomslang_dfe (not signed off): 24 passed; failed: slack, clocks; open:
      electrical, goals

The two failures are the pending rows of signoff-4 for slack and clocks, under which nothing
failed any more (``nothing fails under the pending row ...: remove the row``); every item of
both checks passed. The rows are removed, and signoff-6 runs the same database with the
pending list as it now stands.

==============  ===============================================  ===============================================
check           signoff-4 (eco-4)                                signoff-5 (trim-1)
==============  ===============================================  ===============================================
setup           +2.9 ps at SS, met at every corner               +2.6 ps at SS (count bank 1 bypass write to
                                                                 ``bank_room[1]``), +127.0 ps at TT, +186.2 ps
                                                                 at FF
hold            met at SS; -8.5 ps at TT (11 endpoints),         met at every corner: +23.7 ps at SS, +11.8 ps
                -15.8 ps at FF (105)                             at TT, +1.1 ps at FF (``scan_in[17]``)
clocks          port registers 60.7 ps from the mean at SS       49.1 ps at SS, 47.1 ps at TT, 46.6 ps at FF
                (95 of 1,421), 54.2 at TT, 50.6 at FF            (``u_lookup.map_rsp_valid``), 0 registers over
electrical      slew over 320 ps on 106 pins at SS, 5 at TT      13 pins at SS, 5 at TT and FF, worst 385.3 ps
                and FF, worst 436 ps; capacitance on 1 pin       (``_248194_/A``); capacitance on 1 pin,
                                                                 23.4 fF at SS and 23.8 fF at FF
goals           828 beats per kcycle                             828 beats per kcycle
==============  ===============================================  ===============================================

Passing: lock, size, structure, bench, design, placement, grid, coverage, equiv, lvs,
gatesim, power, macros, ir, mutants, crossings, drc, parasitics, corners, rtl, exceptions,
constrained, sdc and routing. Routing found 0 violations, shorts and opens on 175,270 signal
nets, and the GDS holds every wire and cell of the database with the RVT layouts merged. The
static drop is 2.50% on VSS (17.5 mV at ``clkbuf_7_21__f_clk_core_regs``) and 1.46% on VDD
(10.2 mV at count bank 1). Power on the workload at TT is 153.8 mW. Clock-pin slew at TT is
48.6 ps against 60.

The port-register figure passes with 0.9 ps to spare at SS: the trim stage's branch swaps
took 11.6 ps from the latest port register.
