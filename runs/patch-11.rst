patch-11: the strip outline's patch stage with branch splits and the scratch route
================================================================================

From strip-8's trimmed database, ``make -f flow/flow.mk VARIANT=strip PATCH_ROUTE=scratch`` up
to the GDS with the stages before the patch marked as made (``make -o``), with the patch, corner
and retrim stages of commit ``41285cc``. This is now the strip outline's chain
(``PATCH_ROUTE_strip := scratch``); signed off as signoff-strip-6 (SIGNOFF OPEN on the beat goal
alone) after signoff-strip-5 had failed on one M4 corner pair. The question: why the
strip outline's latest port registers got later in every patch so far (62.0 ps after the mean
at SS in signoff-strip-3, 64.9 in signoff-strip-4, against 54.7 on strip-8), and whether a
patch that mends the cause meets the spread with the scratch route's electrical margins.

Cause
-----

The patch stage's register moves (``patch_clock.tcl``) counted as a leaf every clock net that
drives a register. ``clknet_7_43__leaf_clk_core_regs`` drives 22 leaf buffers, a dummy load and,
on strip-8, no register, yet in patch-6 and patch-10 it took four late port registers
(``u_lookup.entry_valid[920]``, ``[921]``, ``[923]``, ``[924]``) 40 um from its buffer, since
it arrives 57 ps earlier than their leaves. It is the branch net above the six leaves of the
latest port registers. Its extracted wire resistance rose from 3.6 kohm (strip-8) to 4.7 kohm
(patch-6) and 5.4 kohm (patch-10), with 32 to 67 um of M2 and M3 wire to the four registers
where strip-8 had 8 um (wire by layer read from the three final databases): every leaf below it
came out later, and the four registers were the clock-pin slew misses of both sign-off runs
(79.6 and 112.2 ps at TT). A probe of strip-8's trimmed database at SS (one corner loaded)
showed the rest of the cause: ``clkbuf_7_43__f_clk_core_regs`` drives 44 fF, and its far
leaves, 20 to 35 um north of it, receive the clock 20 ps after its near ones with 87 ps of slew
(leaf inputs at 439.8 ps, their registers at 476.6 ps).

Changes
-------

* ``patch_clock.tcl``: a net that drives a clock buffer or gate takes no register.
* ``patch_clock.tcl``: branch split. A branch net whose leaves hold at least 8 port registers
  over 48 ps after the mean gives the leaves that arrive no earlier than its earliest late leaf
  a buffer of their own, a copy of the branch buffer placed beside it and driven from the same
  parent net; their registers do not move.
* ``patch_strip.tcl``: the copies of the write port's enable gates take each input from the
  net of its buffer chain whose driver lies nearest the clock gate. In patch-10 the AOI21 copy's
  B input lengthened the net of ``wire2718`` 38 um to the east, whose far loads, 150 to 200 um
  to the west, were the two slew misses of signoff-strip-4 (``_260899_/B`` 375.3 ps,
  ``_195179_/A`` 336.4 ps).
* ``retrim.tcl``: a setup pass after the trim stage's swaps. Each endpoint under the target at
  SS has the cells of its worst path swapped one flavor faster where hold keeps 20 ps; the
  target is 6 ps on the strip outline and 0 on the base outline, whose retrimmed database passed
  sign-off as it is (the base's worst path reads +0.20 ps there, so its database is unchanged).

Patch stage
-----------

::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: branch clknet_7_43__leaf_clk_core_regs: 12 of 23 leaves (inputs from 434.7 ps at SS, 131 late port registers) get a buffer of their own
    PATCH: branch clknet_7_40__leaf_clk_core_regs: 7 of 28 leaves (inputs from 433.5 ps at SS, 44 late port registers) get a buffer of their own
    PATCH: 0 port registers moved to earlier clock leaves
    PATCH: 77 nets over a limit buffered
    PATCH: strip enable copy patch_enable_aoi21/B takes _049846_, ahead of the buffers that drive net2717
    PATCH: strip enable copy patch_enable_and4/B takes _000485_, ahead of the buffers that drive _104980_
    [INFO RSZ-0032] Inserted 110 hold buffers.
    PATCH after hold repair: setup 20.70 ps, hold 10.00 ps
    PATCH: 198 new cells, 199 cells new or changed, wires of 0 of 384 touched nets removed

A first start with only the first change (no split) left 31 late registers without an earlier
leaf within reach, all on the far leaves of the two branches; it was stopped after the patch
stage.

Route: round 1 routed the 384 touched nets to 21 markers after 10 passes (1,006 violations
after the first), and 28 held nets there were released; round 2 routed 412 nets to none in 7
passes (1,074, 131, 79, 33, 31, 31, 0). Each round took about 20 minutes. The corner stage
mended 100 pairs, and the rule check found no marker in their boxes.

Retrim and final stage
----------------------

::

    TRIM before: setup -0.06 ps, hold 8.81 ps, slew misses 0, capacitance misses 0
    TRIM: latest register u_lookup.entry_valid[666]$_SDFFE_PP0P_/CLK, 50.4 ps after the mean at SS
    RETRIM setup before: -0.06 ps at SS
    RETRIM setup pass 1: 5 endpoints under 6 ps, 12 cells faster: 17.78 ps at SS
    RETRIM setup pass 2: 0 endpoints under 6 ps, 0 cells faster: 17.78 ps at SS

The first retrim (without the setup pass) ended at -0.06 ps at SS from
``u_evacuator.u_dram_write.spare_valid`` to ``dram_w_data[54]``, through the write port's ready
chain of wire buffers (``_195179_`` alone 156 ps); the setup pass swapped 12 of its cells to
SLVT. The final stage read setup +17.78 ps and hold +8.81 ps, with no slew or load miss. The
flow's measure takes every register of ``clk_core``: its latest, 50.4 ps after the mean, was
55.4 ps on strip-8 (the trim stage's log).

The split gained less than estimated. In the retrimmed database (one corner loaded) the far
leaves' inputs arrive at 433 to 436 ps, 3.4 ps earlier than on strip-8: the parent net
``clknet_5_10_0_clk_core_regs``, routed again with its two new loads, delivers 6.3 ps later at
the split (383.2 ps against 376.9 at the branch buffer's input), and the split net still takes
51 to 53 ps from its buffer's input to the far leaves, whose wire runs 26 um north from beside
the branch buffer (the split's estimate had 10 ps less).

Own checks on the final database (``make own-checks OUTLINE=strip``): scan shift PASS on 32
chains; SLVT share 8.5%; the clock report fails as before, clk_core skew 183.9 ps at SS and
130.0 ps at FF against the plan's 80, and the latest pin's insertion 501.6 ps at SS against 500.
``make views VARIANT=strip``, ``make views-check OUTLINE=strip`` (both SDCs and both models
pass) and ``make compare-pins`` (1,377 kept pins in place, 56 of 56 notch-wall pins moved) ran
on it too.

The figures above are from the first final database, whose corner stage mended M1 to M3 only;
the corner stage with M4 (one more pair) changed no figure of the retrim or final stage
(signoff-strip-6).
