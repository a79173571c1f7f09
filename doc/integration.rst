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

The block uses M1 to M7 for signals and its own grid up to M7. Its M8 and M9 straps follow
the chip's pitch and join the chip's straps, which carry the supply (VDD and VSS). The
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

Only the ``cmp_`` pins move. They keep their order, layer and y positions on the new wall,
and only their x changes. The pin list of the second outline gives their new positions to
the compression engine's team, and the kept-pin comparison shows that no other pin moved.
