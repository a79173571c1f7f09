signoff-10: sign-off of patch-9 (base outline)
==============================================

``signoff run -j 8 signoff/boomslang_dfe.toml`` on patch-9's final database, twice. The first
run (``make signoff-run OUTLINE=base``, about 65 minutes) failed only on the electrical
check's pending row, under which nothing failed any more::

    SIGNOFF FAIL boomslang_dfe (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The row ``boomslang_dfe:electrical`` was removed from ``signoff/pending`` and the whole run
repeated on the same database (``--out build/signoff-base2``)::

    SIGNOFF OPEN boomslang_dfe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

about 70 minutes, beside the base views and their checks.

==================  ======================================================================
check               result
==================  ======================================================================
slack               48 of 48 pass: setup +2.6 ps at SS, +125.6 at TT, +186.3 at FF; hold
                    +24.4 ps at SS, +10.9 at TT, +0.7 at FF
clocks              16 of 16 pass: port registers' spread 49.4 ps at SS, 47.3 at TT, 46.7 at
                    FF (at most 50); clock-pin slew 48.6 ps at TT
electrical          pass: no slew pin over (worst 318.8 ps at SS against 320), no load pin
                    over (worst ``_200651_/Y`` 22.46 fF at SS, 22.88 at FF, against 23.04)
routing             pass: no violation, no short, no open
drc                 pass on the 160 windows that the deck drew
ir                  pass: 2.50% on VSS, 1.46% on VDD
lvs, equiv, gatesim pass
goals               open: 828 beats per kcycle against 1000 (pending row)
==================  ======================================================================

Figures line of the first run: setup_slack_ns 0.00262, hold_slack_ns 0.000715, power 153.79
mW, wire length 1.448 m, 175,444 placed cells. The base outline's rows of ``runs/signoff.csv``
take these figures.
