bench-11: a beat-rate floor on seeds 1 to 6, and the hot-bank fault it catches
===============================================================================

A one-line fault in the evacuator's hot-bank register passes every run that CI made before
this record:

.. code-block:: text

   rtl/dfe_evacuator.sv, the HOT BANKS register
   RTL:   hot_banks <= (BANK_N'(1) << si_ctx[1:0]) | (BANK_N'(1) << si_dctx[1:0]);
   fault: hot_banks <= (BANK_N'(1) >> si_ctx[1:0]) | (BANK_N'(1) << si_dctx[1:0]);

With the fault the streaming source's own count bank is marked hot only when it is bank 0. The
hot banks steer two choices, both for throughput alone: the evacuator's arbiter serves an
internal operation on a bank that is not streaming first, and the context table allocates a
new context away from the hot banks where another bank is free. No count, address or order at
the ports changes; the block moves fewer source beats. The listed workload run (seed 1, random
initial values, ``+min_beats=812``) reads 814.6 on the faulty copy and passes.

New check
---------

``make bench-rate-floor`` runs the workload on seeds 1 to 6 from zero initial values with
``+min_beats=812``, so that each seed fails below the floor that the listed run already holds
(the lowest zero-initialized rate over seeds 1 to 6, 822.9, less their spread, 10.4; bench-10).
``make bench-rate-floor-fault`` builds a copy with the fault above
(``tests/cases/hot_bank_source.sed``) and must see the floor fail, with no error but the
floor's. Both run in CI (``make ci``, bench part). Every run used Verilator 5.046 with
``+zone_cleared`` and ``+period_ns=1``.

Results
-------

Source beats per kcycle, ``+test=workload +seed=N +zone_cleared``, zero initial values:

====  ========  ====================
seed  RTL       hot-bank fault
====  ========  ====================
1     823.6     814.6
2     822.9     808.3 (fails)
3     826.9     801.0 (fails)
4     830.8     807.4 (fails)
5     824.6     811.7 (fails)
6     833.3     795.4 (fails)
mean  827.0     806.4
====  ========  ====================

On the RTL every seed passes (``make bench-rate-floor``, about 65 s with a build of two
jobs). On the faulty copy ``make bench-rate-floor-fault`` sees five of six seeds fail, each
with one error, for example::

    ERROR cycle 30374: workload: 808.3 source beats per kcycle, below +min_beats=812
    BENCH FAIL: 1 errors

Other faults on the same rule
-----------------------------

Three more copies were built and run through the floor's runs (``bench-rate-runs
RATE_FLOOR=812``), to see how far the check reaches. They are probes, not part of CI:

.. list-table::
   :header-rows: 1

   * - copy
     - source beats per kcycle, seeds 1 to 6
     - floor
   * - destination bank also shifted right (``>> si_dctx[1:0]``)
     - 825.0, 835.2, 800.6, 823.4, 808.0, 825.0
     - fails on seeds 3 and 5
   * - no hot banks (``hot_banks <= '0``)
     - 784.5, 758.9, 797.1, 784.4, 799.5, 788.4
     - fails on all six
   * - context table ignores the hot banks (``alloc_spare`` unused)
     - 764.0, 799.8, 796.2, 801.4, 782.2, 787.1
     - fails on all six
   * - arbiter ignores the hot banks (``op_cool = op_req``)
     - 826.7, 843.7, 838.2, 827.3, 828.2, 839.1 (mean 833.9)
     - passes

What is not shown
-----------------

* The floor is 10.9 beats per kcycle under the lowest seed of the RTL, so a change that costs
  fewer beats than that on every seed passes it.
* The arbiter's preference for an operation on a bank that is not streaming is shown by no
  run: with it removed every seed passes and the mean rate rises from 827.0 to 833.9. On this
  workload the preference costs beats rather than saving them. The RTL is unchanged here; the
  rule stands as a listed weakness.
