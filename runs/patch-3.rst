patch-3: the patch stage on the strip outline (strip-8's trimmed database)
=========================================================================

``make -f flow/flow.mk VARIANT=strip patch`` and then ``gds FINAL_FROM=5_6_patch``, with the
earlier stages marked as made (``make -o``), at commit ``ed30786``. The patch stage as
committed there: every placed cell locked, a global route with the global-route stage's layer
reservation, one ``BUFx6f`` by hand on each net over the slew or load limit, the strip
outline's own part (``flow/scripts/patch_strip.tcl``), hold repair with a 10 ps margin at SS
and FF, legalization, every signal and clock wire removed, and the route stage
(``patch_route.tcl``) from the guides on the standard allocator. No sign-off run was made on
it: the final stage's own timing already showed the new misses below.

Before the route (the flow's own timing on strip-8's extracted wires)
---------------------------------------------------------------------

::

    PATCH before: setup -122.17 ps, hold -12.65 ps, slew misses 66, capacitance misses 24
    PATCH: 47 nets over a limit buffered
    PATCH: 310 port registers moved to earlier clock leaves
    PATCH: strip enable input _101490_ buffered at (259.5, 41.4) um for _260900_/A2
    PATCH: strip enable gates copied next to the clock gate
    [INFO RSZ-0032] Inserted 125 hold buffers.
    PATCH: 181 new cells, 182 cells new or changed (412 nets), wires of 174149 nets removed

Port registers more than 45 ps after the mean arrival at SS were moved to a leaf of the same
clock root within 25 um whose registers arrive early enough to bring them to 38 ps: 310 were
moved, and 87 found no such leaf, among them the latest (``u_lookup.entry_valid[665]`` and its
neighbours, 52.4 to 55.4 ps), which sit in a region whose leaves are all late. A first trial
at 42 ps moved 433, one of them onto a macro's clock branch; macro branches were then left out.
The first trial also stopped on a locked cell that it tried to move (ODB-0359), and on an
unescaped net name in the electrical step; both were fixed before this run.

Route
-----

==========  ===================  ==========================================
pass        violations left      strip-7 (route from the ECO's guides)
==========  ===================  ==========================================
first       46,385               69,722
second      9,331                10,770
third       7,343                8,222
fourth      225                  240
fifth       13                   8
last        1 (twentieth pass)   0 (twelfth pass)
whole       1 h 24 min           1 h 33 min
peak        45.2 GB              40.9 GB (jemalloc)
==========  ===================  ==========================================

The first pass started with a third fewer violations than strip-7's, from the global-route
stage's layer reservation. One marker is left: M2 spacing between the wire of ``_044782_`` and
an obstruction at (149.35, 108.11) um. No antenna violation. 1.46 m of wire.

Final stage (its own extraction and timing)
-------------------------------------------

============================  ================================  ===============================
figure                        strip-8 (before)                  patch-3
============================  ================================  ===============================
setup at SS                   -122.2 ps (flow), dram_w_ready    -145.2 ps, the write unit's
                              to the write port's clock-gate    state through the moved AO21's
                              enable                            A2 input
other setup misses            none                              -16.7, -3.7, -1.9 ps on three
                                                                endpoints from the same register
hold at FF                    -12.7 ps, 40 macro data inputs    -9.7 and -2.2 ps on two moved
                                                                lookup port registers
slew misses (SS)              66                                25 (worst 411.8 ps at the input
                                                                of a patch buffer)
load misses                   24                                0
router markers                0                                 1
============================  ================================  ===============================

Findings
--------

* The enable's path from ``dram_w_ready`` is short now, but the AO21's other input, which
  comes from the middle of the die, took its place: its ``NAND2x1`` driver now drives 120 um
  of wire to the one buffer halfway (256 ps, then 91 ps in the buffer), where before it drove
  a few microns and the AO21's output went to the clock gate through a ``BUFx16f``. Each input
  that crosses to the clock gate needs its buffer beside its driver and a strong one, as the
  old wire buffer was, or the NAND copied as well. The same halfway buffers left the worst
  slew misses (411.8 and 385.7 ps at their inputs).
* Moving port registers to earlier leaves cannot reach the latest ones, whose whole region is
  late; those need a wider reach or the tree's own branch. The moved ones came back with hold
  misses at FF (-9.7 ps), because hold repair read the changed clock nets on their old
  extracted wires.
* The hold misses of the zone scanner's macro 2 and the 24 load misses are gone, and slew misses
  fell from 66 to 25.

The strip outline's chain to the final stage still reads the trim stage's database
(strip-8); this run's final database was not signed off.
