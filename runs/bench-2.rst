bench-2: count-link queue and overlapped evacuation
===================================================

After bench-1, three changes went in together: the count links park an update that loses
its bank in a four-entry queue of that bank instead of stalling both links; the evacuator
reads the next header while the current source merges, counts 16 granules a cycle, and builds
each move map and its forwarding inserts from one pass of count reads; and the bench no longer
judges the outputs in the time step in which ``rst_core_n`` falls (a zero-delay race that
failed ``reset_both`` once). ``signoff run --only lock,design,bench`` then passed all twelve
runs::

    PASS  bench        16 of 16 items passed, 74 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=2000 bench_beats_per_kcycle=664.5

=====================  ========  ========  ========
figure                 bench-1   bench-2   goal
=====================  ========  ========  ========
lookups per kcycle     1000.0    1000      1000
updates per kcycle     1999.8    2000      2000
beats per kcycle       482.7     664.5     1000
=====================  ========  ========  ========

A port monitor outside the repository showed the DRAM read channel moving data in 68% of the
measured cycles, held back by the block in 29% and idle in 2.5%. Of the 29 points, 22 are the
beat path waiting for race-tracker room, because commits wait for their bank behind queued adds
and aged internal operations, and 7 are header beats waiting for the header buffer. The count
unit's single internal-operation port is busy 63% of the time: each source costs about 56
operations (zeroing at admission, merge, move-map reads, and its share of a destination's
zeroing and write-back). A read-and-clear operation, a higher bank priority for internal
operations, or one internal port per bank would lift it. The destination's beat-0 read at
release is not a source beat, which caps the figure near 992 even with a busy channel.
