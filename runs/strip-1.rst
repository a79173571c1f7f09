strip-1: the second outline through global route
=================================================

The frozen netlist (the same synthesis as place-8 and route-3) on the strip outline: the
notch widened to the west by 47.68 um (0.24 H), ``make -f flow/flow.mk VARIANT=strip
global_route``, eight threads held to three cores beside the base outline's router.

==========================  ===============================  ==============================
figure                      strip-1                          base (place-8, route-2)
==========================  ===============================  ==============================
starting utilization        54.3% of the L (54,497 um2)      50.0% (59,234 um2)
floorplan check             passed                           passed
scan chains                 32 (31 of 907 or 908 clk_core    same
                            flops, 1 of 191 clk_reg)
hold buffers at the tree    16,616                           16,368
area after the tree         34,740 um2                       34,727 um2
setup WNS after the tree    -94.6 ps                         -91.4 ps
hold after the tree         -72.1 ps                         -43.3 ps
clk_core skew, SS / FF      158.1 / 124.7 ps                 141 / 114 ps
clk_core insertion, SS      325.0 to 483.1 ps                344 to 486 ps
global route                no overflow (35.1% used)         no overflow (32.2%)
wire                        1.70 m                           1.71 m
WNS / TNS at global route   -118.9 ps / -10.4 ns             -114.8 ps / -4.7 ns
hold at global route        -63.1 ps                         -40.9 ps
==========================  ===============================  ==============================

Timing figures are the flow's own, on placement or global-route parasitics. Clock figures
are from ``scripts/clock_report.tcl`` on the clock-tree database (it fails on the skew, as
on the base outline).

Kept pins: the abstract pass of ``flow/scripts/views.tcl`` on both global-route databases,
and ``scripts/compare_pins.py``::

    PIN COMPARISON PASS: 1377 kept pins in place, 56 of 56 notch-wall pins moved

Not run: detailed route, ECO, GDS and sign-off of this outline. The base outline's router
needs up to 46 GB, so the two outlines cannot route side by side on this 48 GB machine.
