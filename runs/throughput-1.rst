throughput-1: beat rate at 8 tracker entries
============================================

``RT_ENTRIES`` went from 16 to 8, and the beat rate of ``+test=workload`` (seed 1) fell from
814.4 to 708.0 source beats per kcycle against the goal of 1,000. We then took three steps
on the commit path and removed the beat-0 read-back, judging each on the workload. The
tracker figures come from ``make bench-probe``, which binds a probe into the race tracker
and the context table. The sign-off bench cannot reach inside the design, so the probe stays
out of its file list, and the sign-off workload run prints only the rate and the beats read
from destination regions.

The sign-off command's bench check on the final RTL gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 31 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=2000 bench_beats_per_kcycle=841.5

and the probe build of the workload run::

    workload: 10000 cycles measured, 161 sources moved, 0 link stall cycles
    workload: 0 beats read from destination regions
    workload: 8 tracker entries, occupancy mean 5.08 peak 8, residency 7.77 cycles
    workload: commit wait mean 4.61 longest 27 cycles, 0 of 132 sources on their destination's bank
    workload: tracker refused a beat in 1583 cycles and was offered none in 395
    workload: residency 2.96 cycles before the commit, 4.61 waiting for its result, 0.20 at the head
    workload: a commit refused by the count unit in 1929 cycles, the next line to commit incomplete in 13

The steps:

* Allocation. A destination is placed away from the banks of every source waiting for one,
  and a source away from the open and the granted destination's banks. The banks of the
  streaming source and its destination are only spared. Before, 29 of 111 sources shared
  their destination's bank.
* Commit offer. The tracker offers a commit from its entry flops instead of a register, and a
  result that finds the result queue empty goes to the head in its own cycle.
* Same-cycle offer. A line that the beat being taken completes is offered in that cycle, with
  slot and contexts from the plan when it also starts in the beat.
* Beat 0 kept. A closed destination's bitmap and first free granule stay on chip until its
  release. With two copies the workload still read 47 destination beats (836.9 beats per
  kcycle), with four 11 (828.0), and with eight none (841.5), so eight were kept.

=========================  =======  ===========  =========  =============  ===========  ===========
step                       beats    occupancy    residency  commit wait    shared bank  beat-0
                           /kcycle  mean, peak   (cycles)   mean, longest  sources      reads
=========================  =======  ===========  =========  =============  ===========  ===========
16 entries (bench-3 RTL)   814.4    n/a          n/a        n/a            n/a          n/a
8 entries                  708.0    6.26, 8      11.33      6.47, 29       29 of 111    55
allocation                 778.5    5.98, 8      9.81       5.78, 35       0 of 122     61
commit offer               802.1    5.45, 8      8.73       4.69, 27       0 of 126     62
same-cycle offer           836.0    5.03, 8      7.76       4.62, 27       0 of 131     64
beat 0 kept                841.5    5.08, 8      7.77       4.61, 27       0 of 132     0
=========================  =======  ===========  =========  =============  ===========  ===========

The commit wait runs from the tracker's commit issue to its result. In the first two rows it
includes the register stage that the commit offer step removed.

The goal is missed after these attempts, and the best figure is 841.5. A line stays 7.8
cycles in the tracker against the 5 that 8 entries need. Of those, 4.6 cycles lie between the
commit's entry into the count unit and its result, and at least 4 of them are the unit's own
pipeline (commit buffer, bank read, modify, result register). The count unit also refuses a
new commit in 19% of the cycles, because its two-entry commit buffer is full. A scratch
count of one workload run (not kept) put 47% of the commit waits behind internal operations
on the source's bank, which the count arbiter serves ahead of commits, and 40% on a full
reissue queue of that bank. The remaining steps are thus in the count unit: a shorter commit
result path and a commit priority that does not hold back the next source's merge.

Also measured: the updates figure is 2000.0, after the mapping model walks on to the next
live line when eight random picks find none (1999.9 in bench-3). The run list passed all
twelve runs after every step, and the sign-off coverage check on the final RTL gave 99.88% of
lines and 99.27% of branches (``signoff run --only coverage``). Not run: netlist simulation
and synthesis, so the size at 8 entries with the eight beat-0 copies (about 4,000
flip-flops) is an estimate.
