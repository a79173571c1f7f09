signoff-strip-3: sign-off of patch-6 (strip outline)
====================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --out build/signoff-strip`` on patch-6's
final database (the patch and retrim stages on strip-8), with ``signoff/pending`` as it stood
before this run. It ran beside the project's own checks, the hand-off views and a slack-only run, in
55 minutes. The verdict line::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 25 passed; failed: slack, record;
      open: clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults

Both failures are bookkeeping of the improvement: ``slack`` failed only on its pending row
("nothing fails under the pending row boomslang_dfe_strip:slack: remove the row"), and
``record`` on the strip rows of ``runs/signoff.csv``, which still held signoff-strip-2's setup
slack. The row was removed and ``signoff run -j 6 signoff/boomslang_dfe_strip.toml --only
slack --out build/signoff-strip-slack`` then passed (48 of 48 items, 13 minutes). The strip
rows of ``runs/signoff.csv`` were rewritten from this run's ``report.json`` figures (the
figures that ``--record`` writes); a full run with ``--record`` was not repeated.

=========================  =================================  ==================================
figure                     signoff-strip-1/-2 (strip-8)       signoff-strip-3 (patch-6)
=========================  =================================  ==================================
setup, SS / TT / FF        -109.8 / +1.2 / +61.8 ps           +7.1 / +148.1 / +207.7 ps
hold, SS / TT / FF         met / met / -12.6 ps (40 ends)     +23.8 / +14.9 / +4.7 ps
port registers' spread     54.7 ps at SS (4), 50.3 at TT (3)  62.0 ps at SS (28), 57.0 at TT
                                                              (19), 55.2 at FF (14)
clock-pin slew at TT       34.5 ps                            79.6 ps on 4 pins
                                                              (``u_lookup.entry_valid[921]``)
slew pins SS / TT / FF     66 / 22 / 18 (worst 731.7 ps)      3 / 3 / 2 (worst 350.8 ps at
                                                              ``wire3191/A``)
load pins                  23 to 24 (worst 45.0 fF)           1 at TT and FF (``_155813_/Y``,
                                                              23.07 and 23.13 fF against 23.04)
static drop VSS / VDD      2.25% / 1.59%                      2.25% / 1.59%
power                      152.9 mW                           153.0 mW
wire                       1.462 m                            1.461 m
=========================  =================================  ==================================

DRC (on the windows that the deck drew), LVS, routing, equivalence, gate simulation,
crossings, frozen (the base outline's scan-inserted netlist), macros, power, IR drop and the
SDC checks pass. The project's own checks on the same database (``make own-checks
OUTLINE=strip``): scan shift PASS on 32 chains; SLVT share 8.5%; the clock report fails as
before, clk_core skew 184.5 ps at SS and 130.3 ps at FF against the plan's 80, and the latest
pin's insertion 501.9 ps at SS against 500. ``make views VARIANT=strip``, ``make views-check
OUTLINE=strip`` (both SDCs and both models pass) and ``make compare-pins`` (1,377 kept pins in
place, 56 of 56 notch-wall pins moved) ran on it too.

Pending rows after this run: ``boomslang_dfe_strip:slack`` removed; ``:clocks`` and
``:electrical`` hold this run's figures.
