Boomslang-DFE specification and plan
====================================

Boomslang-DFE is the region defragmenter of one DDR5 channel in a CXL Type 3 memory
expander with inline compression. It picks 4 KB regions whose live granules fall below a
threshold, streams them in from DRAM, drops dead lines, packs the survivors into a fresh
region and redirects lookups and count updates to the moved lines until the mapping table
has caught up. The chip has four instances, one per channel.

We build it as one flat block in ASAP7 of about 50,000 cells and 14 SRAM macros, closed
at 1.0 GHz at SS (0.63 V, 100 C). Each cycle it takes one lookup and two count updates and
moves one 64-byte beat, which covers a DDR5-6400 channel (51.2 GB/s, 0.8 beats a cycle).
The ports, the region format and every sequence seen at the ports are in the interface
specification (Boomslang-DFE interface).

Units
-----

=========================  ====================  ========  ====================================================
unit                       module                clock     function
=========================  ====================  ========  ====================================================
register block             dfe_reg_block         clk_reg   register port, CTRL, THRESHOLD, ZONE_BASE, window
clock-domain crossing      dfe_crossing          both      configuration, core accesses and counters across
                                                           the clocks
zone scanner               dfe_zone_scanner      clk_core  walks the live counts, queues candidates
evacuator                  dfe_evacuator         clk_core  context table, ownership, DRAM requests, header
                                                           merge, fit, close, durability, move maps, live
                                                           counts, completions, release
count unit                 dfe_count_unit        clk_core  two link registers, four bank pipelines
                                                           (dfe_count_pipe), reissue queues
lookup                     dfe_lookup            clk_core  lookup pipeline and forwarding table
beat path                  dfe_beat_path         clk_core  classifier, compaction crossbar, race tracker,
                                                           packer, build buffer, drain
=========================  ====================  ========  ====================================================

The context table has 32 contexts. Each holds an open region as a source or a
destination, with its state, commit pointer, destination, way and visibility. Two contexts
are kept for destinations. The region registers are read by a comparator bank beside each
consumer (the two count links, the lookup and the scanner).

Memories and wrappers
---------------------

Every SRAM, clock gate and synchronizer sits behind a wrapper. The macros have typical
views only, so every macro timing and power figure in this plan is an estimate.

==================  ====================  ===============  ======  ==========================
wrapper             kit macro             size (um)        count   use
==================  ====================  ===============  ======  ==========================
dfe_sram_count      fakeregfile_128x64    8.36 x 33.6      4       count banks, one read and
                                                                   one write port
dfe_sram_256x64     fakeram_256x64        16.72 x 42.0     4       live counts, single port
dfe_sram_256x64     fakeram_256x64        16.72 x 42.0     4       forwarding ways, single port
dfe_sram_build      fakeram7_64x256       33.25 x 46.8     2       build buffer, single port
dfe_clock_gate      ICGx1_ASAP7_75t_L                              clock gates
dfe_sync            two flip-flops                                 synchronizers
dfe_reset_sync      two flip-flops                                 reset synchronizers
==================  ====================  ===============  ======  ==========================

The macros' signal pins are all on their west edge on M4. A read returns the old word when
the same address is written in that cycle, so the count pipeline's bypass covers that case.

Internal formats
----------------

- Count banks. Context ``c`` lives in bank ``c[1:0]``. Its 128 counts fill 16 words at
  ``{c[4:2], slot[6:3]}``, slot ``8w + j`` in bits ``[8j+7:8j]`` of word ``w``.
- Forwarding entry. Set ``{region[0], slot}``, 256 sets of four ways. Bits [11:0] hold the
  old region as tag, [23:12] the new region and [30:24] the new slot. A macro word holds an
  even slot in bits [30:0] and the odd slot above it in bits [62:32]. Every entry has two
  copies, at word ``{0, region[0], slot[6:1]}`` of its way's macro and at word
  ``{1, region[0], slot[6:1]}`` of the other macro of its pair (ways 0 and 1, ways 2 and 3).
  The 1,024 valid bits are flip-flops, so a way of one parity clears in one cycle.
- Live counts. Region ``r`` sits in macro ``r[3:2]``, word ``r[11:4]``, bits
  ``[16*r[1:0]+15 : 16*r[1:0]]``. The word format is in the interface specification,
  section Registers.
- Race tracker entry. Eight granules of data, each at position ``granule % 8`` so that no
  write crossbar is needed, with start position, length, slot, source and destination
  context, complete and error bits.
- Build buffer row. One 512-bit beat across the two macros, bits [255:0] in one and
  [511:256] in the other. The 64 rows form a ring.

Pipelines
---------

Count pipelines
~~~~~~~~~~~~~~~

The two link input registers advance in lockstep. Each matches its item against the
contexts and steers it to the pipeline of its context's bank. Two skid entries in front of
the input registers hold the pairs accepted while the steering stage waits, so the link
ready is a flip-flop set from the occupancy of the input registers and the skid and from
this cycle's transfer. Ready falls once three pairs are held, and no context match or bank
arbitration reaches it. Each bank has three stages:
R reads the macro, M modifies with bypass and W writes. The result of an operation in M is
seen by operations to the same word one and two cycles behind, so the read-modify-write
closes in one cycle. One operation enters R per bank per cycle.

An update to a slot at or above the commit pointer changes the count by one. An update
below it reads the field. A redirect (bit 7 set) reissues the update to the destination
slot through the source bank's reissue queue (depth 8), and a field of 0 drops it. An
operation enters only when that queue has room for every operation in flight that might
reissue. Destination banks take queued operations in cycles that external updates leave
free. An internal operation that has waited 8 cycles takes the bank. An update that loses
its bank waits in the bank's four-entry update queue and counts as an internal operation
for that limit, so the links stall only while the queue is full. Updates leave the last
place of a reissue queue to commits, so commits are never starved by redirected updates.

The commit of a line is an operation of the source's bank. The commit pointer advances in
the cycle after the commit enters R, so an update one or two cycles behind reads the
redirect from the bypass. The commit reads the final count in M. A count of 0 drops the
line. A live line gets the next destination slot, its field becomes ``8'h80 | slot``, and
its count goes to the destination as an add through the reissue queue. A destination takes
its first source only after its ZERO result, so the add always finds its word cleared. Each
bank therefore has one writer.

The evacuator's internal operations (ZERO, MERGE and READ) reach the count unit through one
port, one operation a cycle. A ZERO clears a whole context. It leaves the operation buffer for
the zeroing register of its bank, which writes the 16 words in bank cycles of their own, so a
context costs one port cycle instead of 16. Its result is sent once the last word has entered
R, in a cycle without another result, so it may pass results of later operations. The
evacuator routes a ZERO result by its context and every other result by issue order.

A destination is active from its grant, but its words are cleared only when its ZERO runs.
Each context therefore has a cleared flag, set as the last word of its ZERO enters R and
dropped when the context is freed. A link update of a context that is not cleared parks in
its bank's update queue, and the parked head asks for the bank only once the flag is set.
While such a head waits, the bank's zeroing register is served with the parked updates,
ahead of the links and the internal operations. A source is always cleared before its
ACQUIRE, so only updates that name a fresh destination wait.

Each bank serves, in this order: an operation that has waited 8 cycles, parked updates, the
links, internal operations and zeroing, then reissued adds and commits. Internal operations
go ahead of adds and commits because a merge that waits holds back the next source's data
reads, and because the evacuator keeps them off the banks of the streaming source and its
destination wherever it has another operation to send. They stay behind the links, so a
bank that takes updates every cycle still serves the internal operations through the wait
limit only, as before.

Every request ages, commits and reissued adds included. The age belongs to the request
source (each reissue-queue head, the commit buffer's head, each bank's parked updates, the
operation port and each zeroing register), counts the cycles it has asked for a bank in vain
and clears when it is granted or stops asking. Parked updates take the bank only while their
bank's reissue queue has room for an update besides the place kept for commits. A parked
head that waits for that room still ages, and once aged it keeps commits off its bank, so
the queue drains into the destination banks until the update fits. Without this, commits
that refill the queue kept the links stalled for 67 cycles in bank_stress (seed 20). Among
aged requests for one bank the reissue-queue heads go first, in source-bank order, and the
commit next. On a bank that the links take every cycle, a commit therefore waits 8 cycles
and then at most one more cycle for each of the four queue heads, so it enters by the 13th
cycle of its request, unless a parked update of its bank has aged first, and a queue head
that was served does not age again within that time. A commit asks only while its bank's
reissue queue has room, and the last place of every queue is kept for commits. Commits leave one two-entry buffer in
order, so a commit waiting for a busy bank also holds back commits to the other banks. Under
links that keep one bank busy, the commits into that bank thus run at one in 9 to 13 cycles.
These bounds are read from the arbitration RTL; the bench exercises them in
+test=bank_stress but does not measure the wait.

The bench does measure how long the link readies stay low. The specification's 48 cycles are
not derived from the arbitration. They are the longest run seen in bank_stress over seeds 1
to 60 (30 cycles) with a margin. Updates that name a fresh destination wait for its ZERO,
which the evacuator may issue behind a run of merges and reads to other banks, so that case
has its own figure of 96 cycles against 69 seen in fresh_destination over the same seeds.

Lookup pipeline
~~~~~~~~~~~~~~~

The lookup takes four cycles from the west-edge request register to the response,
inside the specification's five.

1. Request register.
2. Context CAM. A hit needs a visible source of that region and gives its way.
3. Read of one copy of the entry's word.
4. Valid bit and tag compare, selection of the new address into the output register.

Each visible source owns one of the four ways of its parity, so a set never holds more
than four entries and no insert can miss.

Lookups in every cycle can keep one macro busy for as long as a source stays visible, so
every entry is kept in two macros (section Internal formats). A lookup reads the copy in its
way's macro. An insert writes both copies in one cycle when the lookup reads neither macro
of the pair, and otherwise writes the free copy first. In the next cycle a lookup whose own
copy sits in the macro still due reads its other copy instead. An insert therefore takes at
most two cycles, and no lookup is delayed.

The macros have no write mask, so the word of an odd slot is written with the entry of the
even slot below it. A source's inserts arrive in slot order, and the last even entry is kept
in a register for that write. The valid bits stay one per entry. An entry's bit is set in the
cycle of its last copy, and a lookup samples it in its read cycle, so a lookup never compares
a copy that is not yet written.

Beat path
~~~~~~~~~

The classifier marks each granule of a beat with its slot and as live or dead, from the
start bitmap and the live vector. Every live line takes a race-tracker entry, up to eight
line starts per beat, and the beat waits while too few entries are free. The tracker
commits the oldest complete line. The commit is offered from the entry flops with no register
stage, and a line that the beat now taken completes is offered in that same cycle, with its
slot and contexts taken from the plan when the line also starts in the beat. A commit result
that finds no other result waiting reaches the head in its own cycle. After the commit result
the packer rotates the line into the 512-bit staging row and records its start bit. Only
full rows are written to the build buffer, and the last partial row is written at close. The
drain then reads the data rows and sends beat 0 last.

Registered handshakes keep the wide enables of the beat stream local:

* The tracker forms ``bt_ready`` and its clock-gate enables a cycle early, from the plan
  that will be at the head and from the next free-entry count, so both leave flops and
  the beat queue's pop and the gates' enable pins see no logic. A gate opens for a
  granule of the next plan whenever its entry is free or holds the open line, whether or
  not the beat is taken, and then writes positions that the same plan writes again when
  its beat comes. The gates stay shut for the beats after a read error, whose plans may
  point at a complete entry.
* The packer takes lines through a skid register, so the tracker's head logic sees a
  registered ready and never the row write and close decisions of the packer. The
  rotation and the full-row flag of a line are formed as it enters the request register.
* A row read from the build buffer is always captured on the next cycle, into the drain's
  output register or a spare register behind it. A pack write therefore never waits for
  ``dw_ready``, and the write ready is a register. A read goes before a write only when
  the drain holds no row, and the macro may also read in a cycle when the drain stalls.
  Such a row is not captured.
* DRAM read beats land in an input register that loads whenever ``dram_r_ready`` was
  given, and the two-entry beat queue takes them a cycle later. Ready is registered and
  given while at most two of these three places hold a beat, which keeps one beat a
  cycle, and ``dram_r_valid`` reaches no enable.

A beat with a read error discards every line that touches it and every later line of its
source without a commit.

Evacuation
~~~~~~~~~~

A source is acquired, its header read and merged with the updates since the acquire
marker, and its live vector taken. The evacuator fits it to the open destination, streams
its data through the beat path and, once the destination is durable, writes its move map,
claims a forwarding way, makes it visible and reports it MOVED. The header of the next
source is read while the current one streams. The interface specification, section
Evacuation, gives the full sequence.

Allocation keeps a source off its destination's bank. A destination is placed away from the
banks of every source that still waits for one, and a source away from the banks of the open
destination and of the one being granted. Among the banks left, those of the streaming
source and its destination are used only when no other has a free context. Only when every
allowed bank is full does a context go to any bank, so that allocation never waits on
contexts that need the new one to finish.

A closed destination's start bitmap and first free granule are kept in one of four copies
until its release, where they feed the recount, so the release reads no beat 0 over the read
channel. A destination that closes while all four are taken has its beat 0 read back as
before. Eight copies would cover every destination that waits for release in the workload,
because at most eight sources hold forwarding ways, but they took about 4,000 flip-flops. With
four, the workload reads 10 destination beats back (bench-8). On the RTL before this
revision, four copies gave 828.0 source beats per 1,000 cycles against 841.5 with eight
(runs bench-7 and throughput-1).

The count write-back at release reads all 16 words in one run while it holds the DRAM write
channel. Both beats fit the channel's two beat registers, so the second beat is read while the
first goes out, and these reads go ahead of every other internal operation. A drain of the
next destination waits behind a write-back, and a slow write-back filled the build buffer
ring. Operation results are registered at the evacuator's input before the word index selects
a move-map or write-beat word, because the count unit sits at the far end of the block. Only
the move-map mask (the eight lanes below the commit pointer, and which of them moved) is
decoded from the result a cycle ahead and registered beside it, so the word queue loads its
mask from flip-flops.

A forwarding way is claimed only at durability and held until retirement. A source that
waits for a way holds no resource that a retiring source needs, so waiting cannot
deadlock. An open destination closes after 512 cycles with no source in front of it, so a
few sparse sources that do not fill it still complete. Queued candidates do not hold it
open, because the sources of one destination can take every context left to sources, and
the candidates then wait for contexts that only its close can free. In that case the
destination closes only after the 512 cycles. The workload never meets it, and the
full_contexts run does.

Bandwidth
---------

At the throughput workload a source is 40 to 50% live, lines average 4.5 granules, and a
data beat brings about 0.8 live lines at the header merge. The count updates are spread over
the whole zone, so a source seldom loses a line before its header is merged.

=================  =================================================================================
memory             load
=================  =================================================================================
count bank         One operation a cycle. A source costs 16 zero writes, 16 merge and 16 read
                   operations, plus one commit for each live line. The zero writes take one port
                   cycle, so a source uses about 41 of the internal port's cycles with its share of
                   a destination's zeroing and write-back, 65% of the port at one beat a cycle.
                   Its destination takes one add for each moved line. External updates use a
                   bank only when they hit an open context. A source on its destination's bank
                   would need commit and add there, 1.6 operations a beat, so allocation keeps
                   them apart (section Evacuation).
live counts        The walk reads 16 regions a cycle from the four macros, so one zone pass takes
                   256 cycles. A live-count write is a read-modify-write of two accesses, about
                   three for each source, below 10% of a macro's cycles.
forwarding way     A lookup reads one macro, and only when its region is a visible source. An
                   insert writes one word in each macro of a pair for each moved line, and takes
                   a second cycle only when the lookup reads a macro of that pair.
build buffer       One access a cycle for pack writes and drain reads together. A source of live
                   fraction f costs 2 x 61f accesses per 64 beats read, so reads run at one beat a
                   cycle up to f = 52% and at 1/(1.9f) above it. THRESHOLD is capped at 244
                   granules (f = 50%), so the buffer keeps up.
DRAM               64 read beats for each source. Writes are 61f data beats and about 4 header
                   beats.
=================  =================================================================================

The throughput workload measures 822.9 to 833.3 source beats per 1,000 cycles over seeds
1 to 6 at 8 tracker entries (823.6 on seed 1, the run that sign-off reads), with 0.800 to
0.815 live lines per data beat at the header merge (``make bench-rate``, run bench-8). This
is short of the goal of one beat a cycle. The tracker refuses a beat in about 17% of the
cycles because its entries wait for commit results. A line stays about 8.1 cycles from its
first beat to its commit result, of which 4.7 are spent waiting for the result (``make
bench-probe``, bench-8). The count unit refuses a commit in about 21% of the cycles, because
commits wait for their bank behind internal operations (47% of those waits in run
throughput-1) and for room in the bank's reissue queue (40%). Commits ahead of
internal operations measured worse (738 at 16 entries, run bench-3), because the next
source's merge then waits.

Eight forwarding ways serve as many visible sources at once. A way is held from
durability until the source retires, which is at least the acknowledge latency ``A``. The
read rate is therefore bounded by 8 x 64 / A beats a cycle. One beat a cycle needs ``A``
below about 500 cycles, and at ``A`` = 2,000 the bound is about 0.26. The workload
acknowledges within 200 cycles.

Race tracker
------------

``RT_ENTRIES`` sets the number of lines in flight. It is the main term of the size,
because every entry holds 512 data flip-flops with their read multiplexers. At 16 entries
the tracker is about 17,000 cells of the 50,000.

A line holds its entry from its first beat until the packer takes it after its commit
result, about 6 to 8 cycles at one beat a cycle. A line whose commit finds a count of 0
frees its entry at its result, and a line discarded after a read error frees it at the head.
At 0.8 live lines a beat the workload keeps about 6 entries busy, and a beat
of eight one-granule lines needs 8 at once. So 8 is the floor, and 16 lets one beat enter
while the lines of the previous beat commit. We start at 16, and the first synthesis sets
the value within 8 to 32 to come nearest 50,000 cells. Evacuation throughput follows the
value.

The first synthesis (run synth-1) gave 137,923 cells at 16 entries, far above the estimate,
and the excess lies outside the tracker. No value in range comes near 50,000 cells, so
``RT_ENTRIES`` is 8, the value within 8 to 32 nearest the estimate. By Little's law 8 entries
at 0.8 live lines a cycle allow a mean residency of 10 cycles. The workload's lines stay
about 8 cycles, yet the tracker still refuses about 16% of the beats, because line starts
come in bursts and a beat of many short lines needs more free entries than the mean leaves.
With one commit a cycle, 8 entries at 8 cycles also cap the rate near one line a cycle. The
workload measures about 0.65 lines a cycle at every line length, so sources of 2-granule
lines stream at about 0.4 beats a cycle and sources of 1-granule lines at about 0.2 (run
bench-7). The commit path is therefore kept short (section Beat path).

At 8 entries the eighth line start of a beat wraps onto the newest entry. Its clock gate is
matched at distance 0 rather than 8 and opens only while every entry is free, so the line
held there cannot be overwritten.

Timing budget
-------------

Setup is timed at SS (0.63 V, 100 C) with 30 ps of uncertainty on ``clk_core`` and 5%
derates on cells and nets. Hold is met at SS and FF with 8 ps of uncertainty. Macros get a 10% derate
because they have typical views only, so a read gives data about 240 ps after the clock
(218 ps typical). From the kit's SS Liberty an LVT flip-flop takes about 65 ps from clock
to output and 15 ps of setup. The macros take 55 ps of setup after derate.

=====================================  ============  ===================================
path                                   logic (ps)    derivation
=====================================  ============  ===================================
register to register                   840           (1000 - 30 - 15) / 1.05 - 65
macro read to register                 680           (1000 - 30 - 15 - 240) / 1.05
register to macro input                800           (1000 - 30 - 55) / 1.05 - 65
west input (500 ps)                    430           (1000 - 30 - 500 - 15) / 1.05
west output (500 ps)                   380           (1000 - 30 - 500) / 1.05 - 65
south input (400 ps)                   530           (1000 - 30 - 400 - 15) / 1.05
south output (400 ps)                  480           (1000 - 30 - 400) / 1.05 - 65
notch wall input (350 ps)              570           (1000 - 30 - 350 - 15) / 1.05
notch wall output (350 ps)             520           (1000 - 30 - 350) / 1.05 - 65
register port input (5 ns)             4,460         (10000 - 300 - 5000 - 15) / 1.05
register port output (5 ns)            4,410         (10000 - 300 - 5000) / 1.05 - 65
=====================================  ============  ===================================

Port budgets count from the mean clock arrival at the registers, so every port is
registered next to its pin and the tree keeps those registers near the mean arrival. The
count loop (byte select, increment, merge, bypass and write data) fits in the 680 ps after
a bank read. The macro inputs need about 50 ps of hold at every corner, so we keep a
channel of cells on each macro's pin edge for the hold buffers. Synthesis maps logic,
flip-flops and clock buffers to LVT alone, and the layout database holds only the LVT cells
until the ECO stage reads the SLVT layouts. That stage swaps every cell on a path within
20 ps of failing setup to SLVT, in place, while the share stays under the specification's
25% of cells. Hold buffers are LVT when the ECO stage inserts them. On the routed database
the trim stage then swaps in place, again without new wires: clock buffers of branches
that arrive late to SLVT, drivers of nets over the slew limit to SLVT, and cells on paths
within 10 ps of failing hold one flavor slower, buffers first and as far as RVT, wherever
setup keeps 40 ps. The patch stage adds the few buffers that swaps cannot replace (one on each net
over a limit, hold buffers) and routes the whole block again from a new global route, since a route
of the touched nets alone stopped on pins without access points; the retrim stage then runs the trim
stage's swaps once more on the patched database (patch-4, retrim-1). On the strip outline the patch
stage also copies the write port's enable gates beside their clock gate and moves the latest port
registers to earlier clock leaves; with the route of the whole block setup and hold pass (patch-6,
signoff-strip-3). On the base
outline that route of the whole block moved the clock wires, and signoff-7 read the port registers'
spread and one hold path worse; so there the patch stage keeps every wire that it did not touch
(``PATCH_ROUTE=scratch``): the touched nets are routed in a scratch database in which every other routed
net is held as a special net, and spliced back. The router keeps its spacing to special wires but not
the corner-to-corner spacing of M1 to M4 (20 nm on M1 to M3, 40 on M4), so a corner stage then stretches one wire end of each
such pair along its track until the two wires run side by side at the minimum spacing, and checks each
pair with the router's rule check (mend-1, patch-9). The patch stage also buffers, on that outline,
every driver within 4% of its load limit, since the new wires' coupling raised one neighbour's load
(signoff-8). Setup, hold, the spread, slew, load, routing and DRC then pass at sign-off (signoff-10).
The strip outline now takes the same route (patch-11). Its latest port registers had come out
later after every earlier patch because the register moves hung four of them on the branch net
above the latest leaves, which loaded every leaf below it (patch-6, patch-10); the moves now take
only pure leaves, and a branch whose far leaves hold late port registers gives those leaves a
buffer of their own beside the branch buffer. On the strip outline the retrim stage also swaps
the cells of paths within 6 ps of the setup limit one flavor faster. Setup, hold, the spread
(49.7 ps at SS), slew, load, routing and DRC then pass at sign-off (signoff-strip-6). The clock gate is
the kit's LVT ICG, which the RTL instantiates in its wrapper, so that a gated branch has the
same cell delays as the LVT buffers of the tree.

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 2H, and its northeast quarter is
the notch for the compression engine's dictionary cluster, so the L's area is 1.5 H^2.

=====================================  ====================================================
item                                   value
=====================================  ====================================================
macros                                 4 x 280.9 + 8 x 702.2 + 2 x 1,556.1 = 9,853 um2
cells                                  19,307 um2 from synthesis of RTL revision 2 (scan
                                       flops at plain size)
L at 50% utilization                   2 x 29,160 = 58,320 um2, so H = 197.2 um
chosen outline                         H = 196.56 um (whole rows, rounded down so that the
                                       start is not below 50%), W = 393.12 um,
                                       L = 57,954 um2 (50.3%), bounding box 77,272 um2
south bar                              393.12 x 98.28 um
north arm                              196.56 x 98.28 um, notch wall at x = 196.56 um
=====================================  ====================================================

The floorplan check holds the netlist's cell area within 5% of the figure the outline was
derived from. Coordinates count from the southwest corner.

.. code-block:: text

  y=196.6 +-- scan, reg_ and test pins -+-------+
          | forwarding x4   scanner x2  | strip |
  map_lkp | lookup  registers crossing  | evac  |<- cmp_ pins     notch
  y=98.3  +-----------------------------+-------+--------------------------------+
  map_cnt | count x4    | classifier, crossbar,         | build x2    scanner x2 |
  map_own | pipelines   | tracker, packer               |                        |
      y=0 +------------ dram_ read pins ----------------+--- dram_ write pins ---+
          x=0                                    x=149.4  x=196.6              x=393

- South bar, west end. The four count macros, 38 um apart from under the first column of
  VSS bumps (x = 26.68 um), with the count pipelines beside them. Packed 25 um apart in the
  corner, their 8.5 mW each gave the worst drop of the die (signoff-2).
- South bar, middle. The beat datapath above the read pins, with the read data register at
  the edge.
- South bar, east end. The two build buffer macros side by side, then two live-count
  macros. Each stands with a channel on its west side for its pins, so the packer reaches
  both build macros.
- North arm, west of x = 149.4 um. The four forwarding macros with the lookup pipeline,
  two live-count macros, the register block and the crossing.
- Strip, x = 149.4 to 196.6 um. Evacuator control and the notch interface, cells only.

Every macro is placed in R0 with its pin edge facing west toward the logic it serves, and
flush with the bar's edges where the pins allow. The notch is a hard keep-out for cells and
for routing on M1 to M7. Signals use M1 to M7. The kit's technology LEF has no antenna
rules and its library no diode cell, so the routing stages run check_antennas and have
nothing to repair.

Pins
~~~~

South and north edge pins are on M5, west edge and notch wall pins on M4.

==============  ============  ======  ==================================  =================
edge            length (um)   pins    ports                               span (um)
==============  ============  ======  ==================================  =================
south           397           1,120   ``dram_`` (1,118), ``clk_core``,    x = 158.5 to 395.4
                                      ``rst_core_n``
west, lower     99.4          62      ``map_cnt0``, ``map_cnt1``,         y = 37.4 to 96.0
                                      ``map_own``
west, upper     99.4          42      ``map_lkp``, ``map_rsp``            y = 102.1 to 151.3
notch wall      99.4          56      ``cmp_``                            y = 102.9 to 110.8
north           198.7         151     ``reg_`` (83), ``clk_reg``,         x = 4.7 to 141.5
                                      ``rst_reg_n``, scan and
                                      ``test_mode`` (66)
==============  ============  ======  ==================================  =================

Pins are spread on whole tracks, at least three tracks apart. The read channel lies in the
middle of the south span below the datapath and the write channel at its east end below
the build buffer, each in bit order. ``clk_core`` is at the middle of the south edge. The
north pins stay west of x = 0.36 W (141.5 um), clear of the strip.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps that also cross the macros, and M7 straps.
M8 and M9 straps carry the supply, a pair of VDD and VSS straps every 10.8 um on each layer,
so that every strap of the chip's 21.6 um pitch has a twin between. The straps are 2 um wide,
the layers' maximum, with 1.4 um between the pair (wide straps need 1 um), VSS centred at
4.98 um and VDD at 8.38 um in every 10.8 um, so that each bump pad lands on its strap. Each
macro has M5 straps of its own every 1.08 um over its M4 supply rails, where the core grid's
5.4 um pitch crossed a count bank with one strap of each rail. The M1 and M2 rails are joined
by a via every 0.54 um; the grid generator's default, a cut every 36 nm, put 5.1 million cuts
into the router's region query (route-5). The supply is fed
where the chip's bump pads land on our M9 straps, and the sign-off configuration lists those
landings as the feed points. We assume a bump array of 43.2 um pitch for each rail,
staggered so that VDD and VSS bumps alternate every 21.6 um. Each pad lands on 16 um of the
M9 strap under its centre, given as five points 4 um apart, and only landings over the L
count:

======  ============================  ============================  ========
rail    x (um)                        y (um)                        points
======  ============================  ============================  ========
VDD     8.28 + 43.2 i, i = 0 to 8     21.6 + 43.2 j, j = 0 to 3     28 pads
VSS     26.68 + 43.2 i, i = 0 to 8    43.2 + 43.2 j, j = 0 to 3     26 pads
======  ============================  ============================  ========

The points over the notch (x above 196.56 um and y above 98.28 um) are left out. The
second outline keeps the same points less those over the strip (x above 149.36 um and y
above 98.28 um). ``scripts/feed_points.py`` writes both lists (signoff/outline_base.toml
and signoff/outline_strip.toml). The specification's limit of 3% per rail is judged at the
typical corner, 21 mV at 0.7 V.

The first sign-off run on a routed database (signoff-1) fed each pad at one point and had
straps every 21.6 um on M8 and M9. It read 7.3% on VDD and 9.9% on VSS, with both peaks at
count-bank macros on the south edge, below the first row of landings. The sign-off command
gives M9 0.4 ohm per square, so the spread across M8 and M9 from each landing costs far
more than the estimate below assumes for it. The twin straps halve that resistance, and
the pad's real footprint spreads the current over five points.

The estimate below rests on the macros' typical-only views at 3 mW each and on the kit's
wire resistances. The 14 macros draw 42 mW, 60 mA at 0.7 V, which is 0.71 W/mm2
(1.01 A/mm2) over the L. The densest area is the north arm west of the strip, whose six
macros give 1.7 A/mm2.

===================================================  =====================  ===================
path                                                 assumption             mV per A/mm2
===================================================  =====================  ===================
M2 rails between M5 straps                           2.16 um strap pitch    0.015
M5 straps between M6 straps                          4.32 um                0.02
M6 straps between M7 straps                          10.8 um                0.08
M7 straps (0.5 um) between M8 straps                 20 um                  0.43
M8 and M9 straps from the bump landings              43.2 um landings       0.8
===================================================  =====================  ===================

At 1.7 A/mm2 this gives about 2.3 mV for the macros alone, against the 21 mV limit. With
landings every 100 um the M8 and M9 share grows to about 4.3 mV per A/mm2, a third of the
limit in the north arm, so we ask for landings at most 60 um apart. The assumed array has
them 43.2 um apart, and the M8 and M9 figure scales with the square of that distance. A
macro's M4 supply stripes fed only at its two ends would add about 1.5 mV, and the M5 straps
across the macros remove that. Cell power comes from the workload's activity on the final
netlist, and the ``ir`` check of the sign-off run gives the figure.

Clocks and scan
---------------

Each clock has its own tree from its port. ``clk_core`` enters at the middle of the south
edge and ``clk_reg`` among the register pins on the north edge. The trees are built from
LVT ``BUFx12`` buffers, with wires estimated on M5. After the tree is built, two steps set
the latency of the branches that the tree builder balances poorly:

- Gated branches. Each clock gate whose flip-flops arrive earlier than the mean of the free
  flip-flops gets one ``BUFx4`` ahead of its clock pin for every 16 ps. The race-tracker
  gates were 65 ps early at FF after routing (place-8), which took most of the hold buffers.
- Macro branches. The macros' clock pins are left off the tree during tree synthesis. Each
  then gets a buffer of its own beside the pin, driven from a tree net near it, and its
  measured arrival is trimmed towards a target by adding or removing buffers or by moving
  the branch a level up the tree. The target is the free flip-flops' mean arrival, moved by
  half the difference of the macro's read and write slacks, at most 40 ps earlier and 20 ps
  later, since a late macro clock costs hold at the macro's inputs. A count bank, whose read
  path is the tight one, is clocked about 40 ps early. Hung on the nearest register-tree
  buffer, the macros had 30 to 48 um of leaf wire and were clocked last (route-5).

The tree budget at every corner, over all register and macro clock pins of a clock:

===========  ==================  ===========
clock        insertion delay     skew
===========  ==================  ===========
clk_core     500 ps at most      80 ps
clk_reg      500 ps at most      150 ps
===========  ==================  ===========

The port registers stay within the sign-off limit of 30 ps (or 5% of the period) of the
mean arrival, which is tighter than the skew above and is judged by the sign-off command.

Clock gates sit behind ``dfe_clock_gate`` on the race-tracker data and the DRAM write port
register. The RTL ties each gate's test enable low, and the scan stage of the flow connects
it to ``scan_en`` so that every gate is open while the chains shift.

Every flip-flop except the reset synchronizer stages and the port flip-flops with an
asynchronous clear is a scan flip-flop, and the
chains are stitched by placement after the swap to scan cells. The flip-flops behind a clock
gate and the free ones get chains of their own, so that no chain hops between the two
clockings, which took hold buffers on most such hops. On the revised netlist ``clk_core`` has
4,608 gated flip-flops on chains 0 to 5 and 21,259 free ones on chains 6 to 30 (about 770
and 850 a chain), and ``clk_reg`` chain 31 has 190, so a load takes about 8.5 us at 100 MHz.
The scan ports lie together on the north edge, and each chain runs out from them and back. No chain ends on a synchronizer's first stage. The kit's scan flip-flop has only
an inverted output, so every other position inverts, and the chain list gives each
position's parity.
The kit has no scan flip-flop with an asynchronous reset, so the reset synchronizer stages,
the 12 valid and ready port flip-flops of the core and ``reg_ack`` stay plain flip-flops. In
scan test the reset pin drives their reset directly.

===========  ======================  ======================  =============================
mode         clk_core                clk_reg                 settings
===========  ======================  ======================  =============================
func         1.0 ns, 30 ps setup     10 ns, 300 ps setup     test_mode = 0, scan_en = 0
             uncertainty             uncertainty
shift        10 ns                   10 ns                   test_mode = 1, scan_en = 1
===========  ======================  ======================  =============================

The clocks are asynchronous. Every crossing goes through ``dfe_sync`` and a request and
acknowledge handshake, and its paths are bounded by a maximum delay with a written reason.

Reset
-----

Each reset is asserted asynchronously and released through ``dfe_reset_sync`` in its own
domain. Inside the units every reset is synchronous, because the kit's scan flip-flops
have no asynchronous reset, and datapath registers that need none get none.

A synchronizer output asserts between edges, so loads with skew between them could see it
in different cycles. It therefore drives only asynchronous clears. Each ``dfe_reset_sync``
also gives a copy of its output registered once more in its own clock, which asserts at the
next edge and releases one edge after the output. Every synchronous reset and every other
use of a reset as data takes that copy or a unit's flip-flop behind the synchronizer. This covers the register reset seen in ``clk_core``, which disables the core, and the
core reset seen in ``clk_reg``. ``make reset-data`` checks the rule on the elaborated netlist.

Each unit (scanner, lookup, count unit, beat path and evacuator) takes its synchronous
reset from its own flip-flop behind the core synchronizer, so no reset net crosses the die
and each tree has a whole cycle. The five copies carry a keep attribute, since synthesis
would otherwise merge them. In scan test each copy is bypassed by the reset pin. The five
unit flip-flops sample the synchronizer output itself, so an assertion between their edges
can put one unit into reset a cycle before another. No transfer completes in that cycle,
because every core valid and ready output is already cleared, and the whole domain is in
reset one edge later.

Every core output leaves from a flip-flop in the unit that drives it, with no gate
before the pin. The valid and ready flip-flops among them (12, one of which drives both
count-link readies) also take an asynchronous clear from the core synchronizer, so the
outputs drop as soon as the reset asserts. They are released an edge before the units, and
the units' own reset holds them at 0 for that edge. The write-response and acknowledge
readies have the same function and are kept apart, so that each can sit at its own pin.
The DRAM write beats leave from a port register with a spare register behind it, which
moves down as the port register empties, so the channel keeps its cycle timing. The port
register loads through a clock gate, because ``dram_w_ready`` would otherwise steer 512 data
enables straight from the pin.

``reg_ack`` is a flip-flop too, cleared at once by the register reset only. The core reset
seen in ``clk_reg`` masks the core's acknowledge level from the edge that registers it, so an
acknowledge is given for a whole cycle or not at all. An access that the core acknowledged
just before its reset can therefore still end early in the reset, with its data from before
it. The core's read-data register has no reset and loads only when the core serves an
access, so it still holds that data. Any other core access waits for the end of the reset.

The configuration handshake is abandoned while the core reset is seen in ``clk_reg``, and the
held values follow the registers meanwhile. The first values that the core takes after its
reset are therefore the last written, and the core serves no register access before it has
taken them, so STATUS never shows the reset value of enable.

What each reset does and its minimum length are in the interface specification, section
Resets.

Second outline
--------------

After base sign-off the compression engine may take a strip along the notch's west wall
for the next stepping's dictionary. The strip is 8% of the placeable area, 4,636 um2,
which is 47.2 um wide over the arm's 98.28 um. The wall moves from x = 196.56 um to
x = 149.36 um (0.38W), and utilization rises to 54.7%.

The second outline uses the same netlist, taken from the base outline's database after its
chain stitching with its chains, port buffers and tie cells, and the same constraints and
macros. No macro and no kept pin lies in the strip, so we keep the macro placement, re-place
the cells and rebuild the clock tree inside the new outline. The ``cmp_`` pins move to the
new wall with the same order, layer and y positions, and only their x changes. Every other
pin keeps its layer and position, and the comparison of kept pins between the two outlines
must show no move.

In strip-1 the abstract pin lists of the two global-route databases compare clean: 1,377
kept pins in place and the 56 notch-wall pins moved. In strip-2 the strip outline placed
from route-5's scan database compares as clean with route-5's final database. In strip-3 the
frozen check of the strip outline placed from the base chain database finds no change of
logic and no moved pin besides the 56 notch-wall pins.

Block level
-----------

The design is one flat level with no hardened partition, so flat timing across a hierarchy
does not apply, and the 3% IR-drop limit is the block's whole share.

Verification
------------

The evacuation protocol, with ownership, release and the count updates around a commit,
is model-checked with Murphi (``make model``) outside CI. The models and what they leave
out are described beside them in model/. A self-checking testbench, written from the interface
specification, compares the ports against a reference model. The bench stands in for the
metadata engine's zone load: the live-count SRAM model is cleared in the fourth cycle of the
first reset under ``+zone_cleared``, and the bench loads its candidates' counts through the
window, so every run also holds from a random start of the registers.

=================  ==============================================================================
run                covers
=================  ==============================================================================
workload           throughput, with lines of 1 to 8 granules, sources 40 to 50% live, lookups and
                   updates every cycle over the zone, and DRAM beats every cycle after a fixed
                   latency. Prints ``FIGURE lookups_per_kcycle``, ``updates_per_kcycle``,
                   ``beats_per_kcycle`` and ``live_lines_per_data_beat`` (at the header merge) over
                   at least 10,000 cycles of steady state. ``make bench-rate`` runs it over seeds
                   1 to 6
two_sources        two sources in one destination, acks in both orders
commit_race        updates 1, 2 and 3 cycles from a commit, same and different banks
read_error         errored data and header beats, move map, kept counts, KEPT, and eight sources
                   whose error beat cuts a live line, one in each tracker entry
kept_beat0_error   kept sources whose beat 0 read at release errs
release_order      RELEASE_DONE held 40 cycles, FREED and KEPT after its transfer
early_answer       acks (``+early=ack``) and markers (``+early=marker``) before or in the edge of
                   the MOVED, ACQUIRE or RELEASE transfer they answer
protocol_errors    protocol errors that meet in one cycle, acquire markers on both links
zone_switch        disable mid-evacuation, idle, save and load through the window
reset_ack          a core reset 0.3 to 8.85 ns before the edge after an acknowledge, then a write
                   and its read-back, with ``reg_ack`` checked to change only at ``clk_reg`` edges
bank_stress        updates to one bank every cycle during commits
busy_way           a lookup every cycle on the moved slots of a source whose ack is held, while
                   sources of the other parity insert on the same way number
sparse             sources of many short lines, and sources that do not fill a destination
full_contexts      sparse sources that fit one destination and hold every source context
threshold_cap      sources at the 244-granule cap
slow_ack           the workload at an acknowledge latency of 2,000 cycles
kept_recount       destinations of one-granule lines released with the last line dead, recounted
                   from each of the four kept copies of beat 0 and from one read back
reset_core         core reset alone in mid-traffic, at minimum length
reset_reg          register reset alone in mid-traffic, at minimum length
reset_both         both resets together from a random state and in each cycle of a crossing
reset_config       CTRL and THRESHOLD written during core resets of 60 to 500 cycles, STATUS read
                   across them
destination_zero   updates that name a fresh destination before its counts are cleared
stale_live_count   the walk reading the live count of a source in the cycle of its write, with the
                   candidate queue full
=================  ==============================================================================

The sign-off takes at most twelve runs, so a run may go on with a second test after a reset
of both domains (``+then=``). design.json gives the pairs.
