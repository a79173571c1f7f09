signoff-strip-1: the whole sign-off run on the strip outline
============================================================

``signoff run -j 4 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on
the strip outline's final database from its trim stage (strip-8, commit ``5111049``), both
modes at SS, TT and FF on freshly extracted parasitics, the first sign-off run of that outline.
It ran beside signoff-5 in about 80 minutes, with the pending list holding no row for the
strip outline yet.

The verdict line::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 25 passed; failed: slack, clocks,
      electrical, goals

Passing: lock, size, structure, bench, design, frozen, placement, grid, coverage, equiv, lvs,
gatesim, power, macros, ir, mutants, crossings, drc, parasitics, corners, rtl, exceptions,
constrained, sdc and routing. The [frozen] table held: the logic and every kept pin are the
base outline's scan-inserted netlist's, with the 56 notch-wall pins excepted.

==============  ======================================================================
check           figure
==============  ======================================================================
setup           -109.8 ps at SS on one endpoint, ``dram_w_ready`` to the write port's
                clock-gate enable; +1.2 ps at TT, +61.8 ps at FF
hold            +21.7 ps at SS, +11.1 ps at TT; -12.6 ps at FF on 40 endpoints, zone
                scanner macro 2's data inputs (``access_word[39]`` to ``wd_in[55]``)
clocks          port registers 54.7 ps from the mean at SS (4 of 1,421), 50.3 ps at TT
                (3), against 50; clock-pin slew at TT 34.5 ps
electrical      slew on 66 pins at SS, 22 at TT, 18 at FF, worst 731.7 ps at
                ``wire11836/A``; load on 23 to 24 pins, worst 45.0 fF at ``_155828_/Y``
goals           828 beats per kcycle against 1000 (the same RTL and bench)
IR drop         2.25% on VSS, 1.59% on VDD
power           152.9 mW on the workload at TT
routing         0 violations, shorts and opens
==============  ======================================================================

The failures are now rows of ``signoff/pending``, and signoff-strip-2 runs the same database
with them.
