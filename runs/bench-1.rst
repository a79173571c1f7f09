bench-1: first runs of the top-level bench
==========================================

All twelve runs of the bench on the first complete RTL, through
``signoff run --only design,bench``. Nine passed. The figures of the workload run::

    FIGURE lookups_per_kcycle 1000.0
    FIGURE updates_per_kcycle 1999.8
    FIGURE beats_per_kcycle 482.7
    workload: 10000 cycles measured, 85 sources moved, 2 link stall cycles

Failures and their causes:

* ``read_error``: a destination whose beat-0 read-back failed at release got a live count of
  159 instead of its 161 packed granules.
* ``reset_core``: a window write was acknowledged during ``rst_core_n``. The crossing now
  brings the core reset into ``clk_reg`` and withholds the acknowledge.
* ``reset_reg``: after a register-domain reset the new ``ZONE_BASE`` of 0 reached sources in
  flight. The specification now applies a new ``ZONE_BASE`` only while the block is idle.
* ``updates_per_kcycle`` missed 2000 by two stall cycles, when both links hit one bank. The
  count unit now parks the losing update in a four-entry queue of its bank.
* ``beats_per_kcycle`` is half the goal. The read channel carries beats about 40% of the time,
  because the evacuator takes the next grant only long after the previous destination
  drains.

=====================  ========  ========
figure                 bench-1   goal
=====================  ========  ========
lookups per kcycle     1000.0    1000
updates per kcycle     1999.8    2000
beats per kcycle       482.7     1000
=====================  ========  ========
