trim-1: threshold trim of eco-4's routed database
=================================================

``make -f flow/flow.mk trim`` and then ``gds`` on eco-4's routed database
(``5_4_eco_route.odb``), with its own extraction (``extract_eco``), before the commit that
adds the stage. The stage swaps cells between the kit's threshold flavors, which share
footprint and pin layout, so no wire changes; the GDS merge reads the RVT layouts as well.
It reads the extracted wires at SS and FF and works in three steps, each from a miss of
signoff-4.

Steps
-----

=============================  ===========================================  ==========================
step                           what it swapped                              figure (SS unless named)
=============================  ===========================================  ==========================
late clock branches            206 clock buffers to SLVT whose registers    latest register 65.5 ps
                               are for the most part over 40 ps after the   after the mean, then
                               mean at SS (three passes)                    53.5 ps
electrical                     25 drivers of nets over the slew limit to    106 slew misses, then 13
                               SLVT (two passes)
hold, 10 ps margin at SS and   1,937 cells one flavor slower (buffers       hold -10.45 ps, then
FF                             first, then other logic, then the launching  +2.93 ps; 42 endpoints
                               register), only where setup keeps 40 ps      within the margin with no
                               (five passes)                                cell left
=============================  ===========================================  ==========================

The 42 endpoints left within the margin are direct scan hops from a register to the next
one's scan input with no cell between them, whose launching register is RVT already. The 13
slew misses are three long nets whose drivers are SLVT already (worst ``_248194_/A``,
385.3 ps against 320). Both need buffers, and so new wires: the patch stage takes them.

Cell flavors after the stage: 1,753 RVT, 155,173 LVT, 18,440 SLVT (fillers, decaps and taps
left out).

Readings
--------

The stage's own summary after each swap read the timer incrementally, and twice read setup
at -1,184 to -1,836 ps while the reports that followed in the same session showed no failing
path; a fresh session on the written database, and the final stage on new extraction, read::

    worst slack max 0.46
    worst slack min 2.93
    tns max 0.00

So the incremental readings are not used for any figure. Setup fell from +2.9 to +0.5 ps on
the DRAM write port's clock-gate enable (``dram_w_ready`` to ``u_port_gate/ENA``), whose gate
is clocked earlier after the branch swaps.

=====================  ==========================  ==========================
class                  eco-4 (final stage)         trim-1 (final stage)
=====================  ==========================  ==========================
setup                  +2.9 ps                     +0.5 ps
hold                   -10.45 ps                   +2.93 ps
slew, capacitance      106, 0 at SS                13, 0 at SS
latest register        65.5 ps after the mean      53.5 ps after the mean
=====================  ==========================  ==========================

Sign-off did not run on this database; the patch stage (buffers on the three long nets and
the 42 scan hops) follows on it.
