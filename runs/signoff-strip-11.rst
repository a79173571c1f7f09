signoff-strip-11: sign-off of strip-13 (strip outline)
======================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on strip-13's
final database (the touch stage of commit ``a474a5e``), 33 min 13 s beside the base outline's route-11;
``--record`` wrote its figures to ``runs/signoff.csv``::

    SIGNOFF OPEN boomslang_dfe_strip (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.2 ps at SS, +160.2 at TT, +243.4 at FF; hold +21.1 ps at SS, +13.3 at TT and +1.7 at FF, at the
macro address input of signoff-strip-10; the spread 44.5 ps at SS; no slew or load pin over (worst
317 ps, 21.77 fF); no routing violation; DRC, LVS, gate-level simulation pass; IR 2.25% on VSS and 1.51%
on VDD; 170,736 placed cells. The ``rtl`` check (the RTL against the synthesised netlist) passes with its
note that 18 of 81,245 compare points (``u_beat_path.u_plan.pl_rank`` bits) rest on 20,000 random cycles
and are not proved, as in every sign-off of this netlist. The project's own checks and the views check of
this database were stopped before they ended, since strip-14 followed.
