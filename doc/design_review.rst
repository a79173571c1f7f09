Design review
=============

The plan was reviewed four times against the requirements. Rows R1 to R15 are the faults
found in the architecture plan, rows S1 to S5 those found in the second review, and rows
T1 to T12 those found in the review of the changes made at RTL freeze (count-unit internal
operations, the beat-path registers, the scanner, the port enables, the clock budget and the
feed points). Each fix is in the plan and the interface specification, and rows marked open
are listed with the project's open items.

RTL revision 2 was reviewed by a reviewer who was given only the requirements, the revised
plan and the interface specification. Rows U1 to U12 are the faults found there. Rows U13
to U17 are the budgets behind revision 2, each recomputed against the run that measures it.
Rows that name route-6, eco-4, signoff-3 or signoff-4 rest on the flow and sign-off runs of
the revised netlist.

RTL revision 3 mends defects seen at the ports and changes three parts of the plan: the
forwarding table keeps two copies of every entry, an open destination closes after its idle
time even while candidates wait, and every use of a reset as data goes through a registered
copy. It was reviewed in the same way. Rows V1 to V7 are the faults found there.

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
     - Open. At 8 race-tracker entries every source is kept off its destination's bank, a line's commit is offered in the cycle its last granule arrives, and a released destination's beat 0 stays on chip. The workload gave 841.5 on the evacuator alone (run throughput-1) and gave 837.2 on the merged RTL revision 2, with 821.1 to 843.3 over seeds 1 to 8 (run bench-6), gave 828.0 with the four kept headers of revision 2 (run bench-7), and gives 823.6 on revision 3, 822.9 to 833.3 over seeds 1 to 6 at 0.800 to 0.815 live lines per data beat at the header merge (run bench-8). A line stays 8.1 cycles, 4.7 of them waiting for its commit result (bench-8). That is within the 10 cycles that 8 entries allow at 0.8 lines a cycle, but line starts come in bursts (row U3). The figure stands in the goals of the sign-off run.
     - +test=workload (``bench_beats_per_kcycle``, ``bench_live_lines_per_data_beat``), ``make bench-rate`` for the spread over seeds, ``make bench-rate-floor`` (each of seeds 1 to 6 at 812 or more, in CI; bench-11), ``make bench-probe`` for the tracker occupancy and commit waits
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
   * - U1
     - A commit add could reach a destination before its ZERO and be cleared by it, because the plan said the add goes into a word zeroed at the grant while the ZERO may wait behind merges.
     - high
     - No change to the RTL. A destination takes its first source only after its ZERO result (row T4), so no commit add for it exists before that. A link update of a context that is not cleared parks and asks for its bank only once the flag is set. The plan now says so.
     - +test=destination_zero (seed 13 in the run list). On seeds 1 to 10 every run passes, and in each one 82 to 84 increments reach 14 of 14 destinations within 16 cycles of the grant. ``make destination-zero-probe`` finds 1 to 4 of the 14 destination ZEROs held 8 cycles or more at the operation port (up to 37 cycles) while a counted source waits for them, on 9 of the 10 seeds (seed 9 holds one for 5 cycles), and 4 on seed 13. ``make destination-zero-fault`` gives an evacuator that places the source at the grant, which fails seeds 2, 3, 5, 6, 9, 10 and 13. A Murphi model of ZERO as 16 word writes is open.
   * - U2
     - The revised power grid is not shown to meet 3%. The estimate table predicts about 0.3% where the first routed database measured 7.3% and 9.9%, the first VSS landing row lies at y = 43.2 um above the count macros, and cell power and the chip's share are left out.
     - high
     - Open. The M8 and M9 straps and the macro straps were revised (plan, section Power grid and IR drop). The chip's share of the drop is not yet set.
     - The ``ir`` check with placed cell and macro power on the workload: 2.40% on VSS and 1.47% on VDD on the base outline (route-10, signoff-12), 2.25% and 1.51% on the strip outline (strip-14, signoff-strip-12), against 3%. The chip's share of the drop is still not set.
   * - U3
     - The tracker sizing used Little's law wrongly. 8 entries at 0.8 lines a cycle allow a mean residency of 10 cycles, not 5. The beats refused come from bursts of line starts, and 8 entries at 7.8 cycles with one commit a cycle cap the rate near one line a cycle, so sources of short lines (under about 2.8 granules a live line) fall below 0.8 beats a cycle.
     - high
     - Open. The plan's arithmetic is corrected. The tracker moves about 0.65 lines a cycle at every line length, so sources of short lines stream well below the goal.
     - +test=workload with ``+max_length`` set by hand in the probe build (bench-8): 823.6 beats per kcycle at 4.5 granules a line, 306.9 at 2 and 212.5 at 1, with beats refused in 18%, 55% and 67% of the cycles.
   * - U4
     - The 48- and 96-cycle ready-low limits are only observed. The wait for a fresh destination depends on when its ZERO leaves the operation port, which may queue behind write-back reads that need the DRAM write channel, and the interface does not bound the controller's throttling. No proof shows that no operation ahead of a ZERO waits on a link marker.
     - high
     - Open. The plan states that both figures are observed with a margin. Issuing the ZERO at the grant ahead of every other operation would bound the wait.
     - Every bench run fails when the readies stay low past the limit. bank_stress and fresh_destination stayed at 38 and 39 cycles over seeds 1 to 60 (bench-6), and destination_zero at 24 to 49 against 96 over seeds 1 to 10 (bench-7). With ``dram_w_ready`` throttled to 25% and 5% of the cycles, destination_zero and fresh_destination stayed at 50 cycles or less (bench-7), but no run showed a ZERO held by a write-back. Open: a Murphi bounded-response property.
   * - U5
     - The interface let the head of a bank's update queue enter in every cycle that no internal operation takes the bank, but aged commits and reissued adds also take it.
     - medium
     - The interface rule now names every request that has waited 8 cycles and the reissue-queue room, as the plan's arbitration does.
     - Open: a per-cycle checker of the corrected rule in bank_stress. The queue and its room are not visible at the ports, so the bench checks only the ready-low limit.
   * - U6
     - The end of a tracker entry's life was not defined against the packer. If an entry were freed at its commit result while the build ring is full, a moved line would be overwritten.
     - medium
     - No change to the RTL. The head entry of a live line is freed only when the packer's skid register takes the line, and the plan now says so.
     - ``make proofs`` (tracker_gate: no gate opens on the head entry while its line is offered). Open: a run with the ring full (write-back in progress, ``dram_w_ready`` low) and beats of eight 1-granule lines, with a data compare at the destination.
   * - U7
     - A commit offered in the cycle its last granule arrives must be blocked by a read error on that beat, and the offer crosses about 150 um in one cycle.
     - medium
     - No change. A line completes only on a beat taken without an error, so the same-cycle offer never names an errored line.
     - +test=read_error, whose error beats end a live line on 2 to 5 of 15 sources and hold a whole one on 4 to 8 (seeds 1 to 10, bench-7). A tracker copy that completes lines on an errored beat fails seeds 4, 1 and 2. The setup check of signoff-4 passes at SS, TT and FF in both modes, commit offer and result paths included, after the ECO stage's threshold swap (eco-4).
   * - U8
     - The timing budget leaves out clock skew and OCV, and the macro read figure is not an SS figure.
     - medium
     - As row T11, the budget table is an estimate and the sign-off timing check decides.
     - The ``slack`` check of signoff-12 and signoff-strip-12 (propagated clocks, 5% OCV, SS, TT and FF, both modes): setup and hold pass at every corner on both outlines (setup +7.5 and +4.3 ps at SS, hold +4.3 and +6.0 ps at FF), and the ``clocks`` check's port-register spread passes at 39.7 and 44.5 ps at SS against 50. ``scripts/clock_report.tcl`` reads 210.2 ps of skew over register and macro clock pins at SS on the base outline (signoff-12) and 147.7 ps on the strip outline (strip-14), against the plan's 80 ps. Open for the skew.
   * - U9
     - The bench lacks reset cases that the requirements ask for: each reset alone from a random start state in every cycle of a crossing, with an access in the first cycle after each reset ends. The 4-cycle ready rise has no stated margin, and the beat-0 read-back returning ``dram_r_err`` is not tested.
     - medium
     - Done in the bench: the reset tests sweep each reset over a register transfer, ``make bench-resets`` runs them again with each release at a random phase of both clocks, and a kept source's read-back of beat 0 returns ``dram_r_err``.
     - +test=reset_core, +test=reset_reg and +test=reset_both each place their reset at minimum length in every clk_core cycle of a window write, every 1, 5 and 3 cycles (``sweep_transfer``), read the word back after each, and raise a valid in the first cycle after a core reset; each reset asserts at a random phase (0.21 to 0.61 ns after a time step) and is released 0.23 ns after its last counted edge, and +test=reset_both runs from random register contents (``+verilator+rand+reset+2`` in its run) with the scanner macros random. +test=read_error with then=kept_beat0_error returns ``dram_r_err`` on the release read of beat 0 for six kept sources. ``make bench-resets`` runs the three reset tests with ``+release_phase``, which releases each reset a further 0 to 9.99 ns after its last counted edge, over seeds 1 to 8 (reset_core and reset_both from random register contents): 24 of 24 pass; ``make bench-resets-fault`` shows them failing on a design whose reset synchronizers never raise their registered copy. These runs stand outside the sign-off's run list, so gate-level simulation does not repeat them.
   * - U10
     - Full scan is not met. The 12 core valid and ready port flops and ``reg_ack`` are plain flops with an asynchronous clear.
     - medium
     - The exception is recorded with its reason: the kit has no scan flip-flop with an asynchronous reset, so these flops and the reset synchronizer stages stay plain (plan, section Clocks and scan). No observe flops are added, so a stuck fault on them is not seen by scan.
     - ``scripts/nonscan_flops.py`` in ``make own-checks`` holds the plain flip-flops of the final netlist to ``scripts/nonscan_flops.txt``: 21 on both outlines (8 synchronizer stages, 12 port flops, ``reg_ack``) beside 26,117 scan flip-flops (route-10, strip-12, strip-14); ``make nonscan-fault`` (in CI) shows it failing on an unlisted plain flop and on a missing listed one. ``make scan-shift`` shifts every chain.
   * - U11
     - The outline was sized from the cell area before scan insertion.
     - low
     - Open. The outline uses the 19,307 um2 of synthesis with the scan flops at plain size (plan, section Floorplan).
     - ``make check`` in CI, which judges the placed database after the swap to scan flops. On route-10 (RTL revision 3) the outline starts at 50.5% of the L from synthesis' area, and sign-off reads 23,637 um2 of cells in the final database, 44.3% of the core (signoff-12).
   * - U12
     - The Pins table sums to 1,431 pins, 1,375 of them kept, but the comparison of strip-1 reports 1,377 kept pins.
     - low
     - No change. The top module has 1,431 signal port bits, 56 of them ``cmp_``, as the table gives, and the comparison also holds the VDD and VSS straps as pins, which makes the two more.
     - Port bits of the RTL counted from Verilator's port list (bench-7), ``make compare-pins`` (strip-14: 1,377 kept pins, the 1,375 kept port bits and the VDD and VSS straps). ``make interface-pins`` (``scripts/interface_pins.py``) holds each outline's pin list to the interface specification's port tables by name and direction: 67 ports, 1,431 bits, 1,375 of them kept and 56 ``cmp_``, and no other signal pin, on the final views of route-10 and strip-14; ``make interface-pins-fault`` shows it failing on a missing, a turned and an added pin.
   * - U13
     - At a residency of 8 cycles, 8 entries are too few in about 16% of the beats.
     - budget
     - Accepted. It is part of the workload figure (row T1).
     - ``make bench-probe``: the tracker refused a beat in 1,751 of 10,000 cycles, occupancy mean 5.16 and peak 8, residency 8.06 cycles (bench-8).
   * - U14
     - Commits served ahead of internal operations first gave 738 beats per kcycle, because the next source's merge waited.
     - budget
     - Internal operations go ahead of commits, and an aged commit enters by the 13th cycle of its request.
     - +test=workload and ``make bench-probe`` (commit wait mean 4.68, longest 33 cycles, bench-8). +test=bank_stress exercises the aged commit but does not measure its wait.
   * - U15
     - A source on its destination's bank and the beat-0 read-back cap the rate near 964 beats per kcycle.
     - budget
     - Allocation keeps a source off its destination's bank, and closed destinations keep their beat 0 on chip.
     - ``make bench-probe``: 0 of 132 sources on their destination's bank and no beat-0 read-back with eight kept headers (throughput-1). With the four kept headers, 1 of 129 sources shares its destination's bank and the workload reads 10 destination beats back, at 823.6 beats per kcycle (bench-8).
   * - U16
     - The frozen outline would start the 8-entry netlist below the specification's 50%.
     - budget
     - The outline is sized from revision 2's 19,307 um2 of cells, H = 196.56 um and 50.3%.
     - From the outline formula, the frozen box (H = 198.72 um, L of 59,234 um2) holds the 29,161 um2 of cells and macros at 49.2%. ``make check`` holds the placed utilization.
   * - U17
     - An LVT base makes each hold buffer about 16% faster at FF, so more buffers are needed for the same hold delay.
     - budget
     - Hold buffers and delay cells may stay RVT (plan, section Timing budget), and the hold margin of the repair went from 20 to 10 ps.
     - Hold buffers: 16,368 on the RVT-heavy netlist at a 15 ps margin (place-8), 28,273 on the LVT trial at 20 ps (place-9), and 9,754 on the revised netlist at 10 ps after the clock tree (route-6). The speed of one buffer was not measured.
   * - V1
     - Nothing stated when a forwarding entry's valid bit is set. If a visible source's entry were marked valid at its first copy, a lookup that read the pair's other macro in that cycle would compare a stale half word and could redirect to a wrong line.
     - low
     - The valid bit is set in the cycle of the insert's last copy, and a lookup samples it in its read cycle. The plan, section Lookup pipeline, says so.
     - +test=busy_way (lookups every cycle on a visible source's moved slots while another source inserts on the same way number), run bench-8
   * - V2
     - The interface row for lookups in every cycle while other sources complete had no run in the verification table.
     - low
     - The busy_way run, chained after bank_stress, is in the table.
     - +test=bank_stress +then=busy_way
   * - V3
     - When 30 sparse sources of one destination hold every source context, the block idles 512 cycles before the destination closes.
     - low
     - No change. The cost is stated in the plan, section Evacuation. The workload never meets it, and closing at once would need a compare of every context's destination in the admission path.
     - +test=sparse +then=full_contexts
   * - V4
     - The five unit reset flip-flops sample the core synchronizer output itself, against the rule that it drives only asynchronous clears, so one unit can enter reset a cycle before another.
     - medium
     - No change to the RTL. These five are the registered copies that the rule allows, and the plan, section Reset, gives why a one-cycle spread is safe. ``make reset-data`` lists them as register stages.
     - ``make reset-data`` (CI), +test=reset_core, +test=reset_both
   * - V5
     - With both resets, the core may leave reset before the register side and then serve no access until it has taken the configuration. If only the end of the core reset restarted the handshake, a STATUS read would hang. After ``rst_reg_n`` alone the core could keep enable at 1.
     - high
     - No change. The handshake runs whenever neither reset is seen in ``clk_reg``, not on an edge, and the register reset seen in ``clk_core`` clears the core's enable.
     - +test=reset_both +then=reset_config, +test=reset_core +then=reset_reg
   * - V6
     - The read data of an access that ends early in a core reset was not pinned to a register.
     - low
     - The core's read-data register has no reset and loads only when the core serves an access (plan, section Reset).
     - +test=zone_switch +then=reset_ack
   * - V7
     - A reset released inside the setup window of an edge gives the readies one more edge than the 4 cycles that the interface stated.
     - low
     - The interface gives the fifth ``clk_core`` edge after ``rst_core_n`` rises, and names the ``clk_reg`` synchronizer of ``rst_core_n``.
     - Every run checks the readies after each core reset.
