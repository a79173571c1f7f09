bench-5: drain hang of bank_stress and the seed sweep
=====================================================

In the every-bank phase of ``+test=bank_stress``, seeds 11 and 20 left one source draining
until the phase's limit of 30,000 cycles::

    ERROR cycle 45776: bank stress, every bank: 51 of 52 sources completed after 30000 cycles

A context keeps its ``ctx_dest_id`` when it is freed. When it was taken again as a
destination, updates parked for it carried the old value, which named the source it had
served. The count unit marks the context named by a parked update busy, so that source could
not leave its drain while the links kept the park queue filled. The context table now sets
``ctx_dest_id`` to the context's own number at allocation, and a source's value is replaced
when it is given a destination.

We ran all three phases of bank_stress on seeds 1 to 40, each with a fresh build of the
bench (Verilator 5.046, ``+zone_cleared``), before and after the fix at 16 tracker entries,
and again on the RTL of run throughput-1 (8 entries, same-cycle commit offer, beat 0 kept
on chip).

=========================================  ===========================  ============================
RTL                                        every-bank phase, 1 to 40    other failures
=========================================  ===========================  ============================
before the fix, 16 entries                 11 hang (11, 12, 20, 26,     none
                                           27, 30, 31, 32, 35, 36, 38)
context table fix, 16 entries              none hang                    seed 15, ready low 45 cycles
RTL of throughput-1, 8 entries             none hang                    none
=========================================  ===========================  ============================

The bound that bank_stress puts on a run of low link readies in its one-bank phase is 32
cycles. Seeds 41 to 100 on the RTL of throughput-1 show no hang, but seed 45 holds the
readies low for 35 cycles. With the same-cycle commit offer alone (before beat 0 was kept),
seeds 17, 49 and 93 did so for 40, 35 and 36 cycles. A source's commits then reach its bank
every cycle, their destination adds keep that bank's reissue queue at the level that gives
parked updates no room, and a parked update without room does not ask for the bank, so it
does not age. This is the open part of review row T5, which lies in the count unit. Seed 45
is listed in ``make bench-misses``, from which the bank_stress seeds 11 and 20 are removed.

While bringing ``RT_ENTRIES`` to 8, seed 5 moved a stale granule::

    ERROR cycle 7645: moved line: region 3688 slot 16 granule 0 does not hold line 473105 (3696,17)

The eighth line start of a beat wraps onto the newest entry, at distance 0 from it, and its
clock gate compared the rank of 8 with that distance and never opened. The gate is now
matched at distance 0 while every entry is free. No run of the list drew a beat of eight
line starts, so only the sweep showed it. ``+test=threshold_cap`` now adds two sources of
live one-granule lines, whose every data beat takes all eight entries. With the tracker
before the fix it fails at once::

    ERROR cycle 4124: moved line: region 2211 slot 7 granule 0 does not hold line 3975 (31,7)

With the context table fix taken out again, the run list still passed, because seed 6 of
bank_stress never met the hang, while 22 of seeds 1 to 40 hung. The run list now runs seed 2,
which hangs without the fix::

    ERROR cycle 46165: bank stress, every bank: 55 of 56 sources completed after 30000 cycles

The mutant draw on the RTL of throughput-1 (``signoff run -j 2 --only mutants``) caught 26 of
30 and 20 of 20. One survivor held ``start_hit[4]`` of the tracker at 1 in the logic of
``entry_drop``, so entry 4 never dropped a line that a read error cut. The read_error run
drew seven errored sources, and none of their aborts met entry 4. It now draws 14, and with
the survivor planted in a scratch copy seed 4 fails::

    ERROR cycle 6757: line 3623:73 at or after the read error (slot 73) was moved

The draw then caught 27 of 30 and 20 of 20. The survivors are a bit of one kept beat-0 copy
held at 0 (it changes a recount only when exactly one of two neighbouring lines dies between
durability and release), an arm of the write-back's header writer and a constant in a count
queue.

With these bench changes ``signoff run --only lock,design,bench`` passed all twelve runs::

    PASS  bench        16 of 16 items passed, 30 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=2000 bench_beats_per_kcycle=841.5

Coverage, measured before the read_error change, reached 99.88% of lines and 99.27% of
branches. Not run: the sweep on the netlist.
