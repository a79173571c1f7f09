patch-6: the patch stage on the strip outline with capped clock moves; retrim and final stage
===========================================================================================

``make -f flow/flow.mk VARIANT=strip`` up to ``5_7_retrim`` and then ``gds
FINAL_FROM=5_7_retrim``, with the stages before the patch marked as made (``make -o``), from
strip-8's trimmed database, with the patch stage of commit ``659a213``: as in patch-5, but a
clock leaf takes at most 4 moved registers and only if its registers arrive 6 ps before the
target, registers more than 48 ps after the mean move towards 45 ps.

Before the route
----------------

::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: 58 clock leaf nets changed, 769 clock pins with 20 ps more hold uncertainty
    PATCH: 77 nets over a limit buffered
    PATCH: strip enable gates copied next to the clock gate
    PATCH: 57 registers behind input ports with 10 ps more hold uncertainty
    [INFO RSZ-0032] Inserted 295 hold buffers.
    PATCH: 381 new cells, 382 cells new or changed (788 nets), wires of 173973 nets removed

147 port registers moved; 28 found no leaf, among them the latest (55.2 ps after the mean).
Those 28 hang on six leaves of one branch (``clkbuf_7_43__f_clk_core_regs``, BUFx12 SLVT) in
the lookup's west part, around (23 to 30, 170 to 186) um: every leaf there has 2 to 11
registers and an SLVT BUFx12 already, and the whole branch arrives late.

The same rules on the base outline (trim-1's database) needed 881 hold buffers (915 new
cells, 142 registers moved, 43 without a leaf); that database was built but not routed in
this round, since the routes run one at a time and each takes 1 h 15 to 1 h 35.

Route
-----

==========  ===================
pass        violations left
==========  ===================
0th         70,058
1st         10,484
2nd         8,153
3rd         218
4th         5
11th        0
whole       1 h 26 min
peak        45.1 GB
==========  ===================

No router marker, no antenna violation, 1.46 m of wire.

Retrim and final stage
----------------------

::

    TRIM before: setup 7.12 ps, hold 2.38 ps, slew misses 13, capacitance misses 0
    TRIM: latest register u_lookup.entry_valid[957]$_SDFFE_PP0P_/CLK, 62.2 ps after the mean at SS
    TRIM clock pass 1, mean 393.4 ps, 1626 registers over 40 ps late, 22 clock buffers to SLVT
    TRIM electrical pass 1, 6 drivers to SLVT: ... slew misses 3
    TRIM hold pass 3, 0 cells slower, 9 endpoints within 10 ps, 9 with no cell left: ... hold 4.71 ps
    TRIM: flavors R 2020 L 158041 SL 14829

==========================  ==============================  ==============================  ==============================
figure                      strip-8                         patch-5                         patch-6
==========================  ==============================  ==============================  ==============================
setup at SS (final stage)   -122.2 ps                       +12.43 ps                       +7.12 ps
hold (final stage)          -12.7 ps at FF                  -2.70 ps at FF                  +4.71 ps
latest port register        55.4 ps                         66.7 ps                         62.2 ps
(flow, retrim stage)
slew misses (SS)            66                              3                               3
load misses                 24                              0                               0
router markers              0                               0                               0
==========================  ==============================  ==============================  ==============================

The three slew pins are the same in patch-5 and patch-6: the inputs of three wire buffers at
the south edge (``wire3191/A`` 350.8 ps, ``wire2951/A`` 341.7 ps, ``wire3185/A`` 338.8 ps),
each at the end of 170 to 193 um of wire from one buffer (``wire12025`` and ``wire12026``,
BUFx3 SLVT, at x = 134 um; ``wire2952``, BUFx12f SLVT, at x = 118 um) to x = 306 to 310 um.
The patch stage did not see them over 310 ps on strip-8's wires.

Findings
--------

* Setup, hold and load now pass in the flow's own timing on the strip outline, and slew
  misses fell from 66 to 3.
* The latest port register is later still than on strip-8 (62.2 against 55.4 ps in the
  flow's measure): the moves left the west branch's registers where they were, and the route
  of the whole block, clock nets included, made that branch about 7 ps later. A patch route
  that keeps the clock wires, or a branch of its own for the lookup's west registers from
  higher in the tree, is needed.
