eco-4: the ECO stage on route-6, routed again from its guides
=============================================================

``make -f flow/flow.mk eco``, then ``eco_route``, then ``final gds`` on route-6's routed
database, at commit ``5b57e3f``. The ECO session reads the routed database's extracted
wires at SS and FF, swaps cells on paths within 20 ps of failing to SLVT, repairs slew and
load, repairs hold, and leaves a placed database with a new global route and no signal
wires. The eco_route stage routes the whole block from those guides.

Starts
------

==========  ==========================================================  =======================
start       what happened                                               change
==========  ==========================================================  =======================
first       every pass swapped 0 cells: synthesis maps to LVT alone,    read the SLVT LEF in
            so the database held no SLVT master                          the ECO session
second      electrical repair inside the incremental global route       repair before the
            stopped on a net whose route missed two of its pins          global route
            (RSZ-0074)
third       the global route overflowed (GRT-0116) on buffers that       legalize after repair
            repair had put in the notch, where there are no rows
fourth      ran to its end, 11 minutes; this record                      
==========  ==========================================================  =======================

ECO session
-----------

::

    worst slack max -183.84   tns max -151555.23   (extracted, before the swap)
    ECO: swap pass 1, 17517 cells to SLVT, SLVT share 10.5%
    worst slack max -51.46    tns max -2350.79
    ECO: swap pass 3, 144 cells to SLVT, SLVT share 10.9%
    worst slack max -15.98    tns max -45.84
    ECO: swap pass 8, 6 cells to SLVT, SLVT share 11.0%
    worst slack max -11.38    tns max -11.38
    [INFO RSZ-0034] Found 379 slew violations.
    [INFO RSZ-0036] Found 34 capacitance violations.
    [INFO RSZ-0038] Inserted 468 buffers in 385 nets.
    [INFO RSZ-0046] Found 8212 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7634 hold buffers.
    ECO: 11031 cells new or changed, wires of 155853 nets removed

The swap alone took setup from -183.8 to -11.4 ps at 11.0% SLVT. Cells that repair left as
they were stayed locked while hold buffers were legalized (largest move 24.7 um, mean
0.1 um).

Route and final stage
---------------------

====================  ==================  ==================
pass                  route-6             eco-4
====================  ==================  ==================
first                 19:16, 52,735 left  22:58, 67,875 left
last                  sixth, 0 left       0 left
whole route           1:08:16             1:29:38
peak memory           41.0 GB             41.3 GB
====================  ==================  ==================

The ECO session builds its global route without the layer reservation of the global route
stage, which is one likely cause of the larger first-pass count; it was not tried. The final
stage read, at both corners on freshly extracted wires::

    Design area 34027 um^2 45% utilization.
    worst slack max 2.93
    worst slack min -10.45
    tns max 0.00

Classes against route-6
-----------------------

=====================  ==========================  ==========================================
class                  route-6 (final stage)       eco-4 (final stage)
=====================  ==========================  ==========================================
setup                  -183.8 ps, TNS -151.6 ns    +2.9 ps
SLVT share             0%                          11.0%
hold                   -11.1 ps, 9,754 buffers     -10.4 ps at FF, 7,634 more buffers; scan_in
                                                   ports and scan hops
slew and load          2,031 misses                106 misses, worst 436 ps
routing                0 markers                   0 markers, no antenna violation
=====================  ==========================  ==========================================

The hold misses are scan paths that hold repair left with 10 ps of margin on the old
wires, and the new route took about 20 ps from them. The slew misses are on nets that the
route made longer again. A second start with larger hold and slew margins and with late port
registers moved up the clock tree gave a database that the router could not read (eco-5).
The sign-off run on this database is signoff-4.

Own checks
----------

``make own-checks OUTLINE=base`` on the final database::

    SCAN SHIFT PASS: 32 chains, 1782 edges
    cells 175366: LVT 156973, SLVT 18393; SLVT share 10.5% (limit 25%)
    clk_core slow: 25897 clock pins, insertion 304.0 to 503.2 ps (mean 433.9), skew 199.2 ps
    clk_core fast: 25897 clock pins, insertion 190.8 to 323.7 ps (mean 264.8), skew 132.9 ps
    clk_reg slow: 195 clock pins, insertion 89.4 to 117.9 ps (mean 111.6), skew 28.5 ps
    clk_reg fast: 195 clock pins, insertion 52.9 to 74.5 ps (mean 68.6), skew 21.6 ps

The clock report fails on clk_core, whose skew exceeds the plan's 80 ps at both corners and
whose latest pin at SS is 3 ps over the 500 ps insertion. The earliest pin is a lookup
macro's clock, which its branch sets early on purpose, and the latest the lookup's valid
registers. The SLVT share of the script counts every standard cell of the netlist, fill
excluded, so it differs from the ECO session's 11.0%.
