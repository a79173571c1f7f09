signoff-8: sign-off of patch-7's first splice (base outline, PATCH_ROUTE=scratch)
=================================================================================

``make signoff-run OUTLINE=base`` (``signoff run -j 8 signoff/boomslang_dfe.toml --out
build/signoff-base``, no ``--record``) on the final database built from patch-7's round-4
splice, whose retrim had read the old extraction (see patch-7). It ran beside the route
rounds and the strip outline's stages, in about 60 minutes.

The verdict line::

    SIGNOFF FAIL boomslang_dfe (not signed off): 25 passed; failed: routing, drc; open: electrical, goals

==================  ======================================================================
check               result
==================  ======================================================================
slack               48 of 48 pass: setup +2.6 ps at SS, hold +0.5 ps at FF
clocks              16 of 16 pass (the port registers' spread within 50 ps at every corner)
electrical          slew: no pin over (13 at SS in signoff-6); load: ``_200631_/Y`` 23.16 fF
                    at SS, 23.33 at TT, 23.58 at FF against 23.04, on a net that the patch
                    did not touch (open under the pending row, whose text names signoff-6's
                    pins)
routing             fail: corner spacing on M2 (14 pairs) and M3 (26 pairs), each between a
                    spliced net and a held one
drc                 fail: M2.S.6 (6) and M3.S.6 (12) on the 160 windows drawn, the same
                    corner-to-corner rule
ir                  pass
lvs, equiv, gatesim pass
goals               open: 828 beats per kcycle against 1000
==================  ======================================================================

Figures line: setup_slack_ns 0.00262, hold_slack_ns 0.0005, power 153.79 mW, wire length
1.448 m. The database is not kept in the chain; trim-1 (signoff-6) stays the base outline's
signed-off database.
