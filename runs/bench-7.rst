bench-7: the destination ZERO hazard window and four kept headers
=================================================================

The review of RTL revision 2 asked whether +test=destination_zero really brings commit adds
to a destination before its ZERO. A pass would prove nothing if the ZERO always ran at once.
The case now counts its window, and this run records the counts, the workload with the four
kept destination headers of revision 2 and with shorter lines, and the sign-off bench check.

Two figures are counted. The bench counts, at the ports, the increments that name a
destination within 16 cycles of its grant. A ZERO writes 16 words, so each of them reaches the
destination before its ZERO can have finished, and the case fails when there is none. The
probe of ``make destination-zero-probe`` counts the destination ZEROs held 8 cycles or more
at the operation port while a counted source waits for them. On the copy of ``make
destination-zero-fault``, which places the source at the grant, the first commit reaches the
destination 10 cycles after its allocation, and the counts are wiped where the ZERO started
23 to 27 cycles after it. The sign-off bench cannot reach inside the design, so the probe
stays out of design.json.

Seeds
-----

Every run used one Verilator 5.046 build with ``+zone_cleared`` and ``+period_ns=1``. The
last column is the copy of ``make destination-zero-fault`` on the same seed.

=====  =========  ===================  ===================  ===============  ==============
seed   RTL        increments before    ZEROs held 8 cycles  longest          copy placing
                  the ZERO (grants)    or more (longest)    ready-low run    at the grant
=====  =========  ===================  ===================  ===============  ==============
1      pass       84 (14 of 14)        1 of 14 (15)         27               pass
2      pass       84 (14 of 14)        2 of 14 (22)         33               fail
3      pass       82 (14 of 14)        4 of 14 (28)         38               fail
4      pass       84 (14 of 14)        2 of 14 (27)         42               pass
5      pass       84 (14 of 14)        3 of 14 (28)         40               fail
6      pass       84 (14 of 14)        2 of 14 (32)         45               fail
7      pass       84 (14 of 14)        3 of 14 (20)         32               pass
8      pass       84 (14 of 14)        2 of 14 (25)         35               pass
9      pass       84 (14 of 14)        0 of 14 (5)          24               fail
10     pass       82 (14 of 14)        4 of 14 (37)         49               fail
13     pass       82 (14 of 14)        4 of 14 (22)         34               fail
=====  =========  ===================  ===================  ===============  ==============

The window opened on every seed for the link increments and on 9 of 10 seeds for commits.
The copy fails on seed 9 although no ZERO was held 8 cycles there, so the copy's own timing
differs from the RTL's and the probe figure is a lower bound. The longest ready-low run is
within the 96 cycles allowed while updates name a fresh destination, but seed 10 exceeds the
48 cycles of the other runs.

Both checks were seen to fail. A copy of the bench that sends no increments into fresh
destinations (seed 13) printed::

    destination zero: 0 of 14 grants took 0 increments within 16 cycles of the grant, before their ZERO could finish
    ERROR cycle 12606: destination zero: no increment reached a destination before its ZERO could finish
    BENCH FAIL: 1 errors

and ``make destination-zero-probe DESTINATION_ZERO_SEEDS=9`` ended with::

    0 seeds held a destination ZERO 8 cycles or more
    make: *** [Makefile:167: destination-zero-probe] Error 1

Workload with four kept headers
-------------------------------

RTL revision 2 keeps four destination headers instead of eight. ``make bench-probe`` on
seed 1 printed::

    FIGURE beats_per_kcycle 828.0
    workload: 11 beats read from destination regions
    workload: 8 tracker entries, occupancy mean 5.14 peak 8, residency 7.98 cycles
    workload: commit wait mean 4.67 longest 25 cycles, 0 of 130 sources on their destination's bank
    workload: tracker refused a beat in 1692 cycles and was offered none in 415

The rate matches the four-copy step of throughput-1 (828.0, 11 beats read back), 9.2 below
the 837.2 of bench-6 with eight copies.

Short lines
-----------

The review also asked for the workload with shorter lines. The workload takes the longest line
length from ``+max_length`` (8 unless set by hand, which gives 4.5 granules on average), and
the probe build ran seed 1 at 1, 3 and 8, for lines of 1, 2 and 4.5 granules on average. The
sources stay 40 to 50% live. Lines a cycle are the mean occupancy over the residency.

=============  ==========  ==============  ===============  =========  ===========
mean line      beats       beats refused   occupancy mean   residency  lines a
(granules)     /kcycle     (of 10,000)     (peak)           (cycles)   cycle
=============  ==========  ==============  ===============  =========  ===========
1              207.6       6,521           4.92 (8)         7.86       0.63
2              404.4       4,548           5.53 (8)         8.36       0.66
4.5            828.0       1,692           5.14 (8)         7.98       0.64
=============  ==========  ==============  ===============  =========  ===========

All three runs pass. The tracker moves about 0.65 lines a cycle whatever their length, so
the beat rate falls in proportion to the live lines a beat brings. Sources of 2-granule lines
stream at half the rate of the workload, and of 1-granule lines at a quarter.

Throttled write channel
-----------------------

The review expects a fresh destination's ZERO to wait behind write-back reads that need the
DRAM write channel. ``+w_ready_rate`` (per mille, set by hand) throttles ``dram_w_ready`` in
every test. The longest ready-low runs stayed within the 96 cycles allowed:

=====================  =================  ==========  ==========================
test                   ``dram_w_ready``   seeds       longest ready-low run
=====================  =================  ==========  ==========================
destination_zero       every cycle        1 to 5      27 to 42, all pass
destination_zero       25% of cycles      1 to 5      20 to 50, all pass
destination_zero       5% of cycles       1 to 10     19 to 48, all pass
fresh_destination      every cycle        1 to 5      22 to 34, seeds 1 and 4 miss
                                                      their pair demand
fresh_destination      25% of cycles      1 to 5      21 to 30, all pass
fresh_destination      5% of cycles       1 to 10     19 to 22, all pass
=====================  =================  ==========  ==========================

The throttle slows the whole evacuation, and no run showed a ZERO held by a write-back. The
runs do not bound the wait, so the limits stay observed figures.

Read errors on a completing beat
--------------------------------

A commit is offered in the cycle the beat that completes its line is taken, so the review
asked whether read_error has beats that err while completing a line. The case now counts,
from the layout it builds, the error beats that end a live line begun earlier and those that
hold a whole live line, and fails when either count is 0. Seeds 1 to 10 all pass, with 2 to
5 and 4 to 8 such beats of 15. The run-list seed 4 printed::

    read error: 2 of 15 planned error beats end a live line begun earlier, 4 hold a whole live line

A scratch copy of the race tracker whose lines also complete on an errored beat
(``end_hit`` from ``beat_take`` instead of ``write_take``) fails seeds 4, 1 and 2 with 23,
111 and 104 errors, for example::

    ERROR cycle 5630: line 789:59 at or after the read error (slot 59) was moved

and a copy of the bench that matched no line end printed::

    ERROR cycle 8025: read error: no error beat ends a live line, or none holds a whole one

Port count
----------

The review found that the plan's Pins table (1,431 pins, 1,375 kept) disagrees with the 1,377
kept pins of strip-1. The top module's port list from Verilator (``--json-only``) has 1,431
signal bits: 1,118 ``dram_``, 83 ``reg_``, 65 scan, 56 ``cmp_``, 104 ``map_`` and five clock,
reset and test inputs. So the table is right, and 1,375 signal pins are kept. The pin
comparison also holds the supply straps, and VDD and VSS would be the other two. The pin list
itself was not read here.

Sign-off bench check
--------------------

``signoff run signoff/boomslang_dfe.toml --only lock,design,bench`` on the final bench gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 30 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=2000 bench_beats_per_kcycle=828

and ``signoff run -j 3 signoff/boomslang_dfe.toml --only coverage,mutants``::

    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 736 s
    lines 99.89%, branches 99.32%, mutants 90.0% (27 of 30), control mutants 100%

The three survivors are those of bench-6. Not run: netlist simulation and the protocol
models. The Murphi model of a ZERO as 16 word writes among aged adds does not exist yet.
