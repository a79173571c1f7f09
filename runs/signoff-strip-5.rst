signoff-strip-5: sign-off of patch-11 (strip outline)
====================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --out build/signoff-strip`` on patch-11's
final database (before the M4 corner mend), with the strip outline's clocks and electrical
rows taken out of ``signoff/pending`` beforehand, since the flow's own figures read both as
met. It ran beside the project's own checks and the hand-off views, in 59 minutes. The verdict
line::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 28 passed; failed: routing; open: goals;
      not applicable: antenna, rebuilt, levels, faults

The one failure::

    FAIL  routing      5 of 6 items passed, 3457 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _085107_ and patch_net22702 at 309.013 64.164 um

The scratch route's net ``patch_net22702`` ends on M4 24 nm across and 0 to 11 nm along from a
corner of the held net ``_085107_``, where M4 asks for 40 nm between convex corners. The corner
stage mended such pairs on M1 to M3 only; it now takes M4 as well (``patch_def.py cornerfix``),
which found this one pair on patch-11's splice and no other (signoff-strip-6).

=========================  ==================================  ==================================
figure                     signoff-strip-3 (patch-6)           signoff-strip-5 (patch-11)
=========================  ==================================  ==================================
setup, SS / TT / FF        +7.1 / +148.1 / +207.7 ps           +17.8 / +152.8 / +212.4 ps
hold, SS / TT / FF         +23.8 / +14.9 / +4.7 ps             +22.3 / +13.7 / +8.8 ps
port registers' spread     62.0 ps at SS (28), 57.0 at TT      49.7 ps at SS, 48.2 at TT, 48.4 at
                           (19), 55.2 at FF (14)               FF (none over 50)
clock-pin slew at TT       79.6 ps on 4 pins                   34.4 ps
slew pins SS / TT / FF     3 / 3 / 2 (worst 350.8 ps)          none (worst 318.7 ps at SS against
                                                               320)
load pins                  1 at TT and FF (23.13 fF)           none (worst 22.79 fF at FF)
routing                    pass                                one M4 corner pair
static drop VSS / VDD      2.25% / 1.59%                       2.25% / 1.59%
power                      153.0 mW                            152.8 mW
wire                       1.461 m                             1.460 m
=========================  ==================================  ==================================

The latest port register is ``u_lookup.entry_valid[937]``, 49.7 ps after the mean at SS, on one
of the split branch's leaves. DRC (0 violations on 160 of the die's 800 windows), LVS,
equivalence, gate simulation, crossings, frozen, macros, power, IR drop, clocks, electrical,
slack, the SDC checks and the record check pass.
