Protocol models
===============

The ownership, move, completion and forwarding protocol is checked in two Murphi models before its RTL
is written. Both sit in ``model/`` and are compiled by rumur (Debian package ``rumur``) into a C
checker, which is built with ``-O2 -mcx16`` and run on two threads. ``make model`` (``make -C model``)
runs both as specified. ``make -C model mutants`` runs each seeded fault and fails unless the checker
reports it. The models are not run in CI.

* ``evacuation_protocol.m`` follows the messages between the block, the mapping pipeline, DRAM and the
  compression engine. A message that its receiver does not expect in its current state is an error.
* ``count_pipeline.m`` follows the count links, the bank pipelines, the commit and the reissue queue
  cycle by cycle. One rule firing is one clock cycle.

Idle fields (contexts not allocated, empty stages and queue entries, link registers) are undefined, so
states that differ only in stale data are not counted twice.

Results
-------

Runs on two threads of the project machine with rumur 2025.02.02, for the interface specification
of RTL revision 3.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - evacuation protocol
     - 962,104
     - 4,969,174
     - 100 to 102 s
     - no error, every cover hit
   * - count pipeline
     - 2,045,234
     - 13,156,225
     - 72 to 81 s
     - no error, every cover hit
   * - 16 mutants
     -
     -
     - up to 22 s each
     - each one caught

Message model
-------------

Size
~~~~

* Two sources (S0 and S1) of two slots each and one destination D of four slots, so both sources fit.
* Reference counts 0 to 2, every line starting at 1. The mapping side sends no update to a dead line
  (count 0) and never takes a count past 2.
* One count update per cycle, alone or beside a marker on the other link. Two updates in one cycle give
  the same result as two cycles in a row at this level.
* A DRAM write queue of three bursts, written and answered in order.

Agents
~~~~~~

* Mapping pipeline. It holds a state per region (free, acquire pending, owned, release pending, release
  marker sent). It applies an update to the DRAM header itself while it holds the region, and sends it
  on a link otherwise. It reads the move map after MOVED, updates its table and answers ``cmp_ack``.
* Block. A source context goes through acquire, header merge, commits in slot order, move map write,
  MOVED, release, drain, write-back for a kept source, RELEASE_DONE and FREED or KEPT. Sources commit
  into the destination in the order of their header merges. The destination is opened at the grant,
  closed when every acquired source has committed, and released after the completion of its last
  source. A source not yet acquired does not hold the destination open. It then waits for a second
  destination, which the model leaves out, until the disable.
* Transfers. ACQUIRE, RELEASE and RELEASE_DONE are taken by the mapping side, and MOVED by the engine,
  each in a step of its own, and the context waits in a sent phase until then. A context waits for its
  marker or ack only from the step after that transfer. Retirement and FREED or KEPT follow the
  RELEASE_DONE transfer, and the destination's context is freed at its own RELEASE_DONE transfer.
  FREED and KEPT are taken in the step that sends them.
* Early answers. While ACQUIRE, RELEASE or MOVED is offered and not yet taken, a marker or an ack
  for that region may arrive. The block must count it as a protocol error and ignore it.
* DRAM and compression engine. The engine checks that each source gets MOVED, then an ack, then exactly
  one of FREED or KEPT, and that FREED or KEPT comes after the mapping side has taken RELEASE_DONE.

Updates, commits and redirects are atomic here. Their timing is the subject of the pipeline model.

Properties
~~~~~~~~~~

* Data. In every state each line reads its true count (the initial count plus every accepted update),
  wherever the count is held at that moment (DRAM with queued writes, the source context, or the
  destination context through a redirect). When everything is released the DRAM header at the line's
  mapped location holds the true count.
* Ownership. The mapping side never updates a header that the block owns, and every block write to a
  header lands while the block still owns it.
* Order. Completions come in the order above, and acks, markers and write responses arrive only in the
  states that expect them. The mapping side takes RELEASE for a source only after it has answered
  MOVED with the ack, so it holds the source's moves before the release.
* Deadlock. A state with no enabled rule is an error, and from every state a state with everything
  released must be reachable (rumur ``liveness``).

Pipeline model
--------------

Size
~~~~

* Two banks. The source context is in bank 0. The destination is in bank 0 or bank 1, chosen by the
  start state, so both the shared and the separate case are checked.
* One word of two slots per context. Both slots of the source share a word, so the byte-lane merge in
  the bypass is exercised.
* Two commits (one per source slot), which the beat path may offer back to back.
* Counts 0 to 2, each starting at 1.
* Age limit 2 cycles instead of 8, and reissue queue depth 3 instead of 8. Depth 3 is the
  smallest at which a redirected update, which leaves the last place to commits, can still
  follow a commit one cycle behind.
* Link inputs per cycle: an increment or decrement of either line, or an update for another context in
  the destination bank (which occupies the bank cycle and touches neither word). After the last commit
  the mapping side may switch moved lines to their new slots and update the destination directly.

Structure
~~~~~~~~~

* Two link registers in lockstep. They take a new pair only when both items have entered a bank.
* Per bank, stages R (macro read), M (modify) and W (macro write). A read in the cycle of a write to the
  same word returns the old word. The op in M takes its word from the op in W (one cycle ahead), else
  from the word written in the previous cycle (two ahead), else from the macro.
* The commit pointer moves as the commit enters R. An update checks the pointer as it enters R and takes
  the redirect path below it.
* The commit reads the final count in M. A zero count leaves the field 0. A live count takes the next
  destination slot, writes ``8'h80 | slot`` and pushes an add of the count into the reissue queue.
* The queue drains into the destination bank in cycles left free by link updates. An internal op that
  has waited the age limit takes the bank, and the links hold.
* An op that might reissue enters only if the queue has room for it and for every reissuing op already
  in R and M. A link update that might reissue also leaves the last place free for commits.
* Links held for the age limit keep commits off the source bank until both items have entered. This
  is the RTL's rule that an aged parked update keeps commits off its bank.

Properties
~~~~~~~~~~

* One macro write per bank per cycle.
* Whenever the pipeline, the links and the queue are empty, every line (at its source slot or through
  its redirect) reads its true count, and a committed field holds a redirect or 0.
* A redirected update never finds a 0 field for a live line.
* The queue never overflows.
* Waits are bounded (at the model's size): a reissued op waits at most 3 cycles (age limit + 1) for its
  bank, a commit at most 7 (age limit + 5, queue room included), and the links are held at most 5
  cycles in a row (age limit + 3). With every wait bounded and the stages always advancing, the
  pipeline always empties, which stands in for a deadlock check here. Rumur's liveness check did not
  finish within 15 minutes on this model, so it is not used.
* Covers confirm that updates one, two and three cycles behind a commit to the same slot, a full queue
  and a same-cycle pair split around an aged commit are all reached.

Decisions
---------

These points are not fixed by the plan, and the models settle them as follows. The interface
specification should state each one.

* Same-cycle acquire marker. An update on the other link in the marker's cycle is applied by the block,
  and the mapping side does not also write it into the header. The block matches updates against the
  contexts as they stood before the cycle, plus any context whose acquire marker is on the other link.
* Same-cycle release marker. An update on the other link in the marker's cycle is still applied. The
  context is inactive from the next cycle.
* Header writes before the acquire marker. The mapping side's header writes for a region must be
  complete in DRAM before it sends the acquire marker, because the block's header read follows the
  marker.
* Destination ownership. A granted destination is owned by the block from the grant. The mapping side
  sends nothing naming it until the first ack of one of its sources.
* Last source. The destination is released after the FREED or KEPT of the last of its sources to be
  released, counted per destination, whatever the order of the acks.
* Move map read. The mapping side reads beats 1 and 2 of a source between MOVED and ``cmp_ack``, while
  the block still owns the header. This is the one allowed access to an owned header. It is safe
  because the block writes those beats before MOVED and, for a kept source, again only after the release
  marker. The testbench's ownership check must allow this read.
* Dead lines. The mapping side never increments a line whose count is 0. A commit drops a line at count 0
  on this basis.
* Commit against queue head in a shared bank. The older goes first, and the queue head wins a tie.

Findings
--------

The message model found no fault in the evacuation sequence as written at this size. The pipeline model
found two faults in the arbitration rules of the plan, and both are fixed in the model. The RTL closes
both in its own way. Two updates to one slot in one cycle are merged into one change of the count
before they reach the bank, so no operation can fall between them, and an update that loses its bank
waits in the bank's update queue in order. Link updates need two free places in a reissue queue and a
commit needs one, so redirected updates always leave room for a commit. The model uses the same room
rule and keeps its own rule for the split pair, which is one correct form of the same fix. The third
finding below came from the bench (review T5) and was then added to the model.

* Pair split by an aged commit. A decrement on link 0 and an increment on link 1 reach a slot with
  count 1 in the same cycle, and both go to one bank, so link 1 waits a cycle. A commit that has waited
  the age limit takes that cycle, reads count 0 and drops the line. The increment then takes the redirect
  path, finds 0 and is dropped, and a live line is lost. Fix: the second half of a split pair is not
  preempted by an internal op, so an aged internal op can wait one cycle beyond the limit. Taking the
  increment first within the pair would also avoid the transient zero.
* Commit starved by queue room. The age limit gives an internal op the bank, but a commit also needs
  queue room. Redirected updates to a committed slot keep taking the room as the queue drains, and the
  commit waits for ever. Fix: link updates that would reissue leave the last place of the queue to
  commits, as in the RTL.
* Links starved by commits (review T5). Once updates leave the last place to commits, commits can keep
  the queue too full for an update, and in the RTL a parked update that waited for room did not age.
  Fix: an update that has waited the age limit keeps commits off its bank until it has entered.
* Wait bound. Because of the room wait, a commit can wait longer than the age limit. The model's bound
  of limit + 5 comes from a queue of depth 2, and with the design's depth of 8 the room wait is longer
  still. The testbench's wait assertion must therefore measure bank waits only, or use a bound derived
  from the queue depth.

The message model was brought to the rules of RTL revision 3: transfers of ACQUIRE, RELEASE,
RELEASE_DONE and MOVED as steps of their own, early markers and acks, the idle close that a
waiting candidate does not hold off, and commits in the order of the header merges. It found no
fault at this size. The count pipeline's rules did not change in revision 3, and its model was
run as it stood.

Mutants and bench cases
-----------------------

Each seeded fault is a make target in ``model/``. Its counterexample trace (in ``build/model/NAME.log``)
is the stimulus of a directed testbench case.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - counterexample and bench case
   * - ``mutant-r1``
     - destination released with the first source (review R1)
     - S0 and S1 both committed into D. S0 is acked, released, and D with it. An increment to S1 slot 0,
       sent before S1's ack, is redirected to the released D.
   * - ``mutant-r2``
     - RELEASE_DONE before the write-back response (review R2)
     - Read error on S0's first data beat, so both lines are kept. After the release marker the
       write-back is queued and RELEASE_DONE sent. The mapping side increments a kept line in DRAM, and
       the write-back lands over it.
   * - ``mutant-marker``
     - update beside an acquire marker dropped
     - Increment of S0 slot 0 on link 0 in the cycle of S0's acquire marker on link 1. The count is 1
       short after the merge.
   * - ``mutant-stuck``
     - destination never released
     - Every source is freed but D keeps its context, and the checker reports a deadlock.
   * - ``mutant-completion-early``
     - FREED or KEPT sent while RELEASE_DONE is still offered
     - S0 alone, its second line decremented to 0 before the ACQUIRE. After the release marker
       RELEASE_DONE(S0) is offered, and FREED(S0) goes out before the mapping side has taken it.
       +test=two_sources +then=release_order holds RELEASE_DONE for 40 cycles.
   * - ``mutant-ack-early``
     - ack accepted while MOVED is still offered
     - S0 alone with a read error on its first data beat. An ack for S0 arrives while MOVED(S0) waits
       for the engine. The block takes it as the answer and sends RELEASE(S0), which the mapping side
       takes before it holds S0's moves. +test=commit_race +then=early_answer +early=ack.
   * - ``mutant-acquire-early``
     - acquire marker accepted while ACQUIRE is still offered
     - An acquire marker for S0 arrives while ACQUIRE(S0) is offered. The block owns the header while
       the mapping side still holds it and writes its updates there. +test=commit_race
       +then=early_answer +early=marker.
   * - ``mutant-release-early``
     - release marker accepted while RELEASE is still offered
     - S0 alone with a read error on its first data beat. After the ack a release marker for S0 arrives
       while RELEASE(S0) is offered, and the block starts the release. The mapping side, which has not
       taken RELEASE, sends an increment of S0 slot 0, and the block drops it. +test=commit_race
       +then=early_answer +early=marker.
   * - ``mutant-r5``
     - commit pointer moved when the commit reaches W (review R5)
     - Commit of slot 0, then a decrement of slot 0 entering R two cycles later. It takes the count
       path, turns the redirect 0x80 into 0x7F, and the following increment finds no redirect.
   * - ``mutant-bypass``
     - no bypass from the op two cycles ahead
     - Commit of slot 0 and an increment of slot 0 entering R two cycles later. The macro returns the old
       count (read during write), so the redirect is missed and the update dropped.
   * - ``mutant-r4``
     - commit writes the destination count itself (review R4)
     - Destination in the source bank. The commit in M writes D's word in the cycle in which an update
       to the source word is in W.
   * - ``mutant-r14``
     - no age limit (review R14)
     - Destination in the source bank. After a live commit, link updates to the source lines in every
       cycle keep the queued add out of the bank past its bound.
   * - ``mutant-split``
     - an aged commit may split a same-cycle pair
     - Commit offered while an increment of slot 1 holds the bank. Then a decrement (link 0) and an
       increment (link 1) of slot 0 at count 1 in one cycle. The commit enters between them and drops a
       live line.
   * - ``mutant-room-check``
     - no queue room check
     - A live commit, a redirected update and a second live commit in flight together push three adds
       into a queue of depth 2.
   * - ``mutant-room-reserve``
     - link updates may take the last place of the reissue queue
     - Destination in the source bank. Commit of slot 0, then redirected updates to slot 0 on both
       links in turn. They take the place that the second commit needs as the queue drains, and the
       commit waits past its bound.
   * - ``mutant-t5``
     - aged link updates do not keep commits off their bank (review T5)
     - Destination in the source bank. Commit of slot 0, then redirected updates to slot 0 on both
       links. While link 1 waits for queue room, a second commit takes the last place, and the links
       are held past their bound. In the bench, every run fails when the readies stay low longer than
       the interface allows, and +test=bank_stress did so on the frozen RTL (67 cycles, seeds 6
       and 20).

Left out
--------

The message model leaves out:

* a second destination, so the fit check, a close for a full destination and a close by the idle
  timeout while a source is open are not covered, and a candidate passed over by the idle close is
  never acquired;
* forwarding ways and lookups (every source gets a way at once), and the scanner and live-count writes,
  so the scanner's mask of a live-count write and the flagged live count of a kept source whose beat 0
  read at release errs are not covered;
* PROTOCOL_ERRORS. An early answer is a step of its own, with no update or other answer beside it, and
  the model checks that the block ignores it but does not count the errors of a cycle;
* the single register of the ownership port. Each region has its own message in flight, which allows
  more orders than the one register, and the completion port takes FREED and KEPT at once;
* the cycle timing of the count pipeline and the reissue queue, which the pipeline model covers;
* DRAM read latency and write errors (a header read sees DRAM at once), and resets.

The pipeline model leaves out:

* markers, the acquire and release of contexts, and the header merge (counts start merged);
* the evacuator's ZERO, MERGE and READ ops (the destination word starts at zero, as after its ZERO),
  so updates that name a destination before its ZERO (review T4) are left to
  +test=fresh_destination;
* the park queue and the input skid of the link stage (the links hold their pair instead);
* read errors and a kept source;
* more than one destination, so the reset of the destination slot counter on a new destination is not
  exercised;
* the commit results to the beat path (``cr_*``) and their order;
* contexts other than the source and destination except as bank occupancy.

Both models use far fewer slots, counts and cycles than the design. The age limit, queue depth and wait
bounds above hold for the scaled sizes only.
