strip-2: the strip outline from the base outline's scan database
================================================================

The strip outline no longer runs synthesis and scan insertion of its own. A netlist stage
(``flow/scripts/netlist.tcl``) reads the base outline's scan database, writes its netlist
without the taps, and links it again in a new block, so that the strip outline lays out
exactly the cells and connections of the base outline. Its scan stage only passes the
power grid database on. The start was route-5's ``3_1_scan.odb``, and the strip outline was
taken through global placement on four threads in 2 min 37 s::

    make -f flow/flow.mk VARIANT=strip NUM_CORES=4 -o $PWD/build/flow/base/3_1_scan.odb place

The ``-o`` keeps make from rebuilding the base outline, whose copy of route-5's databases
has no synthesis beside it. From a clean checkout, ``make -n -f flow/flow.mk VARIANT=strip
gds`` lists the base outline's synthesis, floorplan, macros, pins, power grid and scan
stages first, then the strip outline's netlist stage and its own stages to GDS.

Lines from the logs::

    netlist of /work/wt-S/build/flow/base/3_1_scan.odb: 147060 cells
    outline strip: W 397.440 H 198.720, notch from x 151.038 y 99.360
    unconstrained endpoints: 0, open scan inputs: 28307
    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    utilization 54.3% (cells 19763 um2, macros 9854 um2, L 54497 um2)
    floorplan check passed (strip)

The 147,060 instances are the 147,046 cells and 14 macros of the base netlist.

==============================  ====================================  ==========================
figure                          strip-2                               strip-1
==============================  ====================================  ==========================
start                           route-5's scan database               its own synthesis and scan
starting utilization            54.3% of the L (54,497 um2)           54.3%
floorplan check                 passed                                passed
unconstrained endpoints         0                                     0
legalized wire length           1.039 m (HPWL), max move 80.3 um      not recorded
kept pins against route-5       1,377 in place, 56 of 56 moved        1,377 in place (base
                                                                      global route), 56 moved
early sign-off                  SIGNOFF PARTIAL, 5 checks passed      not run
==============================  ====================================  ==========================

The kept pins were compared by ``scripts/compare_pins.py`` between the pin list of route-5's
final database (``make views``, run views-1) and the abstract pass of ``make views`` on the
placed strip database::

    PIN COMPARISON PASS: 1377 kept pins in place, 56 of 56 notch-wall pins moved

The early sign-off run used the strip outline's own configuration
(``signoff/boomslang_dfe_strip.toml``) and took 3 min 4 s::

    PASS  exceptions   3 of 3 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  sdc          21 of 21 items passed, 182 s
    SIGNOFF PARTIAL boomslang_dfe_strip (not signed off): 5 passed

Frozen check
------------

The strip outline was then taken through detailed placement and chain stitching (1 min 34 s,
32 chains as in strip-1), and the frozen check alone was run on that database with a copy
of the strip configuration whose ``files.odb`` names it (``--only lock,frozen``, 77 s)::

    FAIL  frozen       2 of 3 items passed, 75 s
            fail logic: 28339 changes: _262064_ (its cell or an input differs), ...
            note: pins: frozen.except allows 56 changes

The pins pass, supply pins included, with exactly the 56 notch-wall pins excepted. The
logic fails on the scan inputs of all 28,307 scan flops and the 32 scan outputs: the start
is the base outline's scan database, in which the chains are still open, and each outline
stitches its own chains after placement. The check reported 4,965 cells added and 612
resized at that stage. The miss stands in the pending list. A way out is for the strip
outline to take the base outline's netlist after its chain stitching and keep those chains,
with that database as the start. Its chains would then follow the base outline's placement.

Clock tree
----------

The clock tree stage then ran on the stitched database in 13 min 34 s on four threads::

    [INFO RSZ-0032] Inserted 16473 hold buffers.
    Design area 34726 um^2 45% utilization.
    worst slack max -112.21
    worst slack min -71.00
    tns max -1350.90

==========================  =====================  ======================
after the tree              strip-2                strip-1
==========================  =====================  ======================
hold buffers                16,473                 16,616
area                        34,726 um2             34,740 um2
setup WNS / TNS             -112.2 ps / -1.35 ns   -94.6 ps / not recorded
hold                        -71.0 ps               -72.1 ps
==========================  =====================  ======================

The figures are the flow's own, on placement parasitics. The clock skew was not measured.

Not run: routing, GDS and views of the strip outline, and its whole sign-off.
