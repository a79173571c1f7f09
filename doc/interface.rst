Boomslang-DFE interface
=======================

Boomslang-DFE compacts sparse 4 KB regions of one DDR5 channel. It takes lookups and
count updates from the mapping pipeline on the west edge, reads and writes regions
through the DRAM controller on the south edge, and trades regions and completions with
the compression engine on the notch wall. Software reaches it through the register port
on the north edge.

Every transfer on a valid/ready port happens at a rising clock edge where valid and ready
are both 1. Outside reset a sender keeps valid and its payload steady until the transfer.
Every output is driven directly from a flip-flop. The core reset clears the core's valid and
ready flip-flops at once. ``reg_ack`` changes only at ``clk_reg`` edges and lasts one whole
cycle, except that ``rst_reg_n`` clears it at once. Lookups, count updates, ownership, DRAM
and compression engine ports are in the ``clk_core`` domain, and the register port is in the
``clk_reg`` domain.

Clocks, resets and test
-----------------------

=============  =========  =====  ==========================================================
port           direction  width  meaning
=============  =========  =====  ==========================================================
clk_core       in         1      1.0 GHz, the DRAM controller's clock
clk_reg        in         1      100 MHz, asynchronous to ``clk_core``
rst_core_n     in         1      reset of the ``clk_core`` domain, active low
rst_reg_n      in         1      reset of the ``clk_reg`` domain, active low
test_mode      in         1      1 in scan test, where the reset synchronizers pass the raw
                                 reset. 0 in function
scan_en        in         1      scan shift enable
scan_in        in         32     scan chain inputs
scan_out       out        32     scan chain outputs
=============  =========  =====  ==========================================================

Both resets are asserted asynchronously and released through a two-flop synchronizer in
their own domain. ``rst_reg_n`` also passes through a synchronizer into ``clk_core``, and
``rst_core_n`` through one into ``clk_reg``.
Both clocks must run while either reset is asserted. In function mode ``test_mode`` and
``scan_en`` are 0.

DRAM controller, south edge
---------------------------

==============  =========  =====  =====================================================
port            direction  width  meaning
==============  =========  =====  =====================================================
dram_ar_valid   out        1      read request
dram_ar_ready   in         1
dram_ar_addr    out        34     beat address, DRAM byte address bits [39:6]
dram_ar_len     out        6      beats in the burst minus 1
dram_r_valid    in         1      read beat
dram_r_ready    out        1
dram_r_data     in         512    beat data
dram_r_err      in         1      uncorrectable error in this beat
dram_r_last     in         1      last beat of the burst
dram_aw_valid   out        1      write request
dram_aw_ready   in         1
dram_aw_addr    out        34     beat address, DRAM byte address bits [39:6]
dram_aw_len     out        6      beats in the burst minus 1
dram_w_valid    out        1      write beat
dram_w_ready    in         1
dram_w_data     out        512    beat data
dram_w_last     out        1      last beat of the burst
dram_b_valid    in         1      write response, one per burst
dram_b_ready    out        1
dram_b_err      in         1      the burst was not written
==============  =========  =====  =====================================================

The channels follow AXI with a single ID. Read beats return in request order, write data
follows the order of the write requests, and write responses return in request order. A
burst never leaves one region. The block may hold ``dram_r_ready`` and ``dram_b_ready``
low. The controller must accept a write request without waiting for its data, and write
data without waiting for its request.

Beat ``b`` of region ``r`` has the beat address ``{ZONE_BASE[15:0], r[11:0], b[5:0]}``.
The block issues these bursts:

=================================  =======  ==================  ==============================
burst                              channel  beats               when
=================================  =======  ==================  ==============================
source header                      read     0 to 2              after the acquire marker
source data                        read     3 to last           after the header merge, if the
                                                                source has a live line
destination data                   write    3 to 2 + N          at close, if N > 0
destination beat 0                 write    0                   after the data burst's response
source move map                    write    1 and 2             after the destination is durable
count write-back                   write    1 and 2             at the release of a destination
                                                                or of a kept source
header read at release             read     0                   at the release of a kept
                                                                source, or of a destination
                                                                whose beat 0 was not kept
=================================  =======  ==================  ==============================

The last data beat of a source is ``(first_free - 1) / 8``, rounded down, and ``N`` is the
number of data beats the destination holds. The header of the next source may be read
while the current source's data streams.

Mapping pipeline, west edge
---------------------------

================  =========  =====  ==================================================
port              direction  width  meaning
================  =========  =====  ==================================================
map_lkp_valid     in         1      lookup request
map_lkp_ready     out        1      1 except in core reset
map_lkp_region    in         12     region of the line
map_lkp_slot      in         7      slot of the line
map_rsp_valid     out        1      lookup response
map_rsp_hit       out        1      the line has moved
map_rsp_region    out        12     new region if hit, else the requested region
map_rsp_slot      out        7      new slot if hit, else the requested slot
map_cnt0_valid    in         1      count link 0
map_cnt0_ready    out        1      equal to ``map_cnt1_ready``
map_cnt0_region   in         12     region
map_cnt0_slot     in         7      slot, ignored for markers
map_cnt0_kind     in         2      0 increment, 1 decrement, 2 acquire marker,
                                    3 release marker
map_cnt1_valid    in         1      count link 1, the same as link 0
map_cnt1_ready    out        1
map_cnt1_region   in         12
map_cnt1_slot     in         7
map_cnt1_kind     in         2
map_own_valid     out        1      ownership message
map_own_ready     in         1
map_own_op        out        2      0 ACQUIRE, 1 RELEASE, 2 RELEASE_DONE
map_own_region    out        12     region
================  =========  =====  ==================================================

Lookups
~~~~~~~

A lookup accepted in cycle ``t`` is answered in cycle ``t + 4`` with ``map_rsp_valid``
high for that cycle. The response has no ready and is never delayed. It hits when the line
has moved and its source is visible, and then carries the line's new region and slot.
Otherwise it echoes the request with ``map_rsp_hit`` = 0. A source is visible from before
its MOVED completion until its entries retire after RELEASE_DONE. A slot whose line was
dropped, or a slot of any region that is not a visible source, gets hit = 0.

Count links
~~~~~~~~~~~

The two links are identical and either can carry any region. They advance in lockstep,
so their readies are always equal. An increment or decrement is applied by the block when
its region has an active context, and accepted and dropped otherwise. Counts are 8-bit and
wrap modulo 256. The mapping side never lets a count pass 255 or fall below 0.

A region is active from the acquire marker until its release marker. An update for that
region accepted in the marker's cycle on the other link is applied too. A destination is
active from its grant until its release marker.

The links take two updates a cycle. An update that cannot enter its bank's pipeline in its
cycle waits in a four-entry queue of that bank and is applied later, in order with the
bank's other updates. This happens when both links hit one bank, when another request has
waited 8 cycles for the bank, and when the update names a destination whose counts the
block has not yet cleared after its grant. Once its region's counts are cleared, the head
of a queue enters its bank's pipeline in every cycle that no request which has waited 8
cycles takes the bank (an internal operation, a commit or an add for a destination) and
the bank's queue of redirected updates has room for one more. A bank without internal operations
thus takes three pairs in consecutive cycles, each pair naming two slots of one region, with
the readies held high. Two updates to one slot in one cycle are applied as one change of the
count.

The readies are registered. A pair is what the two links transfer in one cycle, one or two
updates. The readies fall only when three accepted pairs wait inside the block
behind an update that can neither enter its bank nor join its queue. Outside reset the
readies are never low for more than 48 cycles in a row. While the mapping side names a
destination before the first ``MOVED`` into it, the updates wait for the clearing, and the
readies may then stay low for up to 96 cycles in a row.

Ownership
~~~~~~~~~

The block sends ``ACQUIRE(R)`` when it wants region R's header. The mapping side answers
with an acquire marker for R on one count link. Updates for R accepted before that marker
are in R's header in DRAM when the block reads it. From the marker until
``RELEASE_DONE(R)`` the mapping side writes none of beats 0 to 2 of R and reads only the
move map (beats 1 and 2), and only after the ``MOVED`` completion of R. A region
granted as a destination is owned by the block in the same way from the grant until
``RELEASE_DONE``.

The block sends ``RELEASE(R)`` when it is done with R. The mapping side answers with a
release marker for R. After the marker it sends no lookup and no update naming R until
``RELEASE_DONE(R)``. Markers may come at any latency. Messages for different regions may
interleave.

Compression engine, notch wall
------------------------------

=================  =========  =====  ===============================================
port               direction  width  meaning
=================  =========  =====  ===============================================
cmp_grant_valid    in         1      an empty region offered as a destination
cmp_grant_ready    out        1      high only when the block needs a destination
cmp_grant_region   in         12     region
cmp_done_valid     out        1      completion
cmp_done_ready     in         1
cmp_done_kind      out        2      0 MOVED, 1 FREED, 2 KEPT
cmp_done_region    out        12     source region
cmp_done_dest      out        12     destination region for MOVED, no meaning otherwise
cmp_ack_valid      in         1      the mapping table holds the moves of a source
cmp_ack_ready      out        1
cmp_ack_region     in         12     source region
=================  =========  =====  ===============================================

``MOVED(R, D)`` says that R's live lines now sit in D, which is durable, and that R's
move map is in DRAM. ``cmp_ack(R)`` answers it once the mapping table holds R's moves.
``FREED(R)`` returns R as empty. ``KEPT(R)`` says that R still holds lines after a read
error and that its header is valid again with the kept counts.

Register port, north edge
-------------------------

==========  =========  =====  ========================================================
port        direction  width  meaning
==========  =========  =====  ========================================================
reg_req     in         1      access request, a level held until ``reg_ack``
reg_we      in         1      1 write, 0 read
reg_addr    in         16     byte address
reg_wdata   in         32     write data
reg_ack     out        1      one-cycle pulse that ends the access
reg_rdata   out        32     read data, valid with ``reg_ack``
==========  =========  =====  ========================================================

The requester drops ``reg_req`` for at least one ``clk_reg`` cycle after each ack. A
register held in ``clk_reg`` is acknowledged within 3 ``clk_reg`` cycles of the request.
A core resource is acknowledged within 10 ``clk_reg`` cycles of its request or, for an access
that a core reset meets, within 26 ``clk_reg`` cycles of the end of that reset: the configuration
reaches the core within 16 of them, and the access is then served as outside a reset.

Registers
~~~~~~~~~

Unlisted bits read 0. Unmapped addresses read 0, ignore writes and are acknowledged within
3 ``clk_reg`` cycles. Every other byte address, unaligned ones included, is unmapped.
Counters are 32 bits and wrap.

=======  ===============  ======  ========  ==================================================
address  name             access  reset     meaning
=======  ===============  ======  ========  ==================================================
0x0000   CTRL             rw      0         [0] enable
0x0004   THRESHOLD        rw      128       [8:0] live granules. A region with at least one
                                            and fewer than this many is a candidate. A
                                            write stores bits [8:0] of the data, or 244
                                            where they are above 244
0x0008   ZONE_BASE        rw      0         [15:0] DRAM byte address bits [39:24] of the zone
0x000C   STATUS           ro      1         [0] idle, enable is 0 and no context is open
0x0010   MOVED            ro      0         MOVED completions
0x0014   FREED            ro      0         FREED completions
0x0018   KEPT             ro      0         KEPT completions
0x001C   READ_ERRORS      ro      0         read beats returned with ``dram_r_err``
0x0020   WRITE_ERRORS     ro      0         write responses with ``dram_b_err``
0x0024   PROTOCOL_ERRORS  ro      0         markers and acks that match no waiting context,
                                            one count each
0x0040   WINDOW_REGION    rw      0         [11:0] region seen through the window
0x0044   WINDOW_DATA      rw      none      live-count word of WINDOW_REGION. A write stores
                                            [15:0]
0x00FC   ID               ro      see text  0x44464531
=======  ===============  ======  ========  ==================================================

CTRL, THRESHOLD, ZONE_BASE, WINDOW_REGION and ID are held in ``clk_reg``. STATUS, the
counters and WINDOW_DATA are core resources, and their reset is that of the core. The live
counts are in SRAM and are not cleared by either reset.

The live-count word of a region holds its live granules in [8:0] and the
built-as-destination flag in [15]. Software writes the other bits as 0. The scanner skips
a region whose flag is set until the zone is loaded again through the window.

Changes of THRESHOLD reach the scanner at any point of its walk. A new ZONE_BASE reaches
the core only while STATUS.idle is 1, so the regions in flight keep their zone.

Region format
-------------

A region is 64 beats of 512 bits. Granule ``g`` (0 to 511) is bits
``[64*(g%8)+63 : 64*(g%8)]`` of beat ``g/8``. Byte ``b`` of a beat is bits
``[8b+7 : 8b]``.

=====  ===========  ================================================================
beat   bits         content
=====  ===========  ================================================================
0      [487:0]      line-start bitmap, bit ``i`` for granule ``24 + i``
0      [495:488]    line count, 0 to 128
0      [505:496]    first free granule, 24 to 512
0      [511:506]    0
1, 2   all          reference counts, slot ``s`` in byte ``s%64`` of beat ``1 + s/64``
3..63  all          line data from granule 24, in slot order
=====  ===========  ================================================================

A line runs from its start granule to the next start, or to the first free granule, and
is 1 to 8 granules long. Slot ``k`` is the ``k``-th line start. Lines never change, so a
moved copy equals its source. A region holds at most 128 lines and 488 granules.

After a source is moved, its beats 1 and 2 hold the move map. Byte ``s`` is
``8'h80 | new_slot`` for a moved slot and 0 for every other slot.

A destination is written in the same format. Its lines are those of its sources, in the
order of the sources' header reads, which need not be the order of their ACQUIREs, and each
source's lines in slot order, at slots 0, 1, 2 and so on.
Its first free granule is 24 plus the packed granules.

Evacuation
----------

1. The scanner queues region R when its live count is at least 1 and below THRESHOLD, its
   flag is clear, and R is neither queued nor open.
2. The block sends ``ACQUIRE(R)`` and waits for the acquire marker.
3. The block reads beats 0 to 2 of R, adds the updates applied since the marker, and takes
   the lines whose count is above 0 as live.
4. R joins the open destination when the destination's granules plus R's live granules
   are at most 488 and its lines plus R's live lines are at most 128. Otherwise the block
   closes the open destination and takes a new grant. Each source has one destination.
5. If R has a live line, the block reads its data beats in one burst. It takes each live
   line in slot order. A line whose count has reached 0 by then is dropped, and every other
   line gets the next slot of the destination. A source without a live line reads no data
   and joins the open destination all the same.
6. The destination closes when the next source does not fit, when CTRL.enable goes to 0,
   or after 512 cycles with no source in progress, even while candidates wait. A source is
   in progress from its ACQUIRE until it joins the destination at its header merge. The
   data beats of a closed destination are written, then its beat 0 after the data burst's
   response. The response to beat 0 makes the destination durable.
7. For each source of a durable destination the block writes the move map, waits for its
   response, claims a forwarding way of the source's parity (R[0], four ways each, waiting
   while none is free), makes the source visible to lookups, writes its live count as 0
   unless it keeps lines after a read error, writes the destination's live count as its
   packed granules with the flag set, and sends ``MOVED(R, D)``. A source with no moved
   line gets MOVED too.

Release and completion
~~~~~~~~~~~~~~~~~~~~~~

On ``cmp_ack(R)`` the block sends ``RELEASE(R)``. On the release marker it lets every
update for R already accepted finish, then sends ``RELEASE_DONE(R)``, retires R's
forwarding entries and sends ``FREED(R)``. The retirement starts only after the transfer of
``RELEASE_DONE(R)``, so ``FREED(R)`` or ``KEPT(R)`` always follows that transfer, whatever the
backpressure on ``map_own_ready``. R's context is freed when its FREED or KEPT is transferred.

A destination D is released after its last source to be released, in ack order. The block
sends ``RELEASE(D)``, finishes D's updates after the marker, writes D's final counts to
beats 1 and 2, and recounts D's live granules over the lines whose count is above 0. It
writes that figure as D's live count with the flag set and sends ``RELEASE_DONE(D)``. D gets
no completion, and its context is freed when ``RELEASE_DONE(D)`` is transferred.

The recount takes D's start bitmap and first free granule from a copy of beat 0 that the
block keeps from D's close to its release. The block keeps four such copies. A destination
that closes while all four are taken has its beat 0 read back from DRAM at release, in
place of the copy.

Read errors
~~~~~~~~~~~

A data beat with ``dram_r_err`` keeps in place the line holding the errored granules and
every later line of that source. Lines before it are moved or dropped as usual. The
remaining beats of the burst are taken and discarded. The source completes with MOVED, its
move map listing only the slots below the first kept one. After the ack and the release
marker, the block writes beats 1 and 2 of the source with the final counts of the kept
slots and 0 for all other slots, recounts the source's live granules from its beat 0 and
those counts, writes that live count with the flag set, and sends ``RELEASE_DONE(R)`` and
then ``KEPT(R)`` in place of FREED. Until that write the source's live count keeps its old
value.

A header beat with ``dram_r_err`` keeps every line of the source in place. The source
reads no data and completes as above with no moved slot. The counts written back are the
header's counts as read plus the updates applied while the block owned it.

When a destination's beat 0 is read back at release and returns ``dram_r_err``, D's live
count is written as its packed granules with the flag set. When the read of a kept source's
beat 0 at release returns ``dram_r_err``, its live count is written as the number of its kept
lines whose count is above 0, one granule for each, with the flag set. READ_ERRORS counts every
errored beat.

Disable and zone switch
~~~~~~~~~~~~~~~~~~~~~~~

When CTRL.enable goes to 0 the block acquires no new source and drops its queued
candidates. The open destination closes and drains partly filled, and every source in
flight completes. STATUS.idle reads 1 once enable is 0 and no context is open. Setting
enable again before that admits new sources at once. A write of CTRL, THRESHOLD or
ZONE_BASE reaches the core within 16 ``clk_reg`` cycles of its acknowledge, or of the end of
a core reset if that is later. Sources admitted before a disable reaches the core still send
ACQUIRE and complete.

A zone switch is a disable, a wait for STATUS.idle, a save and load of the 4,096 live-count
words through the window, a write of ZONE_BASE, and an enable.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Count update and the commit of its slot, 1, 2 or 3 cycles apart
     - The update is applied exactly once. If it enters the count pipeline before the commit reads the count, it is in that count, and a decrement to 0 cancels the move. If it enters after, it goes to the line's destination slot, or is dropped when the line was dropped. Which side of the commit an update falls on is free. The count at the line's final place equals its header count plus every update applied from the acquire marker to the release marker.
   * - Lookup in the cycle a source becomes visible
     - Free. A lookup accepted at or after the cycle in which ``cmp_done_valid`` rises with ``MOVED(R, D)`` hits for every moved slot of R. An earlier one may hit or miss. Both answers are valid, because the old copy stays readable until ``FREED(R)``.
   * - Lookup naming R after ``RELEASE_DONE(R)``
     - Free until ``FREED(R)``, which is sent after R's entries have retired. From then on it misses.
   * - Lookups in every cycle while other sources complete
     - Every lookup is answered as usual, and the other sources still reach ``MOVED``. Each moved line's forwarding entry takes at most one cycle longer to write, whichever region, parity and way the lookups name.
   * - Count update naming a destination in the cycles after its grant
     - Applied, after the block has cleared the destination's counts. The update waits inside the block until then.
   * - Both count links into one bank
     - Both updates are applied. The second waits in the bank's update queue, and the links stall only while that queue is full.
   * - Marker and update for one region in one cycle
     - The update on the other link is applied, for an acquire marker and for a release marker alike.
   * - Two acquire markers for one region in one cycle
     - One takes effect. The other counts in PROTOCOL_ERRORS.
   * - Marker that matches no waiting context
     - Accepted, ignored and counted in PROTOCOL_ERRORS. A context waits for its acquire or release marker from the cycle after the transfer of its ACQUIRE or RELEASE. A marker that waits in the block behind stalled updates is matched in the cycle in which it leaves them.
   * - Protocol errors in one cycle
     - Each counts, also when stray markers on both links and a stray ack arrive together.
   * - Two updates to one slot in one cycle
     - Both are applied, in either order.
   * - Read error in the middle of a source
     - The slots below the first kept slot are moved or dropped, and the rest stay in place, as described under Read errors.
   * - Write error
     - Counted in WRITE_ERRORS. The block treats the burst as written and does not retry it.
   * - Ack for a region that is not waiting
     - Accepted, ignored and counted in PROTOCOL_ERRORS. A source waits for its ack from the cycle after its MOVED transfer, so an ack taken earlier, or in the edge of that transfer, counts.
   * - Window write and a live-count write by the block
     - Each is an atomic read-modify-write of one 16-bit word. For two regions both take effect. For one region the order is free and the later one stays. Software may read the window at any time, and a read returns the word before or after a live-count write that meets it. WINDOW_DATA is written only while STATUS.idle is 1.
   * - Register access during a core reset
     - CTRL, THRESHOLD, ZONE_BASE, WINDOW_REGION, ID and unmapped addresses are acknowledged as usual. STATUS, the counters and WINDOW_DATA are acknowledged after the core reset ends and the core has taken CTRL, THRESHOLD and ZONE_BASE as last written, with the values after the reset. An access that the core acknowledged before the reset may still end at one of the first three ``clk_reg`` edges after ``rst_core_n`` falls, with the values from before the reset. A WINDOW_DATA write that the core had taken before the reset may be performed twice.
   * - Counter read and a count in one cycle
     - Free. The read returns the value before or after the count.

Resets
------

Each reset clears its own domain only.

``rst_core_n`` resets the whole ``clk_core`` domain of the channel, and the DRAM
controller, the mapping pipeline's ownership state and the compression engine's grants
are reset with it. Every context, count in flight, forwarding entry and queued candidate is
dropped, and the core counters return to 0. While it is asserted every core valid and ready output is 0 and
no core port accepts a transfer. ``map_lkp_ready``, both count-link readies and
``cmp_ack_ready`` rise by the fifth ``clk_core`` edge after ``rst_core_n`` rises, and the first
cycle with ready at 1 accepts a transfer. The live
counts in SRAM are kept. After the reset the core acts on the values of CTRL, THRESHOLD and
ZONE_BASE written last, also those written during the reset, so with CTRL.enable at 1 the
scanner resumes on the live counts, and with CTRL.enable at 0 no source is acquired.

``rst_reg_n`` resets CTRL, THRESHOLD, ZONE_BASE, WINDOW_REGION and the register port.
While it is asserted ``reg_ack`` is 0 and the core sees the block disabled, so it finishes
the sources in flight and opens none. Because CTRL.enable resets to 0, it stays disabled
after the reset ends. An access in progress when the reset asserts is abandoned, and a core
write it carried may or may not take effect. A request present after the reset ends is
served once, from the fifth ``clk_reg`` cycle after ``rst_reg_n`` rises.

Both resets together reset everything but the live counts in SRAM.

=============  =====================================================================
reset          minimum assertion
=============  =====================================================================
rst_core_n     40 ``clk_core`` cycles and 4 ``clk_reg`` cycles
rst_reg_n      4 ``clk_reg`` cycles and 40 ``clk_core`` cycles
=============  =====================================================================

Each length covers both synchronizers of the domain crossing and one handshake in flight
on it, so either reset alone, at any cycle of a transfer between the clocks, leaves no hung
access and no stale ack.
