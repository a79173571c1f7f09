route-5: the base outline from synthesis to GDS with the new grid and layer reservation
=====================================================================================

The whole base flow ran again from synthesis (``make -f flow/flow.mk VARIANT=base
global_route``, then ``detail_route``, then ``FINAL_FROM=5_2_detail_route final gds``) with
three changes against route-4:

* M8 and M9 straps every 10.8 um instead of 21.6 um (flow/scripts/pdn.tcl), for the IR drop
  of signoff-1.
* Global-route layer adjustment 0.5 on M2 and 0.4 on M3 (0.25 above), since most of
  route-4's first-pass violations were on M2 and M3 while the global route used a third of
  its resources.
* The detailed route on fourteen threads. Its peak memory follows the batch of workers,
  not the thread count (47.8 GB here, 47.7 GB on eight threads in route-4).

Synthesis gave the same netlist as place-8 (147,046 cells), and the clock-tree stage the
same figures (WNS -402.85 ps before repair, 16,368 hold buffers, hold -43.31 ps). Synthesis
to the end of the global route took 25 minutes. The global route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              795249        434024           54.58%             0 /  0 /  0
    M3             1305452        721187           55.24%             0 /  0 /  0
    M4             1311095        569207           43.41%             0 /  0 /  0
    Total          6705763       2432039           36.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1724637 um

==============  =====================  =====================
pass            route-4 (8 threads)    route-5 (14 threads)
==============  =====================  =====================
pin access      10:42                  3:14
first           71:35, 68,769 left     24:35, 53,913 left
second          114:35, 12,600         32:47, 8,072
third           86:42, 10,435          22:48, 6,133
fourth          52:47, 454             13:21, 201
fifth           9:44, 33               4:10, 33
whole route     5:35:29, 42.8 CPU h    1:37:45, 20.3 CPU h
==============  =====================  =====================

The reserved M2 and M3 cut the router's work by half in CPU time, and the threads cut the
rest. The 33 violations left are on M2 to M4, 22 of them recheck markers that the fifth pass
had no time to clear::

    Viol/Layer          M2     M3     M4
    EOL                  1      0      0
    Metal Spacing        0      0      2
    Recheck             11      9      2
    Short                2      0      0
    eolKeepOut           6      0      0

The route has 1.41 m of wire. The final stage (4.5 minutes) extracted 173,638 nets and
read, at both corners::

    worst slack max -124.30
    worst slack min -50.89
    tns max -7764.38

Against route-4 setup is 10 ps better and hold 13 ps worse (the FF corner's SRAM write
enables). The GDS merge took 22 seconds.

The project's own checks on the final database (``make own-checks OUTLINE=base``)::

    SCAN SHIFT PASS: 32 chains, 1894 edges
    cells 173883: LVT 38010, RVT 116111, SLVT 19762; SLVT share 11.4% (limit 25%)
    clk_core slow: 28137 clock pins, insertion 337.5 to 468.3 ps (mean 412.4), skew 130.8 ps
    clk_core fast: 28137 clock pins, insertion 195.5 to 302.7 ps (mean 248.6), skew 107.2 ps
    clk_reg slow: 195 clock pins, insertion 93.7 to 127.4 ps (mean 116.9), skew 33.8 ps
    clk_reg fast: 195 clock pins, insertion 57.0 to 81.7 ps (mean 71.8), skew 24.7 ps

The clock report fails on clk_core's skew against the plan's 80 ps, as it did after the tree
(141 and 114 ps in place-8); the latest pins are the zone scanner's SRAM clocks.
