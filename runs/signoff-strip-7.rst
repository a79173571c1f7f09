signoff-strip-7: sign-off of strip-10 (strip outline of the mended netlist)
===========================================================================

``signoff run -j 8 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on
strip-10's final database (commit ``ee734a3``), about 41 minutes, partly beside signoff-11::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 24 passed; failed: routing, slack, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==================  ======================================================================
check               result
==================  ======================================================================
slack               42 of 45 pass. Setup -81.8 ps at SS on the write port's clock-gate enable
                    (``dram_w_valid`` to ``u_port_gate.u_cell/ENA``, 1 endpoint), +133.4 at
                    TT, +243.3 at FF; hold +23.5 ps at SS, +11.7 at TT, -3.8 at FF in both
                    modes (3 endpoints, ``u_park.head_data[22]`` into a scan input of bank 0's
                    queue)
clocks              14 of 16 pass: port registers' spread 55.1 ps at SS (20 of 1,424 over 50),
                    50.6 at TT (3 over), 49.1 at FF; the latest is the lookup's
                    ``entry_valid[1011]``
electrical          1 of 13 pass: 40 pins over the slew limit at SS (worst
                    ``u_durable.result_below[3]/D`` at 350.5 ps against 320), 1 at TT and FF;
                    2 load pins over at every corner (``_156489_/Y`` 24.6 fF at FF,
                    ``_153506_/Y`` 24.34 fF, against 23.04)
routing             5 of 7 pass: 2 corner-spacing violations, on M5 (``_114043_`` at the beat
                    buffer's ``wd_in[113]``, 272.5/36.5 um) and on M6 (``_120314_`` and
                    ``_120452_``, 34.4/116.8 um); no short, no open
drc                 pass on the 160 windows that the deck drew
ir                  pass: 2.25% on VSS, 1.51% on VDD (153.3 mW on the workload at TT)
lvs, equiv, gatesim pass
goals               open: 823.6 beats per kcycle against 1000 (pending row)
==================  ======================================================================

``make compare-pins`` on the two outlines' final pin lists passes: 1,377 kept pins in place, 56
of 56 notch-wall pins moved. Not run on this layout: the project's own checks and the views check.
