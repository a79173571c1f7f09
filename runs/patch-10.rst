patch-10: the strip outline's patch stage with the scratch route and register moves (trial)
===========================================================================================

From strip-8's trimmed database, ``make -f flow/flow.mk VARIANT=strip PATCH_ROUTE=scratch`` up
to the GDS with the stages before the patch marked as made (``make -o``), with the patch stage
of commit ``d6250c2``: the latest port registers move to earlier clock leaves as in patch-6,
the write port's enable gates are copied beside their clock gate, every net over a limit or
within 4% of its load limit gets a buffer, hold is repaired, and the touched nets are routed in
the scratch database with every other wire kept, then spliced, and their corner pairs mended.
The question: whether keeping every other wire, the clock branches among them, keeps the
branch above the latest port registers as early as on strip-8, where the route of the whole
block made it about 7 ps later (patch-6, signoff-strip-3). Not in the chain: the strip
outline's final stage still reads patch-6's retrimmed database.

Patch stage::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: 147 port registers moved to earlier clock leaves
    PATCH: 77 nets over a limit buffered
    [INFO RSZ-0032] Inserted 295 hold buffers.
    PATCH after hold repair: setup 19.29 ps, hold 10.00 ps
    PATCH: 381 new cells, 382 cells new or changed, wires of 0 of 790 touched nets removed

Route: round 1 routed the 790 touched nets and ended after 10 passes with 35 markers (1,520
violations after the first pass), 26 minutes; 45 held nets there were released, one clock leaf
among them. Round 2 routed 835 nets to no marker in 7 passes (1,696, 177, 102, 3, 2, 2, 0),
20 minutes. The corner stage mended 140 pairs, and the rule check found no marker in their
boxes.

=======================  =====================================  ==============================
figure (flow's timing)   patch-10 (scratch route)               patch-6 (route of the block)
=======================  =====================================  ==============================
setup at SS, retrim      -29.4 ps                               met
setup at SS, final       -23.7 ps                               +7.1 ps at sign-off
hold, final              +8.68 ps                               met
slew misses              2                                      3 at sign-off
latest port register     65.5 ps after the mean at SS           62.0 ps at sign-off (strip-8: 55.4, flow)
=======================  =====================================  ==============================

Findings:

* The latest port register, ``u_lookup.entry_valid[940]``, was 54.6 ps after the mean before
  the stage and had no earlier leaf within reach; it ends 65.5 ps after it. Its leaf
  (``clknet_leaf_609_clk_core_regs``) gave two registers to an earlier leaf, so its net was
  touched and routed again in the scratch database, and came out about 11 ps later with fewer
  loads. Rerouted clock nets came out slower in patch-8 as well (the upsized branch's output
  net). The scratch route keeps untouched clock wires, but every clock net that a move
  touches is routed again around the held wires, and that costs more than the moves gain on
  this outline. Why the rerouted clock nets are slower (detour, layer, or non-default rule in
  the scratch database) is not traced.
* Setup misses by 23.7 ps at SS from ``u_evacuator.u_dram_write.spare_valid`` to the write
  data registers (``dram_w_data[54]`` and others), through a chain of long-wire buffers and
  a hold buffer that the stage added; the capturing registers are clocked 19 ps before the
  launching one.

Sign-off (signoff-strip-4)
--------------------------

``make signoff-run OUTLINE=strip`` on this final database, about 60 minutes::

    SIGNOFF FAIL boomslang_dfe_strip (not signed off): 25 passed; failed: slack, record; open: clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults

==================  ======================================================================
check               result (signoff-strip-3 on patch-6 in brackets)
==================  ======================================================================
slack               setup -23.7 ps at SS on the path above, 9 endpoints (+7.1 ps)
clocks              spread 64.9 ps at SS on 12 registers, 61.3 at TT, 60.6 at FF (62.0,
                    57.0, 55.2); clock-pin slew 112.2 ps at TT on 4 pins, worst
                    ``u_lookup.entry_valid[921]`` (79.6 ps on 4 pins)
electrical          slew over on 2 pins at every corner, worst ``_260899_/B`` 375.3 ps at SS
                    (3 pins, 350.8 ps); load: no pin over, worst 22.79 fF at FF (one pin over)
routing, drc        pass: the 140 corner mends left no violation
record              fails on the setup figure against ``runs/signoff.csv``
==================  ======================================================================

The load margin and the corner mends did their part on this outline too; the clock and setup
figures are worse than patch-6's. The build folder's strip databases from ``5_6_patch.odb`` to
the GDS were then put back to patch-6's (``5_6_patch_placed.odb`` stays patch-10's).
