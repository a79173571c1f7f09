patch-8: the strip outline's patch stage with upsized clock branches and the scratch route (PATCH_ROUTE=scratch)
================================================================================================================

From strip-8's trimmed database, ``make -f flow/flow.mk VARIANT=strip`` up to ``5_6_patch.odb``
with the stages before the patch marked as made (``make -o``), then the extraction, retrim,
final and GDS stages with the patch stage and its route marked as made, with the scripts of
commits ``caadbbe`` and ``afc874e`` (now ``PATCH_ROUTE=scratch`` and
``patch_clock_branch.tcl``). The route ran its rounds in make. Not in the chain: the strip
outline's final stage still reads patch-6's database.

What changed against patch-6 (the strip outline's last patch):

* The route keeps every wire that the patch stage did not touch (scratch database with the
  held nets as special nets, see patch-7; the corner check of patch-7 came later and did not
  run here). In patch-6 the route of the whole block made the
  lookup's west branch about 7 ps later and the port registers' spread went from 54.7 to
  62.0 ps at SS.
* No port register moves to another leaf. The clock part upsizes instead the branch buffers
  above the leaves of the registers more than 48 ps after the mean at SS. All 114 registers
  over that which found no earlier leaf within 20 um (first start of this round) hang on 12
  leaves of ``clkbuf_7_43__f_clk_core_regs`` (BUFx12 SLVT, 24 leaves and a dummy load,
  50 fF), whose leaves arrive 2 to 23 ps after its output, the latest 35 um north of it. A
  probe session on strip-8's extracted wires read the latest register 8.7 ps earlier with a
  BUFx16f there and 7.5 ps with a BUFx24.
* Each resized buffer is rebuilt as a new instance of its new master at the same place
  (``patch_clock_branch_0`` and ``_1``), since the detailed placer left a buffer resized in
  place over a locked neighbour (DPL-0033, second start).

Starts: the first (20 um reach for moves) was read and dropped; the second stopped on DPL-0033
(resized in place); the third stopped on DPL-0033 again, with 65,529 cells over their padding:
the clock part's variable ``before`` had overwritten the stage's cell list, so every cell
counted as new (renamed ``clock_before``); the fourth built the database, but its route stopped
at once on a net without wires that was no touched net (``_101489_``, an input of the moved
AO21 whose pins changed while no cell of its own moved); the fifth, with every such net routed
as well, is this run.

Before the route
----------------

::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: branch clkbuf_7_43__f_clk_core_regs (131 late port registers) from BUFx12_ASAP7_75t_SL
           to BUFx16f_ASAP7_75t_SL: latest 47.2 ps after the mean at SS, was 55.4
    PATCH: branch clkbuf_7_40__f_clk_core_regs (44 late port registers) from BUFx12_ASAP7_75t_SL
           to BUFx16f_ASAP7_75t_SL: latest 41.5 ps after the mean at SS, was 50.3
    PATCH: 2 branch buffers resized; latest port register 48.0 ps after the mean at SS
    PATCH: 77 nets over a limit buffered
    PATCH: strip enable gates copied next to the clock gate
    PATCH: 56 registers behind input ports with 10 ps more hold uncertainty
    [INFO RSZ-0032] Inserted 75 hold buffers.
    PATCH after hold repair: setup 19.29 ps, hold 10.00 ps
    PATCH: 2 nets without wires routed as well
    PATCH: 163 new cells, 164 cells new or changed, wires of 0 of 326 touched nets removed

Route
-----

=======  ===========  =========  ==========  ===========  ======================================
round    nets         markers    time        peak         next
=======  ===========  =========  ==========  ===========  ======================================
1        326          23         26 min 36   27.4 GB      19 shorts, 3 end-of-line, 1 spacing:
                                                          30 held nets released
2        356          0          19 min 13   26.2 GB      splice
=======  ===========  =========  ==========  ===========  ======================================

(Round 1 ran beside other routes of the base outline on 6 to 8 threads, round 2 beside its final
stage and sign-off.) The scratch
database held 174,217 nets as special nets. New wire: 11.5 mm. The splice copied the wires of
356 nets.

Retrim and final stage
----------------------

The first retrim read patch-6's extraction by mistake (the route was marked as made, so make
kept the old SPEF, as in patch-7) and is not used. On this database's own extraction::

    TRIM before: setup -29.64 ps, hold 6.38 ps, slew misses 2, capacitance misses 0
    TRIM: latest register u_lookup.entry_valid[666]$_SDFFE_PP0P_/CLK, 58.8 ps after the mean at SS
    TRIM clock pass 1, mean 392.7 ps, 537 registers over 40 ps late, 0 clock buffers to SLVT: ...
    TRIM electrical pass 1, 1 drivers to SLVT: setup -23.92 ps, ... slew misses 2

and the final stage, on its own extraction: worst setup -23.92 ps at SS (the DRAM write port's
data registers, from ``spare_valid`` through the copied enable gates), hold +8.80 ps, slew over
the limit on ``_260899_/B`` (375.3 ps) and ``_195179_/A`` (336.4 ps).

==============================  =====================  =====================
figure (final stage)            patch-6                patch-8
==============================  =====================  =====================
setup at SS                     +7.12 ps               -23.92 ps
hold                            +4.71 ps               +8.80 ps
slew misses (SS)                3                      2
latest port register (flow)     62.2 ps                58.8 ps (retrim)
new cells                       381                    163
==============================  =====================  =====================

Its sign-off run was stopped after the final stage's figures, to leave the machine to the base
outline's route; no sign-off figure of patch-8 exists.

Findings
--------

* The scratch route detours: the enable's far inputs (about 190 um) and the rebuilt branch
  buffers' output nets, routed around every held wire, came out slower than in the route of
  the whole block. Setup fell from +7.1 to -23.9 ps, and the upsized branch's leaves arrive
  later than before: the latest port register read 58.8 ps after the mean against the 48.0
  ps that the patch session estimated on the old wires. Upsizing a branch buffer pays only if
  its output net keeps its route.
* The session's own clock figure (48.0 ps) reads the resized buffer on the old net's wires; the
  rebuilt net's route is what decides it.
