patch-4: the patch stage on trim-1, whole block routed from its guides
======================================================================

``make -f flow/flow.mk patch`` on trim-1's database (base outline) and then ``gds
FINAL_FROM=5_6_patch``, with the earlier stages marked as made (``make -o``), at commit
``ed30786``: the patch stage as in patch-3, without the strip outline's part.

Before the route (the flow's own timing on eco-4's extracted wires)
-------------------------------------------------------------------

::

    PATCH before: setup 0.46 ps, hold 2.93 ps, slew misses 13, capacitance misses 0
    PATCH: buffer at (265.4, 94.8) um for 10 loads of _091819_
    PATCH: buffer at (257.3, 62.4) um for 6 loads of _088092_
    PATCH: buffer at (99.7, 138.0) um for 2 loads of _105000_
    PATCH: buffer at (86.4, 147.9) um for 5 loads of _094483_
    [INFO RSZ-0032] Inserted 42 hold buffers.
    PATCH after hold repair: setup 0.46 ps, hold 10.00 ps
    PATCH: 46 new cells, 46 cells new or changed (92 nets), wires of 175088 nets removed

The first two nets carry the 13 slew pins of signoff-6, the other two the drivers that
sign-off read over the load limit (``_143880_/Y``, ``_251226_/Y``).

Route
-----

==========  ========================  ==========================================
pass        violations left (time)    eco-4 (route from the ECO's guides)
==========  ========================  ==========================================
first       47,423 (18 min 52 s)      67,875
second      9,534 (22 min 22 s)
third       7,206 (17 min 39 s)
fourth      331 (9 min 42 s)
fifth       17 (2 min 7 s)
sixth       0
whole       1 h 12 min                1 h 30 min
peak        46.4 GB (standard         41.3 GB (jemalloc)
            allocator, 47 GB machine)
==========  ========================  ==========================================

No router marker and no antenna violation; 1.45 m of wire.

Final stage (its own extraction and timing)
-------------------------------------------

=====================  ==========================  ==========================================
figure                 trim-1                      patch-4
=====================  ==========================  ==========================================
setup at SS            +0.46 ps (trim stage)       +2.52 ps
hold (worst corner)    +2.93 ps                    +6.27 ps
slew misses            13 pins on 2 nets (worst    25 pins on 8 other nets, by at most 5.3 ps
                       385 ps)                     (worst 325.3 ps at ``_258278_/A1``)
load misses            0 (sign-off: 1 pin)         0
router markers         0                           0
=====================  ==========================  ==========================================

The nets of signoff-6's slew and load misses are buffered, but the route of the whole block
made some other nets a little longer, and eight of them cross the slew limit by up to 5.3 ps:
six have LVT drivers (``_258202_`` BUFx2, ``_153381_`` OAI21x1, ``_183284_`` NOR2x1,
``_176074_``, ``_189196_`` and ``_175873_`` INVx1), two SLVT ones (``_161613_`` OR3x1 by
2.3 ps, ``_155055_`` OA21x2 by 2.0 ps). A sign-off run on this final database was started and
stopped after a few minutes, so that the retrim stage (the trim stage's swaps on the patched
database, retrim-1) could run first.
