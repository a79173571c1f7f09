Integration notes
=================

Boomslang-DFE is one flat hard block, placed once per DDR5 channel. It is an L whose
bounding box is twice as wide as it is tall, with the northeast quarter notched out for
the compression engine's dictionary cluster. The outline and its sizes are derived in the
specification and plan, section Floorplan.

It ships in two outlines from the same netlist. For each we hand over the routed database,
GDS, LEF abstract, Liberty models at SS and FF, the gate netlist with its SPEF and SDC, the
pin list, and a comparison of the kept pins between the outlines. Each Liberty view is
written in a session with that corner alone, so the fast view carries fast clock-to-output
figures.

Clocks and resets
-----------------

- ``clk_core`` is the channel's DRAM controller clock at 1.0 GHz, brought to the middle of
  the south edge.
- ``clk_reg`` is the register bus clock at 100 MHz, brought to the north edge. The block
  treats it as asynchronous to ``clk_core`` even where the chip derives both from one
  source, and divides neither clock.
- ``rst_core_n`` must be the reset of the whole ``clk_core`` domain of the channel. The DRAM
  controller, the mapping pipeline's ownership state and the compression engine's grants
  for that channel are reset with it, because the block drops every open region when it
  resets.
- ``rst_reg_n`` comes with the register bus reset.
- Both clocks run while either reset is asserted. The minimum lengths are in the interface
  specification, section Resets.
- In scan test the chip's test controller drives ``test_mode`` and ``scan_en`` high and
  shifts the 32 chains with both clocks at 100 MHz.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers. An input arrives
at our pin that long after the clock, and an output must reach our pin that long before
the next edge.

=====================  ================  ===========
edge                   ports             budget
=====================  ================  ===========
west                   ``map_``          500 ps
south                  ``dram_``         400 ps
notch wall             ``cmp_``          350 ps
north                  ``reg_``          5 ns
=====================  ================  ===========

Every port is registered next to its pin and driven or loaded by a single buffer inside
the block.

What the neighbors guarantee
----------------------------

Mapping pipeline:

- Before it sends an acquire marker for R, every update for R that it sent earlier is in
  R's header in DRAM.
- It answers every ``ACQUIRE(R)`` with an acquire marker for R and every ``RELEASE(R)``
  with a release marker, on either count link.
- It neither reads nor writes beats 0 to 2 of a region that the block owns, from the
  acquire marker, or from the grant for a destination, until ``RELEASE_DONE``.
- After a release marker it sends no lookup and no update naming that region until
  ``RELEASE_DONE``.
- It takes every lookup response 4 cycles after the request, with no backpressure.
- It keeps every count within 0 to 255 and sends no update for a line whose count is 0.

DRAM controller:

- Read beats and write responses return in request order on one ID.
- A write request is accepted without waiting for its data, and write data without waiting
  for its request.
- ``dram_r_err`` marks each beat with an uncorrectable error, and ``dram_b_err`` a burst
  that was not written. The block counts both, and the chip's error handling owns recovery.
- It allows ``dram_r_ready`` and ``dram_b_ready`` to stay low for any number of cycles.

Compression engine:

- It grants only empty regions of the current zone that nobody else uses, and from the
  grant the region belongs to the block until its ``RELEASE_DONE``.
- It acknowledges each MOVED exactly once, after the mapping table holds that source's
  moves, and reads the move map only after MOVED.
- It takes a FREED region back as empty, and treats a KEPT region as holding lines with
  a valid header.

Software and the metadata engine:

- A zone switch is done as the interface specification describes, section Disable and zone
  switch. The window is written only while STATUS.idle is 1.
- ZONE_BASE is written before CTRL.enable, and after every ``rst_reg_n``, which resets it.

Pins
----

=====================  ===========================================  =======
edge                   ports                                        layer
=====================  ===========================================  =======
south                  ``dram_``, ``clk_core``, ``rst_core_n``      M5
west, lower half       ``map_cnt0``, ``map_cnt1``, ``map_own``      M4
west, upper half       ``map_lkp``, ``map_rsp``                     M4
notch wall, lower end  ``cmp_``                                     M4
north, west of 142 um  ``reg_``, ``clk_reg``, ``rst_reg_n``, test   M5
=====================  ===========================================  =======

The pin list of each outline gives every pin's layer and position.

Power
-----

The block uses M1 to M7 for signals and its own grid up to M7. Its M8 and M9 straps come in
VDD and VSS pairs every 10.8 um, twice as dense as the chip's 21.6 um pitch, so that every
chip strap lands on one of ours, and join the chip's straps, which carry the supply. The
supply enters where the chip's bump pads land on our M9 straps. Until the chip's bump map is
fixed we assume a 43.2 um array for each rail, VDD and VSS staggered, and list its landings
over the L as the feed points of the IR check (plan, section Power grid and IR drop). The
chip's landings replace them once known.

The block is flat, so the specification's 3% static IR drop is its whole share, measured
from those landings. The drop above them, in the chip's grid and the bumps, adds to it.
The notch is a keep-out for the block's cells and for routing on M1 to M7.

Second outline
--------------

The second outline gives the compression engine a strip along the notch's west wall, 8%
of the placeable area, and the wall moves west by the strip's width (specification and
plan, section Second outline). The netlist, constraints and macros are the same, and every
pin on the south edge, the west edge and the north edge keeps its layer and position.

The second outline is laid out from the base outline's netlist, taken from the database
after its chain stitching, and runs no synthesis, scan insertion or stitching of its own. It
keeps the base outline's chains, port buffers and tie cells. Its macros, cells, clock tree
and routing are placed afresh inside the new outline, so its chains follow the base
outline's order over the new placement.

Only the ``cmp_`` pins move. They keep their order, layer and y positions on the new wall,
and only their x changes. The kept-pin comparison shows that no other pin moved.

Notch-wall pins
~~~~~~~~~~~~~~~

The table gives the notch-wall pins from south to north, as the pins stage of each outline
placed them. Every pin is an M4 shape 0.2 um long and 0.024 um wide, reaching from the wall
into the block, and the pins stand 0.144 um (three M4 tracks) apart. A bus runs from bit 0
at the south end to its top bit. The wall stands at x = 196.56 um in the base outline and
at x = 149.364 um in the strip outline, and the pin centres lie 0.1 um inside it.

=====================  =========  ========================  =============  ==============
port                   direction  y of the pin centre (um)  base x (um)    strip x (um)
=====================  =========  ========================  =============  ==============
``cmp_grant_ready``    output     101.820                   196.460        149.264
``cmp_grant_region``   input      101.964 to 103.548        196.460        149.264
``cmp_grant_valid``    input      103.692                   196.460        149.264
``cmp_done_dest``      output     103.836 to 105.420        196.460        149.264
``cmp_done_kind``      output     105.564 to 105.708        196.460        149.264
``cmp_done_ready``     input      105.852                   196.460        149.264
``cmp_done_region``    output     105.996 to 107.580        196.460        149.264
``cmp_done_valid``     output     107.724                   196.460        149.264
``cmp_ack_ready``      output     107.868                   196.460        149.264
``cmp_ack_region``     input      108.012 to 109.596        196.460        149.264
``cmp_ack_valid``      input      109.740                   196.460        149.264
=====================  =========  ========================  =============  ==============

The figures are those of RTL revision 3, from the pin lists of both outlines' final routed
databases (route-10 and strip-14); revision 2's lists gave the same (patch-9, patch-11). ``make
compare-pins`` on the two lists finds 1,377 kept pins in place and all 56 notch-wall pins moved,
and ``make interface-pins`` finds each of the interface's 1,431 port bits in both lists with its
direction.

Hand-off views
--------------

``make views VARIANT=base`` (or ``strip``) builds the final database of one outline and
writes its views into ``build/flow/VARIANT/views``. One openroad session reads the final
database and writes the abstract, the netlist and the pin list. Each Liberty model is
written in a session of its own with only that corner's Liberty loaded and the extracted
SPEF read, so the fast model carries fast figures. Each mode's SDC is also written in a
session of its own on the final database.

===========================  ===============================================  ==============================================
file                         content                                          made by
===========================  ===============================================  ==============================================
``boomslang_dfe.odb``        routed database                                  copy of the final database
``boomslang_dfe.gds``        layout with cells and macros                     the flow's KLayout merge of the final DEF
``boomslang_dfe.lef``        abstract: 393.12 x 196.56 um, signal pins on M4  ``write_abstract_lef -bloat_occupied_layers``,
                             and M5, ``VDD`` and ``VSS`` as their M9 straps   then the notch is cut from the obstructions
``boomslang_dfe_slow.lib``   timing model at SS, 0.63 V, 100 C                ``write_timing_model``, ``func`` mode
``boomslang_dfe_fast.lib``   timing model at FF, 0.77 V, 0 C                  ``write_timing_model``, ``func`` mode
``boomslang_dfe.v``          gate netlist, without supply ports               ``write_verilog`` of the final database
``boomslang_dfe.spef``       extracted parasitics                             copy of the final stage's SPEF
``boomslang_dfe_func.sdc``   functional constraints as sign-off reads them    ``write_sdc`` after ``flow/constraints/func.sdc``
``boomslang_dfe_shift.sdc``  scan shift constraints                           ``write_sdc`` after ``flow/constraints/shift.sdc``
``pins.csv``                 every pin shape with direction, use, layer,      the abstract session, from the database
                             centre and size in um, and edge
===========================  ===============================================  ==============================================

Abstract:

- The kit's technology LEF has no overlap layer, so the macro is the bounding box. Below M8
  its obstructions cover only the L, and the notch is left open for the compression
  engine's cluster, which the chip places inside our bounding box. The M8 and M9
  obstructions cover the whole box, because our straps on both cross the notch.
- The supply pins are only the M9 straps (36 for ``VDD`` and 36 for ``VSS`` on route-10 and strip-14). The database
  also holds the M8 strap ends on the west and east edges and short M9 stubs at the die
  edge as supply pins, and the session leaves them out of the abstract and the pin list.

Timing models:

- The models time the ``func`` mode as sign-off does, with ``scan_en`` and ``test_mode``
  held at 0, so those two ports have no arcs. There is no shift-mode model.
- No port gets a driving cell in these sessions, because ``write_timing_model`` counts the
  driver's delay into the arcs and the integrator's tool adds its own. On route-5 at SS the
  SDC's BUFx4 on the clock ports moved the setup and hold arcs of most inputs by 28 to
  29 ps, and on the data inputs by a median of 7 ps and up to 30 ps, each time showing hold
  through the block as better than it is (views-2).
- Each model has the clock insertion range of ``clk_core`` and ``clk_reg``
  (``min_clock_tree_path`` and ``max_clock_tree_path``), setup and hold of every timed
  input, and clock-to-output tables over the load.
- ``write_timing_model`` gives the cell area of the netlist. The model takes the bounding
  box instead (77,272 um2), and ``VDD`` and ``VSS`` become pg_pins on the corner's voltage.
- Ports without arcs besides the test controls: ``dram_ar_addr[5:2]`` and
  ``dram_aw_addr[5:2]``, which are constant 0 because the block addresses beats 0 to 3 of
  a region only, and ``reg_wdata[31:28]``, which no register reads.
- The chip's tree must clock flops at our ports near the models' clock insertion, which is
  308.6 to 475.7 ps for ``clk_core`` at SS and 200.8 to 315.6 ps at FF on the base outline
  (route-10), and 333.3 to 438.4 ps at SS and 209.8 to 290.3 ps at FF on the strip outline
  (strip-14); ``clk_reg`` 78.4 to 96.5 ps and 77.4 to 98.1 ps at SS. A wrapper whose flops were
  clocked at the edge failed hold by up to 196.2 ps at SS on the base outline's inputs and
  227.5 ps on the strip outline's (the trial below).

Constraints:

- The project's SDCs take the port budgets from procedures of the sign-off installation
  (``at_mean_arrival``). The hand-off SDCs are written back by OpenSTA after the project's
  SDC is read on the final database, so each port delay names the register that stood for
  the mean clock arrival (``-reference_pin``), and they read no other file. The functional
  one holds ``scan_en`` and ``test_mode`` at 0, as sign-off does.
- Read back with only the kit's Liberty, our netlist and our SPEF, the functional SDC gave
  the setup slack and TNS of signoff-2 (views-1).
- ``make views-check`` reads both SDCs back in this way and times both models in the
  wrapper of views-1 (``tests/cases/views_wrapper.v``). ``make signoff`` runs it for each
  outline.

Pin list:

- The edge of a signal pin is the side of the die or the notch wall that its shape
  touches: ``south``, ``west``, ``north`` or ``notch wall``. Supply straps have the edge
  ``straps``. Rows run by edge, then along it.
- ``make compare-pins`` compares the base outline's list with the strip outline's. Every
  shape off the notch wall, supply straps included, must keep its edge, layer, centre and
  size, and every port must be present in both. The script prints each moved or missing pin
  and fails. ``make compare-pins-fault`` shows it failing on two short lists in
  ``tests/cases``.

Trial on the routed databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of both outlines are built from their final databases (base: route-10; strip:
strip-14), and ``make views-check`` passes on both. A small wrapper was timed on each outline's
abstract and both models, as an integrator would:

=========  ======  ================================================  ================================================
outline    corner  wrapper, propagated clocks (setup, hold, ps)      wrapper, ideal clocks (setup, hold, ps)
=========  ======  ================================================  ================================================
base       SS      253.7, -196.2                                     637.5, 113.6
base       FF      557.3, -161.4                                     804.8, 52.4
strip      SS      311.9, -227.5                                     631.3, 96.2
strip      FF      583.9, -170.4                                     793.0, 43.0
=========  ======  ================================================  ================================================

With propagated clocks the wrapper's own tree clocks its flops near the edge, far ahead of our
insertion, which is the hold miss that the bullet on clock insertion above describes; with
ideal clocks at the models' insertion every path passes. The functional SDC read back with
only the kit's Liberty, our netlist and our SPEF gives setup slack of +7.49 ps and hold slack
of +17.31 ps on the base outline (signoff-12 reads +7.5 ps of setup at SS), and +4.29 ps and
+21.06 ps on the strip outline (signoff-strip-12 reads +4.3 ps).

Known misses
------------

Neither outline is signed off; the open items with their figures stand in the README and in
``signoff/pending``. The figures below are those of RTL revision 3's layout, and the views in
this document were written from its final databases (route-10, strip-14). For integration they
mean:

- Base outline: every sign-off check passes; the goal of 1000 source beats per kcycle is not
  met (823.6, bench-8). Timing, hold, port budgets, slew and load pass at SS, TT and FF
  (signoff-12), with the port registers' clock arrivals within 39.7 ps of their mean at SS
  against 50, setup at SS by +7.5 ps and hold at FF by +4.3 ps.
- Strip outline: every sign-off check passes; the same beat goal is not met. Timing, hold,
  port budgets, slew and load pass at SS, TT and FF (signoff-strip-12), with the port
  registers' clock arrivals within 44.5 ps of their mean at SS, setup at SS by +4.3 ps and hold
  at FF by +6.0 ps (at an input port's path into the count unit).
- Hold inside the block is signed off on the block alone. The sign-off command's notes on
  closing (``signoff help closing``, ASAP7 at 20,000 cells and more) report hold inside a block
  4 to 6 ps worse in flat timing of a top than alone. No flat run of a chip was made here; the
  base outline's +4.3 ps at FF is within that range and the strip outline's +6.0 ps just
  above it, so a flat run may show hold misses inside the base outline that a hold ECO of the
  block would mend.
- Static IR drop, the block's whole share: 2.40% on VSS and 1.47% on VDD on the base outline
  (signoff-12), 2.25% and 1.51% on the strip outline (signoff-strip-12), from the assumed bump
  landings.
