signoff-2: the whole sign-off run on route-5
============================================

``signoff run -j 12 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
base outline, from route-5's routed database through the final stage
(``FINAL_FROM=5_2_detail_route``, before the ECO stage), both modes at SS, TT and FF on
freshly extracted parasitics. It ran to its end in 4,152 s (69 minutes) and wrote its
figures to runs/signoff.csv. With ``patience = 3`` the timing audits had time to trace every
port, and the checks that wait for them (sdc, constrained, exceptions, clocks) reported
after 2,598 s.

The verdict line is ``SIGNOFF FAIL``, and every failed check is one that now passes and
still had its pending row from the unrouted or older database (drc, sdc, constrained,
exceptions, record). Those rows are removed, so the same run now reads as open::

    SIGNOFF FAIL boomslang_dfe (not signed off): 17 passed; failed: drc, sdc, constrained,
      exceptions, record; open: routing, ir, lvs, slack, clocks, electrical, goals

Passing: lock, size, structure, bench, design, placement, grid, coverage, equiv, crossings,
gatesim, mutants, macros, rtl, power, parasitics, corners, and the checks above. DRC found
no violation in the 160 of 800 windows that it drew (signoff-1 found three).

The misses, in the run's own words (shortened):

==============  ==========================================================================
check           result
==============  ==========================================================================
routing         11 router markers: 7 end-of-line on M2 at (358.34, 62.55), 2 spacing on M4,
                2 shorts on M2 at (45.51, 13.62) and (47.23, 20.67)
lvs             2 shorts, the two above
ir              VDD 2.71% passes; VSS 4.65% (32.5 mV) at the count bank 0 macro at
                (5.26, 17.66), against 3%
slack           setup -124.3 ps at SS in func, 418 of 58,058 endpoints, TNS -7.76 ns,
                ``u_count_unit.u_link.input_kind[3]`` to ``link_ready``; output setup
                -28.9 ps on ``map_own_valid``; hold -50.9 ps at FF (754 endpoints), -42.7 ps
                at TT (195), -44.5 ps at SS (69, ``scan_in[0]``)
clocks          clock-pin slew 61.7 ps at TT on 2 of 28,318 pins, against 60
electrical      slew over 320 ps on 1,332 pins at SS, 16 at TT and 12 at FF; the worst,
                1.85 ns, is the tie-low net of the constant address bits, one TIELO cell
                driving 145 loads; ``scan_in[28]`` and ``scan_in[31]`` have no buffer
goals           814.4 beats and 1999.9 updates per kcycle (bench-3 figures)
==============  ==========================================================================

Figures of the run: power 148.6 mW on the workload (macros 92.4 mW), clock skew 68.5 ps and
latency 386 ps for clk_core at SS, port skew 21.6 ps, 1.41 m of wire and 1.92 million vias,
utilization 44.7% of the core.

Against signoff-1 the twin M8 and M9 straps and the pad footprint took the drop from 7.28%
to 2.71% on VDD and from 9.91% to 4.65% on VSS. The VSS peak sits in the south-west corner,
22 um west and 26 um south of the nearest VSS landing (26.68, 43.2), where the assumed
array has no VSS bump. The router's markers fell from 33 to 11 in the checker's own count,
and the shorts from 6 to 2.
