model-1: the Murphi models on the rules of RTL revision 3
==========================================================

The protocol models had last been run on revision 2 (bench-6), and not on revision 3 (bench-8),
because rumur was not installed. This run installs Debian's rumur 2025.02.02, runs both models
and their mutants as they stood, and then brings the message model to the interface
specification of revision 3 (commit ``7b842fa``). Every run used two threads
(``THREADS=2``) and the time limit of 300 s.

As they stood
-------------

Both models and all twelve mutants passed::

    evacuation_protocol   492364 states, 2375620 rules fired in 44s.   no error found
    count_pipeline        2045234 states, 13156225 rules fired in 72s. no error found
    make -C model mutants 12 of 12 caught as expected, 1 min 8 s in all

Every cover was hit. A pass here says little about revision 3, because the message model stated
rules that revision 3 changed:

* A message to the mapping side or the engine took effect in the step that sent it, so the model
  had no window between the offer and the transfer. Revision 3 sends FREED or KEPT only after the
  RELEASE_DONE transfer, and counts an ack or a marker taken before the MOVED, ACQUIRE or RELEASE
  transfer that it answers as a protocol error. The old model could express neither rule.
* The destination closed only when S1 had committed or would not be acquired after a disable, so
  a waiting candidate held the destination open. Revision 3 closes it on the idle count even while
  candidates wait.
* S1 committed only after S0, which fixed the destination's line order to the order of the
  ACQUIREs. The specification now gives the order of the header reads.

The count pipeline's rules did not change in revision 3 (the count link and count unit changed
only the width of the stray-marker flag), so that model was left as it was.

Changes
-------

In the message model, ACQUIRE, RELEASE and RELEASE_DONE are now taken by the mapping side, and
MOVED by the engine, each in a rule of its own. A context waits in a sent phase until the
transfer, and waits for its marker or ack only after it. Retirement and FREED or KEPT follow the
RELEASE_DONE transfer, and the destination's context is freed at its own RELEASE_DONE transfer.
Two rules offer an early marker or ack while the message it answers is still offered, which the
block must ignore. They fire only in that window, because an answer that is always enabled
would hide every deadlock from rumur's check for a state with no enabled rule (it did so for
``mutant-stuck`` in a first version). The engine now also fails FREED or KEPT before
RELEASE_DONE is taken, and the mapping side fails a source's RELEASE before its ack. A source
not yet acquired no longer holds the destination open, and sources commit in the order of their
header merges.

Four mutants break the new rules: FREED or KEPT before RELEASE_DONE is taken
(``mutant-completion-early``), an ack accepted while MOVED is offered (``mutant-ack-early``), and
an acquire or release marker accepted while its ACQUIRE or RELEASE is offered
(``mutant-acquire-early``, ``mutant-release-early``).

After
-----

::

    evacuation_protocol   962104 states, 4969174 rules fired in 102s.  no error found
    count_pipeline        2045234 states, 13156225 rules fired in 81s. no error found
    make model            3 min 9 s in all
    make -C model mutants 16 of 16 caught as expected, 1 min 51 s in all

The message model found no counterexample on the rules of revision 3. The commit order of the
header merges doubled its state space at first (1,338,209 states in 145 s). The merge rank is
now undefined once a source has committed, which gave the figure above. The two new covers, a
destination closed while a candidate waits and S1 merged and committed before S0, were hit.

=========================  =====================================================  ================  ==================
model or mutant            fault                                                  as they stood     revision 3 rules
=========================  =====================================================  ================  ==================
evacuation_protocol        none                                                   pass, 492,364     pass, 962,104
                                                                                  states, 44 s      states, 102 s
count_pipeline             none                                                   pass, 2,045,234   pass, 2,045,234
                                                                                  states, 72 s      states, 81 s
mutant-r1                  destination released with its first source             caught            caught
mutant-r2                  RELEASE_DONE before the write-back response            caught            caught
mutant-marker              update beside an acquire marker dropped                caught            caught
mutant-stuck               destination never released                             caught            caught
mutant-completion-early    FREED or KEPT before RELEASE_DONE is taken             not present       caught
mutant-ack-early           ack accepted while MOVED is offered                    not present       caught
mutant-acquire-early       acquire marker accepted while ACQUIRE is offered       not present       caught
mutant-release-early       release marker accepted while RELEASE is offered       not present       caught
mutant-r5 to mutant-t5     the eight count pipeline mutants                       caught            caught
=========================  =====================================================  ================  ==================

Each new mutant was caught with its expected message: ``FREED or KEPT before RELEASE_DONE is
taken``, ``RELEASE before the mapping table holds the moves``, the ownership invariant of the
mapping side's updates, and ``every line reads its true count``. The traces are in the protocol
models document, beside the bench cases that cover the same rules.

Not checked
-----------

* PROTOCOL_ERRORS and the count of several errors in one cycle. The model checks that an early
  answer is ignored, not that it is counted.
* The flagged live count of a kept source whose beat 0 errs at release, and the scanner's mask of
  a live-count write in the walk's read cycle. Neither model holds live counts or the scanner.
* The idle close with a candidate waiting is covered only up to the close. The candidate then
  needs a second destination, which the model leaves out.
* The single register of the ownership port. Each region has its own message in flight, and
  FREED and KEPT are taken in the step that sends them.
* The models check the specification, not the RTL. Revision 3's behaviour at the ports is held
  to the same rules by the bench (bench-8).
