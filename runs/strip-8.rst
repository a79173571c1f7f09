strip-8: the strip outline's trim stage, final stage and views
==============================================================

``make -f flow/flow.mk VARIANT=strip trim``, then ``gds`` and ``views``, on strip-7's routed
database, with the trim stage of trim-1 (commit ``5111049``).

Trim
----

::

    TRIM before: setup -130.73 ps, hold -34.42 ps, slew misses 152, capacitance misses 24
    TRIM: latest register u_lookup.entry_valid[666]$_SDFFE_PP0P_/CLK, 70.8 ps after the mean at SS
    TRIM clock pass 1, mean 393.0 ps, 1402 registers over 40 ps late, 122 clock buffers to SLVT
    TRIM: latest register u_lookup.entry_valid[666]$_SDFFE_PP0P_/CLK, 55.4 ps after the mean at SS
    TRIM electrical pass 1, 39 drivers to SLVT: ... slew misses 66, capacitance misses 24
    TRIM hold pass 1, 1269 cells slower, 939 endpoints within 10 ps, 1 with no cell left: ... hold -28.56 ps
    TRIM hold pass 3, 33 cells slower, 86 endpoints within 10 ps, 55 with no cell left: ... hold -12.65 ps
    TRIM hold pass 5, 0 cells slower, 70 endpoints within 10 ps, 70 with no cell left
    TRIM: flavors R 1466 L 158231 SL 14813

(The setup figures that the summary printed between the hold passes are incremental
readings and wrong, as in trim-1; the final stage reads the database afresh.)

The worst five of the 70 endpoints that no swap reaches are data inputs of the zone scanner's
macro 2 (``u_zone_scanner.g_macro[2].u_sram.u_macro/wd_in``), which need 50 ps of hold and are
clocked about 97 ps after their launching registers at FF; every cell on those paths is RVT
already. They need hold buffers, which the patch stage would add.

Final stage
-----------

::

    Design area 33977 um^2 45% utilization.
    worst slack max -122.17
    worst slack min -12.65
    tns max -122.17

=====================  ==========================  ==========================
class                  strip-7 (routed, extracted)  strip-8 (final stage)
=====================  ==========================  ==========================
setup                  -130.7 ps                    -122.2 ps, one endpoint
hold                   -34.4 ps                     -12.7 ps (macro data inputs)
slew, capacitance      152, 24 at SS                66, 24 at SS; worst 731.7 ps at
                                                    ``wire11836/A``
latest register        70.8 ps after the mean       55.4 ps after the mean
SLVT share             8.8%                         8.5% of cells
=====================  ==========================  ==========================

The one setup endpoint is the write port's clock-gate enable of strip-7. The strip
outline's electrical misses are several times the base outline's: its route from the
guides came out longer on the same kind of long nets (repeater inputs ``wire118xx/A`` and the
gates ``_2480xx_`` to ``_2482xx_``), which the ECO stage had repaired on the wires before.

Views
-----

``make views VARIANT=strip`` wrote the routed database, GDS, abstract, both Liberty models,
netlist, SPEF, both SDCs and the pin list from the final database. ``make views-check
OUTLINE=strip``::

    VIEWS SDC PASS: func: 2 clocks, 1431 ports, 2 inputs timed without input delay, 0 register inputs untimed in this mode, 0 outputs untimed behind 0 clock gates held open, setup WNS -125.40 ps, TNS -128.13 ps, hold WNS 21.66 ps
    VIEWS SDC PASS: shift: 2 clocks, 1431 ports, 2 inputs timed without input delay, 4610 register inputs untimed in this mode, 518 outputs untimed behind 6 clock gates held open, setup WNS 4298.33 ps, TNS 0.00 ps, hold WNS 21.66 ps
    VIEWS WRAPPER PASS: slow: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 323.75, -194.73, ideal 605.41, 99.32
    VIEWS WRAPPER PASS: fast: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 597.87, -150.60, ideal 779.46, 44.74

The check reads the SDC with the slow Liberty only and judges its constraints, not its
slack. The wrapper's hold figures with propagated clocks are the integrator's tree missing
the block's clock insertion, as in views-1.

``make compare-pins`` on the two final pin lists (base from trim-1, strip from this run)::

    PIN COMPARISON PASS: 1377 kept pins in place, 56 of 56 notch-wall pins moved
