bench-3: the frozen RTL
=======================

The RTL at freeze carries the placed-timing fixes of place-7, the throughput changes in the
count unit and the evacuator, and the scanner fix for a stale candidate. The bench gained
back-pressure on the DRAM and engine ports, a way-reuse case, link bursts into every bank and
a crafted read error, and every run now prints the forwarding lookup latency. The sign-off
command's checks on the sources gave::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 614 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=1999.9 bench_beats_per_kcycle=814.4

Coverage reached 99.84% of lines and 99.17% of branches. The check itself reported a fail only
because its pending row was still in place, which is now removed.

=====================  ========  ========  ========
figure                 bench-2   bench-3   goal
=====================  ========  ========  ========
lookups per kcycle     1000      1000      1000
updates per kcycle     2000      1999.9    2000
beats per kcycle       664.5     814.4     1000
lookup latency         4         4         5
=====================  ========  ========  ========

The updates figure of 1999.9 misses the goal of 2000 by one update in the 10,000-cycle
window. The run counted no cycle in which an offered update met a low ready (``0 link stall
cycles``), so the missing update was never offered by the mapping model; why the model
skipped that cycle was not traced. Counters in a scratch copy of the RTL (not kept) showed where the beats go:

* The count write-back had held the write channel while its 16 reads trickled in, so the next
  drain waited in 22% of the cycles and the build-buffer ring filled. It now reads the 16
  words in one run ahead of every other internal operation.
* A ZERO took 16 port cycles. It now takes one, and a per-bank register writes the words, so
  a source costs about 41 port operations instead of 59 (705 beats per kcycle).
* Merges waited behind commits and adds and held back the next source's reads. Internal
  operations now go ahead of adds and commits but behind the links (779).
* With the beat-path timing changes merged, the workload gave 814.4. The cause of that rise
  was not traced.

What holds the rate now: the read channel waits for the beat path in about 18% of the
cycles, because the race tracker fills while commits wait for the source's bank. Orders
tried and dropped: commits ahead of internal operations (738), internal operations held back
from busy banks (374 to 378), internal operations ahead of the links (793 to 821, but the
links stalled for 45 cycles in ``bank_stress``).

During the merge ``+test=zone_switch`` failed once: the new link-burst test had drawn eight
sources of one parity, while only four of a parity can hold a forwarding way while their
acknowledges wait. The test now draws four of each and fails on a missing region.
