patch-5: the patch stage's second round on the strip outline (strip-8's trimmed database)
==========================================================================================

``make -f flow/flow.mk VARIANT=strip`` up to ``5_7_retrim`` and then ``gds
FINAL_FROM=5_7_retrim``, with the stages before the patch marked as made (``make -o``), at
the patch stage of commit ``5333f18``. Changes against patch-3:

* the port registers' clock moves (``flow/scripts/patch_clock.tcl``) run on both outlines,
  with a reach of 40 um (25 before), registers more than 46 ps after the mean moved towards
  42 ps (45 and 38 before), and 20 ps more hold uncertainty on every register of a leaf whose
  pins changed, since the session reads those leaves on no wire;
* nets within 10 ps of the slew limit (310 to 320 ps at SS) with at most 16 loads are
  buffered as well as those over it;
* the capturing registers of paths from input ports within 20 ps of failing hold take 10 ps
  more hold uncertainty for the repair (hold margin 10 ps elsewhere);
* each far input of the strip enable's copied gates gets a ``BUFx16f`` 5% of the way from
  its driver, in place of a ``BUFx6f`` halfway.

Before the route (the flow's own timing on strip-8's extracted wires)
---------------------------------------------------------------------

::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: 59 clock leaf nets changed, 767 clock pins with 20 ps more hold uncertainty
    PATCH: 77 nets over a limit buffered
    PATCH: strip enable input _101490_ buffered at (175.4, 70.6) um for _260900_/A2
    PATCH: 56 registers behind input ports with 10 ps more hold uncertainty
    [INFO RSZ-0032] Inserted 153 hold buffers.
    PATCH: 239 new cells, 240 cells new or changed (530 nets), wires of 174089 nets removed

375 port registers moved and every register over 46 ps found a leaf, but up to 18 went onto
one leaf (``clknet_leaf_519`` and five others took 18 each), because the choice took no
account of the registers already added. A first start with a slew limit of 290 ps found
1,614 pins over it and a hold margin of 20 ps everywhere 18,819 endpoints (stopped at the
buffer limit); both were narrowed as above before this start.

Route
-----

==========  ===================  ==========================
pass        violations left      patch-3
==========  ===================  ==========================
0th         69,806               46,385 (first)
1st         10,564               9,331
2nd         8,235                7,343
3rd         301                  225
4th         14                   13
7th         0                    1 (twentieth)
whole       1 h 34 min           1 h 24 min
peak        45.5 GB              45.2 GB
==========  ===================  ==========================

No router marker, no antenna violation, 1.46 m of wire.

Retrim and final stage
----------------------

::

    TRIM before: setup 12.43 ps, hold -13.57 ps, slew misses 17, capacitance misses 0
    TRIM: latest register u_lookup.entry_valid[276]$_SDFFE_PP0P_/CLK, 66.7 ps after the mean at SS
    TRIM clock pass 1, mean 393.2 ps, 1345 registers over 40 ps late, 17 clock buffers to SLVT
    TRIM clock pass 2, ... 2 clock buffers to SLVT
    TRIM electrical pass 1, 7 drivers to SLVT: ... slew misses 3
    TRIM hold pass 4, 0 cells slower, 21 endpoints within 10 ps, 21 with no cell left: ... hold -2.70 ps
    TRIM: flavors R 1845 L 158073 SL 14830

============================  ====================================  =================================
figure                        strip-8 (before)                      patch-5 after retrim, final stage
============================  ====================================  =================================
setup at SS                   -122.2 ps, dram_w_ready to the write  +12.43 ps
                              port's clock-gate enable
hold at FF                    -12.7 ps, 40 macro data inputs        -2.70 ps on direct scan hops
                                                                    between moved lookup registers
                                                                    (``entry_valid[24]`` to ``[25]``)
latest port register (flow)   55.4 ps after the mean                66.7 ps
slew misses (SS)              66                                    3 (worst 351.0 ps at
                                                                    ``wire3191/A``)
load misses                   24                                    0
router markers                0                                     0
============================  ====================================  =================================

Findings
--------

* The write port's enable now meets setup with 12 ps to spare: the far inputs' ``BUFx16f``
  beside their drivers do what the old wire buffer did.
* The clock moves made the spread worse: leaves that took 18 more registers became the
  latest ones, and the hold paths between moved registers on different leaves have no cell
  that a swap could slow. A leaf must count what it has already taken (patch-6).
* The final database was not signed off; it is kept outside the repository.
