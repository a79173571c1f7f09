signoff-strip-9: sign-off of strip-11's fifth start (strip outline of the mended netlist)
=========================================================================================

``signoff run -j 12 signoff/boomslang_dfe_strip.toml --out build/signoff-strip5`` on the final
database of strip-11's fifth start (the touch stage of commit ``de07dee``), about 36 minutes alone;
without ``--record``, so ``runs/signoff.csv`` keeps signoff-strip-8's figures::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 26 passed; failed: slack, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults

==================  ======================================================================
check               result
==================  ======================================================================
slack               41 of 45 pass. Setup +5.7 ps at SS, +163.0 at TT, +243.6 at FF; hold
                    +18.9 ps at SS, -0.1 at TT and -11.5 at FF in both modes, at one endpoint:
                    the scan input of ``u_beat_path.u_buffer.write_ptr[2]``, fed from
                    ``dw_data[218]`` over the repeater that the touch stage put on that slow
                    net beside the notch (``touch_repeater12696``). The stage's hold repair read
                    the net's old extracted wire, on which the path was slow.
clocks              15 of 16 pass: the port registers' spread is 51.0 ps at SS
                    (``u_lookup.compare_region[5]``; 6 of 1,424 registers over, against 10 in
                    signoff-strip-8), 46.3 at TT, 44.5 at FF
electrical          11 of 13 pass: no slew pin over (the two nets beside the notch are mended);
                    one load pin at FF, ``_156458_/Y`` at 23.08 fF against 23.04, as before
routing             6 of 6 pass: the M5 pair of signoff-strip-8 is gone
drc, lvs, equiv,    pass; IR 2.25% on VSS, 1.54% on VDD (153.3 mW)
gatesim, ir
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

170,882 placed cells (23,805 um2), 1,425,860 um of wire. The flow's final stage read the same hold
miss (-11.54 ps) and setup +5.65 ps, with no pin over the slew limit. The project's own checks and the
views check were not run on this database.
