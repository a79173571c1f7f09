retrim-1: the trim stage's swaps on patch-4's database
======================================================

``make -f flow/flow.mk retrim`` (extraction of the patched database, then
``flow/scripts/retrim.tcl``, which runs ``trim.tcl`` on ``5_6_patch``) and then ``gds
FINAL_FROM=5_7_retrim``, with the earlier stages marked as made (``make -o``). No wire
changes; cells are swapped between threshold flavors only.

::

    TRIM before: setup 2.52 ps, hold 6.27 ps, slew misses 25, capacitance misses 0
    TRIM: latest register u_lookup.entry_valid[437]$_SDFFE_PP0P_/CLK, 55.8 ps after the mean at SS
    TRIM clock pass 1, mean 406.5 ps, 1615 registers over 40 ps late, 0 clock buffers to SLVT
    TRIM electrical pass 1, 6 drivers to SLVT: ... slew misses 3
    TRIM hold pass 1, 183 cells slower, 133 endpoints within 10 ps, 5 with no cell left: ... hold 6.73 ps
    TRIM hold pass 2, 5 cells slower, 8 endpoints within 10 ps, 5 with no cell left
    TRIM: flavors R 1956 L 155037 SL 18419

(The setup figure that the stage prints after its second hold pass, -1,012 ps, is the
incremental reading that trim-1 already showed to be wrong; the final stage reads +2.52 ps.)

Final stage on the retrimmed database: setup +2.52 ps at SS, hold +6.73 ps, 3 slew pins over
320 ps at SS on two nets whose drivers are SLVT already (``_161923_/A`` 322.6 ps and
``_161641_/A`` 322.3 ps behind ``_161613_`` OR3x1, ``wire15338/A`` 322.0 ps behind ``_155055_``
OA21x2), no load miss.

The clock pass found no branch to swap: the latest port registers now arrive 55.8 ps after the
mean in the flow's own timing, against 53.5 ps on trim-1, because the whole block, clock nets
included, was routed again; their branches are SLVT already. Sign-off of this database:
signoff-7.
