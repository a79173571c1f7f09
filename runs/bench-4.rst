bench-4: count unit of RTL revision 2
=====================================

Three faults of the frozen count unit were fixed together, and the bench now bounds how long
the count-link readies stay low in every run.

* A destination is active from its grant, but its words are cleared only when its ZERO runs,
  so a link update that entered the bank first was overwritten (review row T4). Each context
  now has a cleared flag, set as the last word of its ZERO enters R. Updates of a context that
  is not cleared park in their bank's update queue, and the bank's zeroing is served ahead of
  the links while they wait.
* A parked update that waited for reissue-queue room did not ask for its bank and so never
  aged, while commits kept the queue full (review row T5). It now ages while it waits, and
  once aged it keeps commits off its bank.
* The sign-off's worst setup path ran from ``u_count_unit.u_link.input_kind[3]`` to
  ``link_ready`` (-124.3 ps at SS in signoff-2), through the context match and the park-space
  check. The ready flop now sees only the occupancy of the input registers and two new skid
  entries, and this cycle's transfer.

The bench checked ``+test=fresh_destination`` again and found a fault of its own. When a new
grant came between a fresh pair and its undo, the mapping model took the undo to the new
destination and left the old one a count high. The undo now keeps its region. The bench also
gained ``+then=TEST``, which runs a second test after a reset of both domains, so that
``reset_core`` and ``reset_reg`` share one entry and ``fresh_destination`` (seed 14) joins the
run list.

``signoff run --only lock,design,bench`` on the twelve entries gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 43 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=1999.9 bench_beats_per_kcycle=799

Longest run of low count-link readies
-------------------------------------

Both columns come from the new bench, run by hand with Verilator. Seeds 13 and 14 of
``fresh_destination`` are judged against 96 cycles and every other run against 48. On the
frozen RTL bank_stress seeds 6 and 20 fail that check, and with a limit of 32 two_sources,
sparse and reset_core failed it as well.

=========================================  ============  ============  ==============
run                                        frozen RTL    revision 2    result
=========================================  ============  ============  ==============
workload, seed 1                           0             0             pass
two_sources, seed 2                        44            20            pass
commit_race, seed 3                        15            8             pass
read_error, seed 4                         0             0             pass
zone_switch, seed 5                        27            0             pass
bank_stress, seed 6                        67            24            pass
sparse, seed 7                             33            1             pass
threshold_cap, seed 8                      22            0             pass
slow_ack, seed 9                           0             0             pass
reset_core, seed 10                        35            0             pass
reset_reg (seed 11 frozen, 10 revised)     14            0             pass
reset_both, seed 12                        0             0             pass
fresh_destination, seed 13                 13            25            pass
fresh_destination, seed 14                 8             35            pass
bank_stress, seed 20                       67            18            pass
=========================================  ============  ============  ==============

On the frozen RTL both fresh_destination seeds fail on counts (seed 14: destination 114
slot 23 reads 0 at release, expected 1), and bank_stress seed 6 holds the readies low for 67
cycles in its both-parities phase. With revision 2 the phases of bank_stress seed 6 reach 20,
17, 18 and 21 cycles.

More seeds
----------

Seeds 1 to 60 of ``bank_stress`` and ``fresh_destination`` were run on both RTLs with the
new bench.

==========================================  ============  ============
figure                                      frozen RTL    revision 2
==========================================  ============  ============
fresh_destination runs passed               0 of 60       58 of 60
bank_stress runs passed                     3 of 60       46 of 60
bank_stress runs over the 48-cycle limit    53            0
bank_stress runs that hang                  14            14
longest low run, bank_stress                136           30
longest low run, fresh_destination          41            69
==========================================  ============  ============

* fresh_destination seeds 11 and 47 fail only the test's own demand of 30 pairs per grant (237
  pairs for 8 grants). The links wait for each fresh destination's ZERO, which the evacuator
  issued behind 23 cycles of reads and merges to other banks in seed 11. The runs are kept as
  they are.
* Every bank_stress failure of revision 2 is a hang in the every-bank phase. Seeds 11 and 20
  of the listed misses pass now, and seeds 3, 12, 18, 25, 27, 28, 38, 39, 48, 54, 56, 57, 58
  and 59 stop instead, so ``make bench-misses`` also runs seeds 3 and 12. Their cause was not
  traced.

Workload
--------

The workload figure of seed 1 fell from 814.4 to 799.0 beats per kcycle. Holding commits off a
bank for an aged parked update is the only change that moves it (14 commits held in the run),
and the figure follows such small changes unevenly. Over seeds 1 to 8 the mean is 804.6 on the
frozen RTL and 805.2 with revision 2.

Model
-----

``make model`` was run with the count pipeline model changed to the RTL's room rule (depth 3,
updates leave the last place to commits) and the new hold on commits. Both models found no
error and hit every cover (count pipeline 2,045,234 states in 111 s, evacuation protocol
492,364 states in 69 s). With the old queue depth of 2 the room rule kept a redirected update
from following a commit, so the covers of updates behind a commit were no longer hit. The
links are held at most 5 cycles at the model's size. The eight mutants of the count pipeline
model were run again and each was caught, the new ``mutant-t5`` (no hold on commits) with
``links held too long``. Its trace is the case that bank_stress seeds 6 and 20 hit on the
frozen RTL. The four mutants of the unchanged message model were not run again.

Coverage and mutants
--------------------

``signoff run --only coverage,mutants`` on the same commit gave::

    PASS  coverage     3 of 3 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 1073 s
    figures: lines 99.84%, branches 99.19%, mutants 86.7% (26 of 30), control mutants 100%

Four mutants survive, one more than in mutants-2, and 26 of 30 is the least that passes.
Survivor 10 is in the new arbiter code (bit 7 of ``candidate[bank] & first`` stuck at 1 before
``bank_first``). It keeps the links and every internal operation off one bank until they age,
which is slow but not wrong. In a scratch copy with that fault on bank 0 the workload fell to
251 beats per kcycle and every run still passed, because no run fails on throughput. Survivor
11 is in the evacuator's header writer, and 18 and 19 are of the same kind as in mutants-2.

Not run
-------

Synthesis, placement and the sign-off timing checks were not run on revision 2, so the gain on
the ``link_ready`` path is not measured. A Yosys pass over the link stage alone shows that the
D input of the ready flop now depends only on ``input_valid``, ``skid_held``, ``ready_q`` and
``link_valid``. The new input skid adds about 90 flip-flops, and the late ``steer_done`` now also
enables the input registers and the skid, which is not timed either. The four-state check
(``make xcheck``) passes.
