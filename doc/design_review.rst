Design review
=============

The plan was reviewed three times against the requirements. Rows R1 to R15 are the faults
found in the architecture plan, rows S1 to S5 those found in the second review, and rows
T1 to T12 those found in the review of the changes made at RTL freeze (count-unit internal
operations, the beat-path registers, the scanner, the port enables, the clock budget and the
feed points). Each fix is in the plan and the interface specification, and rows marked open
are listed with the project's open items.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A destination with two sources was released on the first source's ack, so the redirected updates of the second source found no context and were dropped.
     - high
     - The destination is released after its last source. The context table counts the sources of each destination.
     - +test=two_sources
   * - R2
     - A destination's counts were written back after its release marker while the mapping side was already updating its header, and one update was lost.
     - high
     - Two-phase release. The marker stops updates, the block drains its pipelines, writes beats 1 and 2, waits for the response and only then sends RELEASE_DONE.
     - ``make model``, +test=two_sources, and the mapping model's header ownership check in every run
   * - R3
     - A freed source still read 45% live in the scanner and was evacuated again, its move map read as counts of 128 to 255. Empty regions and released destinations were queued as well.
     - high
     - The block writes the live counts at durability and at release. The scanner skips regions with a count of 0, queued, open or flagged.
     - +test=workload, which fails on a region evacuated twice in a zone pass
   * - R4
     - A commit wrote the destination's count into a bank that the other lane wrote in the same cycle, but the two-port macro has one write port.
     - high
     - The destination count is an add through the destination bank's queue into a word zeroed at the grant, so each bank has one writer.
     - ``make model``, +test=commit_race
   * - R5
     - An increment one cycle behind a commit read the bypassed redirect (0xA5) as a count and made it 0xA6, a redirect to another line.
     - high
     - The commit pointer and a committing-slot flag advance as the commit enters, and followers to that slot take the redirect path.
     - ``make model``, +test=commit_race
   * - R6
     - A disable for a zone switch left a partly filled destination that never drained, so its sources were never released.
     - high
     - A disable closes the open destination, which drains partly filled. STATUS.idle reports when every context is released.
     - +test=zone_switch
   * - R7
     - After a read error a kept line with a count of 131 (0x83) read as moved to slot 3, and updates to kept lines were never written back.
     - high
     - The move map holds a redirect only for moved slots and 0 elsewhere. A kept source's final counts are written back before KEPT.
     - +test=read_error
   * - R8
     - A core reset alone in mid-traffic lost counts held only in the banks, and the DRAM controller returned beats of an old read into a new one.
     - high
     - ``rst_core_n`` resets the whole ``clk_core`` domain of the channel with the neighbors' channel and ownership state. Every core port holds ready low in reset.
     - +test=reset_core, +test=reset_reg, +test=reset_both
   * - R9
     - With one lane per region parity, two updates for even regions in one cycle were serialized and the block took 1.5 updates a cycle.
     - medium
     - Either link carries any region, with one pipeline per bank. An update that loses its bank waits in a four-entry queue of that bank, so the links do not stall.
     - +test=workload (``updates_per_kcycle``)
   * - R10
     - A hashed 4-way index overflowed with eight sources waiting for acks, which blocked a commit or lost a redirect.
     - high
     - Sets are indexed by parity and slot, and each visible source owns one of the four ways of its parity.
     - +test=slow_ack, with an assertion that no insert finds its entry valid
   * - R11
     - The goal of 800 beats per thousand cycles fell short of one beat a cycle.
     - medium
     - The goal is 1,000 beats per thousand cycles. The size target is met through ``RT_ENTRIES``.
     - +test=workload and the sign-off goals
   * - R12
     - The single-port build buffer without a write mask took a read and a write for each line and shared its port with the drain, which capped reads at 0.34 beats a cycle.
     - medium
     - Lines gather in a staging row and only full rows are written. THRESHOLD is capped at 244 granules.
     - +test=threshold_cap
   * - R13
     - Eight macros at the west end of the south bar drew 3.1 W/mm2, an estimated 5.4% IR drop with point feeds.
     - medium
     - Forwarding macros moved to the north arm and the live-count macros split. The feed is at bump landings on M9, and the drop is estimated from placed power.
     - IR estimate at the first placement, then the ``ir`` check on the first routed database
   * - R14
     - External updates to one bank every cycle starved commits and redirects until the reissue queue overflowed.
     - high
     - An internal operation that has waited 8 cycles takes the bank. The losing update waits in the bank's update queue.
     - +test=bank_stress, with an assertion on the wait bound
   * - R15
     - At a 60% threshold, or with sources of many short lines, destinations closed below the threshold and were evacuated again without end.
     - high
     - THRESHOLD is capped at 244 granules. A region built as a destination is flagged and skipped until the zone is loaded again.
     - +test=sparse, +test=threshold_cap
   * - S1
     - Eight sparse sources did not fill a destination while every forwarding way was owned by a source waiting for durability, so evacuation hung.
     - high
     - Fixed in the plan. Ways are claimed only at durability, and 512 idle cycles close an open destination.
     - +test=sparse
   * - S2
     - After a read error a kept line with a count of 128 or more was taken for a redirect.
     - high
     - Fixed in the plan. The commit pointer stops at the first affected slot, and only fields below it are redirects.
     - +test=read_error
   * - S3
     - The header did not give the length of the last line of a part-filled region.
     - high
     - Fixed in the plan. Beat 0 bits [505:496] hold the first free granule.
     - +test=zone_switch, +test=sparse
   * - S4
     - A source held a forwarding way from admission to retirement, so eight ways limited evacuation throughput.
     - medium
     - Fixed in the plan. A way is held only from durability to retirement, and the bench runs the throughput workload at an acknowledge latency of 2,000 cycles. At that latency eight ways still bound reads to about 0.26 beats a cycle (specification and plan, section Bandwidth), so the goal is measured by the workload run.
     - +test=slow_ack
   * - S5
     - Lines that died in an open destination were never taken off its live count.
     - medium
     - Fixed in the plan. At release the destination's live count is recounted from its beat 0 and final counts.
     - +test=two_sources, which reads the live count through the window
   * - T1
     - The workload moves 779 source beats per kcycle (814.4 after the beat-path changes), below one beat a cycle and below the 800 that a DDR5-6400 channel needs. Commits wait for their bank behind internal operations and adds.
     - high
     - Open. At 8 race-tracker entries every source is kept off its destination's bank, a line's commit is offered in the cycle its last granule arrives, and a released destination's beat 0 stays on chip. The workload gave 841.5 on the evacuator alone (run throughput-1) and gives 837.2 on the merged RTL revision 2, with 821.1 to 843.3 over seeds 1 to 8 (run bench-6). A line stays 7.8 cycles against the 5 that 8 entries need, 4.6 of them in the count unit between a commit's entry and its result. The figure stands in the goals of the sign-off run.
     - +test=workload (``bench_beats_per_kcycle``), ``make bench-probe`` for the tracker occupancy and commit waits
   * - T2
     - The floorplan table still gave the first outline (cells of about 8,000 um2, H = 155 um), while the scan netlist alone needs over 14,500 um2 of cells.
     - high
     - Fixed in the plan. The table gives the outline that the flow builds from the frozen netlist, H = 198.72 um from 19,753 um2 of cells, and the floorplan check holds the netlist to it.
     - ``make check`` (utilization and cell-area drift)
   * - T3
     - Feed points over the notch fed the block through straps that the L does not own, and the second outline would take landings in the strip.
     - high
     - Fixed in the plan and the sign-off configuration. Only landings over the L count (28 VDD, 26 VSS), and the second outline drops those over the strip.
     - the ``ir`` check of the sign-off run
   * - T4
     - The plan does not say that ACQUIRE waits for the source's ZERO, nor that commits into a destination wait for its ZERO. A link update to a slot not yet zeroed would be lost.
     - medium
     - Fixed in the RTL. ACQUIRE leaves only after the source's ZERO result, and a destination takes its first source only after its own. A link update of a context whose ZERO has not yet written its last word parks in its bank's update queue until it has, and the zeroing of that bank is served ahead of the links meanwhile. Before the fix seed 14 read 255 at destination 1081 slot 127, expected 0. On the merged RTL revision 2 every count of seeds 1 to 60 is right, but 24 seeds, seed 14 among them, send fewer pairs into fresh destinations than the test asks for, so they stand as listed misses (run bench-6).
     - +test=fresh_destination (seed 14 in the run list), +test=bank_stress (a destination ZERO behind merges on a hammered bank, with early commits), every run for the source order
   * - T5
     - The wait limit of 8 cycles names internal operations, and the plan does not say whether commits and adds age, nor the worst-case commit rate under a bank kept busy by the links.
     - medium
     - Fixed in the plan and the RTL. Every request ages, commits and adds included, and the plan derives the worst case from the arbitration: a commit on a bank that the links take every cycle enters by the 13th cycle of its request. A parked update that waits for reissue-queue room ages as well, and once aged it keeps commits off its bank. Before the fix bank_stress (seed 20) held the link readies low for 67 cycles. On the merged RTL revision 2 seeds 1 to 60 of bank_stress pass, the longest low run being 38 cycles against 48, and none hangs in the every-bank phase (run bench-6).
     - every bench run, which fails when the readies stay low longer than the interface allows; ``make model`` (``mutant-t5``)
   * - T6
     - Internal-operation results returning in issue order would give a read's result to an earlier merge on a busier bank.
     - medium
     - No change. A ZERO result carries its context and is routed by it, and other results return in issue order. ZEROs are passed routinely: in +test=bank_stress (seed 6) 28 of 87 ZEROs finish after a later operation, 12 of them after more than 40 cycles on a bank held by the links. +test=fresh_destination does this at every grant. Routing the ZERO result by issue order fails every run.
     - every bench run, +test=bank_stress; +test=fresh_destination
   * - T7
     - A scanner read of a region just before the block writes its live count queued a stale candidate, which could be acquired again after it was freed.
     - medium
     - Fixed in the RTL. A live-count write clears the region's pending candidate bit.
     - +test=commit_race, which failed on seed 3 before the fix
   * - T8
     - ``reg_ack`` might stay high for a ``clk_reg`` cycle after ``rst_reg_n`` falls.
     - medium
     - No change. The register block clears ``reg_ack`` with its synchronizer output, which asserts asynchronously (a mask until RTL revision 2, a clear of the ``reg_ack`` flop since).
     - +test=reset_reg, +test=reset_both
   * - T9
     - A partly filled source needs more build-buffer accesses than beats read, so it streams below one beat a cycle.
     - medium
     - Accepted. The lower rate of sparse sources is part of the workload figure.
     - +test=workload, +test=sparse
   * - T10
     - Two updates to one slot in one cycle are applied as one change in the interface, while the plan parks the second, so an aged commit between them could drop a line.
     - medium
     - No change. The link stage sends a same-slot pair as one operation of +2, -2 or nothing, as the interface states, so a commit cannot fall between its halves. +test=bank_stress chases the first and last line of 16 sources with pairs that take a count of 1 down and up while fillers keep the bank busy. A link stage that splits the pair loses 5 of those 32 lines.
     - +test=bank_stress (same-slot pairs)
   * - T11
     - The timing budget table leaves out the clock skew and the derate on the clock paths.
     - medium
     - The sign-off timing check includes both, at every corner, so the table is an estimate and the sign-off figure decides.
     - sign-off ``timing`` check
   * - T12
     - The three port-enable flops could be merged by synthesis, and the clock gate is RVT although the plan named LVT for clock cells.
     - low
     - The three flops were written in different forms and stayed separate in the netlist. RTL revision 2 removes them, because each port flop is now cleared by the synchronizer itself, and the flops that synthesis would merge (the five unit reset copies, the write-response and acknowledge readies) carry a keep attribute. The plan names the kit's RVT clock gate as the exception.
     - generic synthesis of the RTL, five reset copies and two ready flops present (rtl-timing-1)
