Runs
====

One row per run that decided something. Slack is setup slack at SS in the ``func`` mode with
5% derates and the specification's uncertainty, from the flow's own timing after the stage
named, with ideal clocks before the tree and propagated clocks after it. Bench figures are per 1000 cycles of the ``+test=workload`` run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 137,923 cells, 17,397 um2
     - :doc:`synth-1`
   * - place-1
     - global placement (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - H = 222 um, 38.7% of the L
     - :doc:`place-1`
   * - place-3
     - detailed placement
     - -4,909
     - -29,867
     - not run
     - not run
     - not run
     - 29,877 um2, 49.7% start
     - :doc:`place-3`
   * - place-4
     - detailed placement
     - -634 (-621 without scan_en)
     - -8,529
     - not run
     - not run
     - not run
     - 29,718 um2, 49.6% start
     - :doc:`place-3`
   * - bench-1
     - RTL bench, twelve runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 473 beats, 2000 updates, 1000 lookups
     - :doc:`bench-1`
   * - bench-2
     - RTL bench, twelve runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 664.5 beats, 2000 updates, 1000 lookups
     - :doc:`bench-2`
   * - place-5
     - detailed placement
     - -921
     - -8,450
     - not run
     - not run
     - not run
     - 153,312 cells, 32,142 um2
     - :doc:`place-5`
   * - mutants-1
     - mutant draw on the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30 and 19 of 20 caught
     - :doc:`mutants-1`
   * - place-6
     - detailed placement
     - -1,090
     - -8,464
     - not run
     - not run
     - not run
     - 140,988 cells, 31,368 um2
     - :doc:`place-6`
   * - place-7
     - detailed placement
     - -657 (-351 functional)
     - -6,262
     - not run
     - not run
     - not run
     - 139,837 cells, 31,402 um2, 49.8% start
     - :doc:`place-7`
   * - bench-3
     - RTL bench, twelve runs, frozen RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 814.4 beats, 1999.9 updates, 1000 lookups
     - :doc:`bench-3`
   * - bench-5
     - bank_stress seeds 1 to 100, drain hang fixed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no hang, seed 45 holds the links low 35 cycles, mutants 27 of 30 and 20 of 20
     - :doc:`bench-5`
   * - throughput-1
     - workload at 8 tracker entries, three commit-path steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 841.5 beats (708.0 at the start), 2000 updates, 1000 lookups
     - :doc:`throughput-1`
   * - mutants-2
     - mutant draw on the frozen RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 and 20 of 20 caught
     - :doc:`mutants-2`
   * - mutants-3
     - mutant draw on the frozen RTL, survivors proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 and 20 of 20 caught
     - :doc:`mutants-3`
   * - rtl-timing-1
     - RTL bench, twelve runs, RTL revision 2 (port flops, unit reset copies, move-map mask)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 814.4 beats, 1999.9 updates, 1000 lookups
     - :doc:`rtl-timing-1`
   * - route-1
     - global route (detailed route stopped by the kernel)
     - -106 (global route)
     - -70.6
     - -46 ps after 15,266 hold buffers
     - 0
     - not run
     - 33,437 um2 after the tree
     - :doc:`route-1`
   * - place-8
     - clock tree, frozen RTL
     - -89 (after the tree)
     - -0.1
     - -43 ps after 16,368 hold buffers
     - not run
     - not run
     - 147,046 cells, 34,727 um2 after the tree
     - :doc:`place-8`
   * - place-9
     - global route, frozen RTL, revised flow (LVT, chains, clock branches)
     - -198 (global route)
     - -33.1
     - -75 ps after 28,273 hold buffers
     - 0
     - not run
     - 147,598 cells, 35,647 um2 after the tree
     - :doc:`place-9`
   * - route-2
     - detailed route, stopped in its second pass
     - -115 (global route)
     - -4.7
     - -41 ps (global route)
     - 0
     - 68,918 after the first pass
     - 34,727 um2 after the tree
     - :doc:`route-2`
   * - route-3
     - detailed route, five passes; lost at the fill (DPL-0050)
     - -115 (global route)
     - -4.7
     - -41 ps (global route)
     - 0
     - 152 router violations after the fifth pass
     - 34,727 um2 after the tree
     - :doc:`route-3`
   * - route-4
     - detailed route, five passes
     - n/a
     - n/a
     - n/a
     - none (route-2)
     - 33
     - 147,046 cells and 256,864 fill cells
     - :doc:`route-4`
   * - eco-1
     - ECO stage (stopped in setup repair)
     - -134.5
     - -7.53
     - -38.1 (-13.5 after hold repair)
     - n/a
     - n/a
     - +0.6% after hold repair
     - :doc:`eco-1`
   * - eco-2
     - ECO stage's steps on a small routed block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eco-2`
   * - signoff-1
     - sign-off of route-4 before the ECO
     - -134.5
     - -7.53
     - -38.1
     - none
     - 3 (160 of 800 windows)
     - 147,046 cells
     - :doc:`signoff-1`
   * - route-5
     - synthesis to GDS, new grid, M2/M3 reserved, route on 14 threads
     - -124.3
     - -7.76
     - -50.9
     - 0
     - 33 router violations after the fifth pass
     - 147,046 cells, 34,727 um2 after the tree
     - :doc:`route-5`
   * - signoff-2
     - whole sign-off of route-5 before the ECO
     - -124.3
     - -7.76
     - -50.9
     - none
     - 0 (160 of 800 windows)
     - 147,046 cells, 148.6 mW
     - :doc:`signoff-2`
   * - eco-3
     - ECO stage on route-5 (threshold swap, hold repair, route of touched nets)
     - -98.7 after the swap
     - -0.44 after the swap
     - +10.0 ps after hold repair (placement estimates for new nets)
     - n/a
     - route stopped (DRT-1231), no database
     - 1,221 cells to SLVT, 12.1% SLVT
     - :doc:`eco-3`
   * - strip-1
     - strip outline, global route
     - -119 (global route)
     - -10.4
     - -63 ps (global route)
     - 0
     - n/a
     - 34,740 um2 after the tree, 54.3% of the L at the start
     - :doc:`strip-1`
   * - bench-4
     - RTL bench, twelve runs, revision 2 count unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 799.0 beats, 1999.9 updates, 1000 lookups
     - :doc:`bench-4`
   * - strip-2
     - strip outline from the base scan database, clock tree
     - -112 (after the tree)
     - -1.35
     - -71 ps after 16,473 hold buffers
     - not run
     - not run
     - 34,726 um2 after the tree, 54.3% of the L at the start
     - :doc:`strip-2`
   * - views-1
     - hand-off views of route-5, wrapper timed on the abstract
     - -124.3 (SDC read back)
     - -7.76
     - -26.0 (SDC read back)
     - n/a
     - n/a
     - 397.44 x 198.72 um abstract, 1,433 pins
     - :doc:`views-1`
   * - bench-6
     - RTL bench, twelve runs, merged RTL revision 2, seed sweeps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 837.2 beats, 2000 updates, 1000 lookups; fresh_destination seed 14 fails
     - :doc:`bench-6`
   * - strip-3
     - strip outline from the base chain database, chains kept, detailed placement
     - -341 (detailed placement)
     - -312
     - not run
     - not run
     - not run
     - 31,893 um2, 55.7% of the L at the start
     - :doc:`strip-3`
   * - strip-4
     - strip outline on the merged flow, detailed placement and chain check
     - -341 (detailed placement)
     - -312
     - not run
     - not run
     - not run
     - 31,893 um2, 55.7% of the L at the start
     - :doc:`strip-4`
   * - gatesim-1
     - gate-level read_error from random start 1, bench model fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - read_error seed 4 passes from every start, no RTL change
     - :doc:`gatesim-1`
   * - bench-7
     - RTL bench, twelve runs, destination_zero seeds 1 to 10 and 13
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 828.0 beats with four kept headers, 2000 updates, 1000 lookups
     - :doc:`bench-7`
   * - route-6
     - base outline of RTL revision 2, synthesis to GDS, no ECO
     - -183.8 (extracted)
     - -151.6
     - -11.1 ps, 9,754 hold buffers
     - 0
     - 0 router markers
     - 147,253 cells, 33,414 um2 after the tree, 50.3% of the L at the start
     - :doc:`route-6`
   * - signoff-3
     - whole sign-off on route-6
     - -183.8
     - -151.5
     - -13.4 ps at SS, -11.8 ps at FF
     - 0
     - DRC and LVS clean, IR 2.47% on VSS
     - 20 checks pass; slack, clocks, electrical, goals open
     - :doc:`signoff-3`
   * - views-2
     - view checks on route-5's views, models without driving cells
     - -124.3 (SDC read back)
     - -7.76
     - -26.0 func, -52.1 shift (SDC read back)
     - n/a
     - n/a
     - 1,431 pins shared by the abstract and both models
     - :doc:`views-2`
   * - eco-4
     - ECO stage on route-6 (SLVT swap, slew, hold), routed again from its guides
     - +2.9 (extracted)
     - 0
     - -10.4 ps at FF, 7,634 more hold buffers
     - 0
     - 0 router markers, 106 slew misses
     - 34,027 um2, 11.0% SLVT
     - :doc:`eco-4`
   * - signoff-4
     - whole sign-off on eco-4
     - met at every corner
     - 0
     - -15.8 ps at FF (105), -8.5 ps at TT (11)
     - 0
     - DRC and LVS clean, IR 2.50% on VSS
     - 24 checks pass, none fails; slack, clocks, electrical, goals open
     - :doc:`signoff-4`
   * - strip-5
     - strip outline, clock tree, global route and an ECO on the global route
     - -223.5 (global route)
     - -81.6
     - -34.2 ps (global route); ECO hold repair gave up
     - 0
     - not run
     - 33,506 um2 after the tree
     - :doc:`strip-5`
   * - eco-5
     - ECO stage on route-6 with port registers moved up the tree and larger margins
     - -11.3 (before hold repair)
     - n/a
     - 26,930 more hold buffers, margin not reached
     - n/a
     - route could not read the database
     - 11.2% SLVT
     - :doc:`eco-5`
   * - views-3
     - hand-off views of eco-4 and their check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - func SDC and both models pass; shift SDC fails on 518 gated outputs
     - :doc:`views-3`
   * - strip-6
     - strip outline, detailed route before the ECO
     - -223.5 (global route)
     - -81.6
     - not read
     - 0
     - 0 router markers, 40.2 GB peak
     - 1.44 m of wire
     - :doc:`strip-6`
   * - trim-1
     - threshold trim of eco-4's routed database, final stage
     - +0.5
     - 0
     - +2.93 (flow, SS and FF)
     - n/a
     - wires unchanged
     - 1,753 RVT, 18,440 SLVT; 13 slew misses
     - :doc:`trim-1`
   * - strip-7
     - strip outline, ECO stage and route from its guides
     - -144.3 (ECO, after the swap)
     - -0.15
     - 5,518 hold buffers (ECO)
     - n/a
     - 0 router markers, 40.9 GB peak
     - 8.8% SLVT (ECO)
     - :doc:`strip-7`
   * - patch-1
     - buffers on trim-1 routed as a patch (stopped)
     - +0.5
     - 0
     - +10.0 before the route
     - n/a
     - DRT-1231 on two scan-enable pins; first pass over the whole die at 40 GB
     - 47 new cells
     - :doc:`patch-1`
   * - strip-8
     - strip outline, trim stage, final stage and views
     - -122.2
     - -0.12
     - -12.7 (flow, FF)
     - n/a
     - wires unchanged
     - 8.5% SLVT; 66 slew and 24 load misses
     - :doc:`strip-8`
   * - signoff-5
     - sign-off of trim-1
     - +2.6 (sign-off)
     - 0
     - met at SS, TT, FF (+1.1 ps at FF)
     - n/a
     - DRC, LVS, routing pass
     - 13 slew pins, 1 load pin open
     - :doc:`signoff-5`
   * - signoff-strip-1
     - sign-off of strip-8
     - -109.8 (sign-off)
     - -0.11
     - -12.6 ps at FF, 40 endpoints
     - n/a
     - DRC, LVS, routing pass
     - 66 slew pins, 23 load pins
     - :doc:`signoff-strip-1`
   * - views-4
     - hand-off views of trim-1, refined shift check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both SDCs and both models pass; seven bad copies fail
     - :doc:`views-4`
   * - signoff-6
     - sign-off of trim-1, pending list up to date
     - +2.6 (sign-off)
     - 0
     - met at SS, TT, FF
     - n/a
     - DRC, LVS, routing pass
     - SIGNOFF OPEN: electrical and the beat goal
     - :doc:`signoff-6`
   * - signoff-strip-2
     - sign-off of strip-8 with its pending rows
     - -109.8 (sign-off)
     - -0.11
     - -12.6 ps at FF, 40 endpoints
     - n/a
     - DRC, LVS, routing pass
     - SIGNOFF OPEN: slack, clocks, electrical, goal
     - :doc:`signoff-strip-2`
   * - patch-2
     - patch stage on trim-1, route of the touched nets only (stopped)
     - +0.5 (flow, before the route)
     - 0
     - +10.0 before the route
     - n/a
     - DRT-1231 on a scan input in the third pass; 45.7 GB
     - 46 new cells
     - :doc:`patch-2`
   * - patch-3
     - patch stage on strip-8, whole block routed from its guides, final stage
     - -145.2 (final stage)
     - n/a
     - -9.7 ps at FF on 2 moved port registers (final stage)
     - n/a
     - 1 router marker (M2 spacing to an obstruction); 45.2 GB peak
     - 181 new cells; 25 slew, 0 load misses
     - :doc:`patch-3`
   * - patch-4
     - patch stage on trim-1, whole block routed from its guides, final stage
     - +2.5 (final stage)
     - 0
     - +6.3 (final stage)
     - n/a
     - 0 router markers; 46.4 GB peak
     - 46 new cells; 25 slew pins on 8 nets, 0 load
     - :doc:`patch-4`
   * - retrim-1
     - trim stage's swaps on patch-4, final stage
     - +2.5 (final stage)
     - 0
     - +6.7 (final stage)
     - n/a
     - wires unchanged
     - 1,956 RVT, 18,419 SLVT; 3 slew pins on 2 nets
     - :doc:`retrim-1`
   * - views-5
     - hand-off views of retrim-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both SDCs and both models pass
     - :doc:`views-5`
   * - signoff-7
     - sign-off of retrim-1
     - +2.5 (sign-off)
     - 0
     - -1.2 ps at FF on one endpoint
     - n/a
     - DRC, LVS, routing pass
     - SIGNOFF FAIL: slack, clocks (51.4 ps); electrical 3 slew pins; goal
     - :doc:`signoff-7`
   * - patch-5
     - patch stage, second round, on strip-8 (strip outline); retrim and final stage
     - +12.4 (final stage)
     - 0
     - -2.7 (final stage)
     - n/a
     - 0 router markers; 45.5 GB peak
     - 239 new cells; 3 slew pins, 0 load; latest port register 66.7 ps (flow)
     - :doc:`patch-5`
   * - patch-6
     - patch stage on strip-8 with capped clock moves; retrim and final stage
     - +7.1 (final stage)
     - 0
     - +4.7 (final stage)
     - n/a
     - 0 router markers; 45.1 GB peak
     - 381 new cells; 3 slew pins, 0 load; latest port register 62.2 ps (flow)
     - :doc:`patch-6`
   * - signoff-strip-3
     - sign-off of patch-6 (strip outline)
     - +7.1 (sign-off)
     - 0
     - +4.7 ps at FF
     - n/a
     - DRC, LVS, routing pass
     - SIGNOFF FAIL on its stale slack row and record; open: clocks (62.0 ps, clock slew 79.6 ps), electrical 3 slew and 1 load pin; goal
     - :doc:`signoff-strip-3`
   * - patch-7
     - base outline's patch stage with the scratch route (``PATCH_ROUTE=scratch``), six rounds
     - +0.20 (final stage, first splice)
     - 0
     - +8.93 (final stage)
     - n/a
     - round 4: 0 router markers; corner releases of rounds 5 and 6 did not converge
     - 76 new cells; 0 slew, 0 load pins (flow); not in the chain
     - :doc:`patch-7`
   * - patch-8
     - strip outline's patch stage with upsized clock branches and the scratch route
     - -23.9 (final stage)
     - n/a
     - +8.8 (final stage)
     - n/a
     - 0 router markers after 2 rounds
     - 163 new cells; 2 slew pins; latest port register 58.8 ps (flow); not in the chain
     - :doc:`patch-8`
   * - signoff-8
     - sign-off of patch-7's first splice (base outline)
     - +2.6 (sign-off)
     - 0
     - +0.5 ps at FF
     - n/a
     - routing and DRC fail: 40 corner-spacing pairs on M2 and M3
     - SIGNOFF FAIL; slew met, one load pin (23.16 fF), goal open
     - :doc:`signoff-8`
   * - mend-1
     - corner mends on patch-7's first splice, to GDS, and its sign-off (signoff-9)
     - +2.6 (sign-off)
     - 0
     - +0.5 ps at FF
     - n/a
     - 40 of 40 corner pairs mended; routing and DRC pass
     - SIGNOFF OPEN: electrical (one load pin, 23.58 fF at FF), goal; not in the chain
     - :doc:`mend-1`
   * - patch-9
     - base outline's patch stage with a 4% load margin, scratch route (2 rounds), 45 corner mends
     - +0.20 (final stage)
     - 0
     - +10.00 (final stage)
     - n/a
     - 0 router markers after round 2; 0 markers at the mended pairs
     - 78 new cells; the base outline's chain from here
     - :doc:`patch-9`
   * - signoff-10
     - sign-off of patch-9 (base outline), twice
     - +2.6 (sign-off)
     - 0
     - +0.7 ps at FF
     - n/a
     - routing and DRC pass
     - SIGNOFF OPEN: only the beat goal open (the first run failed on the electrical row left in pending)
     - :doc:`signoff-10`
   * - patch-10
     - strip outline's patch stage with register moves and the scratch route (trial)
     - -23.7 (final stage)
     - n/a
     - +8.68 (final stage)
     - n/a
     - 0 router markers after round 2; 140 corner pairs mended
     - 381 new cells; 2 slew pins; latest port register 65.5 ps (flow); not in the chain
     - :doc:`patch-10`
   * - signoff-strip-4
     - sign-off of patch-10 (strip outline, trial)
     - -23.7 (sign-off)
     - n/a
     - met
     - n/a
     - routing and DRC pass (140 corner mends)
     - SIGNOFF FAIL: slack, record; open: clocks (64.9 ps, clock slew 112.2 ps), electrical (2 slew pins), goal
     - :doc:`patch-10`
   * - patch-11
     - strip outline's patch stage with branch splits, the scratch route and the retrim stage's setup pass
     - +17.8 (final stage)
     - 0
     - +8.81 (final stage)
     - n/a
     - 0 router markers after round 2; 100 corner pairs mended (101 with M4)
     - 198 new cells; latest register 50.4 ps after the mean (flow, all registers); in the chain
     - :doc:`patch-11`
   * - signoff-strip-5
     - sign-off of patch-11 before the M4 corner mend (strip outline)
     - +17.8 (sign-off)
     - 0
     - +8.8 ps at FF
     - n/a
     - DRC pass; routing: one M4 corner pair
     - SIGNOFF FAIL: routing; open: goal; spread 49.7 ps, no slew or load pin over
     - :doc:`signoff-strip-5`
   * - signoff-strip-6
     - sign-off of patch-11 with the M4 corner mend (strip outline)
     - +17.8 (sign-off)
     - 0
     - +8.8 ps at FF
     - n/a
     - routing and DRC pass (101 corner mends)
     - SIGNOFF OPEN: only the beat goal open; spread 49.7 ps, no slew or load pin over
     - :doc:`signoff-strip-6`
   * - bench-8
     - RTL bench of revision 3, twelve runs, eleven of them with a second test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 823.6 beats (822.9 to 833.3 over seeds 1 to 6), 2000 updates, 1000 lookups
     - :doc:`bench-8`
   * - mutants-4
     - mutant draw on RTL revision 3, two better tests, two new proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 and 18 of 20 caught, four survivors proved equal
     - :doc:`mutants-4`
   * - route-7
     - base outline of RTL revision 3, synthesis to the ECO stage; route from the ECO's guides restarted
     - -12.2 (ECO stage; -190.7 extracted after the route)
     - -38.7 (after the route)
     - +10.0 ps after the ECO's repair, 10,063 and 2,118 hold buffers
     - 0
     - 1 router marker (M2 spacing) after the route
     - 149,484 cells, 33,666 um2 after the tree
     - :doc:`route-7`
   * - bench-9
     - RTL bench of revision 3 with the configuration bound, twelve listed runs and the fault run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - configuration writes at most 9 clk_reg cycles (162 writes), 7 after a core reset (227 values), against 16
     - :doc:`bench-9`
   * - model-1
     - Murphi models on the rules of RTL revision 3, message model brought to them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no error (962,104 and 2,045,234 states), 16 of 16 mutants caught
     - :doc:`model-1`
   * - route-8
     - base outline of RTL revision 3, synthesis to the patch stage's route (not finished), one detailed route and the swap stage
     - +10.3 (patch stage, before its route; -253.0 extracted after the route, -44.5 after the swap)
     - -52.5 (after the route)
     - +10.0 ps after the patch's repair
     - 0
     - 0 router markers after the route; the patch's scratch route kept one at the notch wall in rounds 2 to 6, and with the wall nets released ended clean in round 4, whose splice stopped on a clock net's taper
     - 149,484 cells, 33,666 um2 after the tree
     - :doc:`route-8`
   * - strip-9
     - strip outline of RTL revision 3, chain stage to the patch stage's route
     - +6.5 (patch stage, before its route; -275.8 extracted after the route, -177.8 after the swap)
     - -136.6 (after the route)
     - +10.0 ps after the patch's repair
     - 0
     - 1 router marker (M2 spacing against a cell's obstruction) after the route
     - 33,751 um2 after the tree
     - :doc:`strip-9`
   * - bench-10
     - workload run from random initial values; count unit's requests sized to those driven
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 823.6 source beats per kcycle from random and from zero initial values on seed 1 (794.6 from random ones before the mend); 148,279 cells in synthesis
     - :doc:`bench-10`
   * - route-9
     - base outline of the mended netlist, synthesis to GDS and views
     - -12.6 (retrim stage; -408.3 extracted after the route, -213.4 after the swap)
     - n/a
     - +16.8 ps at FF after the retrim stage
     - 0
     - 0 router markers after the route and after the patch's second round; 8 at 4 of 503 corner pairs
     - 148,279 cells after synthesis
     - :doc:`route-9`
   * - strip-10
     - strip outline of the mended netlist, chain stage to the patch stage's route
     - +3.2 (patch stage, before its route; -372.5 extracted after the route, -186.3 after the swap)
     - -196.2 (after the route)
     - +10.0 ps after the patch's repair
     - 0
     - 0 router markers after the route; 47 after the patch's first round
     - the base outline's netlist
     - :doc:`strip-10`
   * - signoff-11
     - whole sign-off of route-9 (base outline of the mended netlist)
     - -12.5 at SS
     - n/a
     - -0.5 ps at FF
     - 0
     - routing: 3 corner-spacing violations; DRC and LVS pass; 9 slew pins over
     - 23,627 um2 of cells
     - :doc:`signoff-11`
   * - signoff-strip-7
     - whole sign-off of strip-10 (strip outline of the mended netlist)
     - -81.8 at SS
     - n/a
     - -3.8 ps at FF
     - 0
     - routing: 2 corner-spacing violations; DRC and LVS pass; 40 slew and 2 load pins over; spread 55.1 ps
     - n/a
     - :doc:`signoff-strip-7`
   * - route-10
     - base outline of the mended netlist, touch stage on route-9's retrimmed database to GDS and views
     - +7.5 (final stage)
     - 0.00
     - +4.3 ps at FF (final stage)
     - 0
     - 0 router markers after the touch route's second round; 2 at 161 corner pairs
     - 169,732 placed cells
     - :doc:`route-10`
   * - strip-11
     - strip outline of the mended netlist, touch stage on strip-10's retrimmed database (second start to GDS and views; fourth start placed)
     - +5.4 (final stage of the second start)
     - 0.00
     - +3.1 ps at FF (final stage of the second start)
     - 0
     - 0 router markers after the touch route's second round; 1 at 220 corner pairs; 9 slew pins over
     - 170,914 placed cells
     - :doc:`strip-11`
   * - signoff-12
     - whole sign-off of route-10 (base outline): SIGNOFF OPEN on the beat-rate goal alone
     - +7.5 at SS
     - n/a
     - +4.3 ps at FF
     - 0
     - every check passes; DRC and LVS pass; no pin over a limit; spread 39.7 ps
     - 23,637 um2 of cells
     - :doc:`signoff-12`
   * - signoff-strip-8
     - whole sign-off of strip-11's second start (strip outline)
     - +5.4 at SS
     - n/a
     - +3.1 ps at FF
     - 0
     - routing: 1 corner-spacing violation; DRC and LVS pass; 9 slew and 1 load pin over; spread 52.6 ps
     - 23,806 um2 of cells
     - :doc:`signoff-strip-8`
   * - signoff-strip-9
     - whole sign-off of strip-11's fifth start (strip outline), without --record
     - +5.7 at SS
     - n/a
     - -11.5 ps at FF (1 endpoint)
     - 0
     - routing passes; DRC and LVS pass; 1 load pin over; spread 51.0 ps
     - 23,805 um2 of cells
     - :doc:`signoff-strip-9`
   * - strip-12
     - strip outline of the mended netlist, touch stage of commit ``0f482f9`` on strip-10's retrimmed database to GDS and views (late subtree's buffer to SLVT, changed nets estimated before the repairs)
     - +4.4 (final stage)
     - 0.00
     - +1.7 ps at FF (final stage)
     - 0
     - 0 router markers after the touch route's second round; 2 at 176 corner pairs
     - 170,703 placed cells
     - :doc:`strip-12`
   * - signoff-strip-10
     - whole sign-off of strip-12 (strip outline): SIGNOFF OPEN on the beat-rate goal alone
     - +4.4 at SS
     - n/a
     - +1.7 ps at FF
     - 0
     - every check passes; DRC and LVS pass; no pin over a limit; spread 44.5 ps
     - 23,793 um2 of cells
     - :doc:`signoff-strip-10`
   * - route-11
     - base outline, touch stage of commit ``a474a5e`` (changed-net estimate, hold to 9 ps) to GDS and views; kept out
     - -5.91 (final stage)
     - n/a
     - +5.2 ps at FF (final stage)
     - 0
     - 0 router markers after the second round; 2 at 172 corner pairs
     - sign-off stopped
     - :doc:`route-11`
   * - strip-13
     - strip outline, touch stage of commit ``a474a5e`` (hold repaired to 9 ps) to GDS and views
     - +4.2 (final stage)
     - 0.00
     - +1.7 ps at FF (final stage)
     - 0
     - 0 router markers after the second round; 2 at 180 corner pairs
     - 170,736 placed cells
     - :doc:`strip-13`
   * - signoff-strip-11
     - whole sign-off of strip-13 (strip outline): SIGNOFF OPEN on the beat-rate goal alone
     - +4.2 at SS
     - n/a
     - +1.7 ps at FF
     - 0
     - every check passes; spread 44.5 ps
     - 23,795 um2 of cells
     - :doc:`signoff-strip-11`
   * - strip-14
     - strip outline, touch stage of commit ``f35adff`` (hold repair on M6's wire values) to GDS and views
     - +4.3 (final stage)
     - 0.00
     - +9.1 ps at FF (final stage)
     - 0
     - 0 router markers after the second round; 1 at 186 corner pairs
     - 170,737 placed cells
     - :doc:`strip-14`
   * - signoff-strip-12
     - whole sign-off of strip-14 (strip outline): SIGNOFF OPEN on the beat-rate goal alone
     - +4.3 at SS
     - n/a
     - +6.0 ps at FF
     - 0
     - every check passes; DRC and LVS pass; no pin over a limit; spread 44.5 ps
     - 23,795 um2 of cells
     - :doc:`signoff-strip-12`
   * - bench-11
     - beat-rate floor of 812 on each of seeds 1 to 6, with the hot-bank fault it catches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL 822.9 to 833.3 source beats per kcycle, all pass; the fault 795.4 to 814.6, five of six seeds fail
     - :doc:`bench-11`
