bench-9: configuration bound
============================

The interface specification bounds the time that a write of CTRL, THRESHOLD or ZONE_BASE
takes to reach the core at 16 ``clk_reg`` cycles from its acknowledge, or from the end of a
core reset if that is later. Until now no run checked it, and only a derivation of about 9
cycles stood for it. The bench now measures it on RTL revision 3 (commit ``7b842fa``), which
did not change. Every run used Verilator 5.046 with ``+period_ns=1``.

Check
-----

We observe the crossing's core-side configuration outputs ``cfg_enable``,
``cfg_threshold`` and ``cfg_zone_base``. They are the registers that the core loads from the
handshake (enable masked by the register reset seen in ``clk_core``), and the core reads its
configuration nowhere else: the zone scanner takes enable and the threshold straight from
them, and the evacuator takes enable and loads its zone base from ``cfg_zone_base`` while no
context is open.

* A write counts from the ``clk_reg`` edge that raised its ``reg_ack`` to the first edge at
  which the core holds the written value (THRESHOLD capped at 244) and keeps it until the next
  write. More than 16 cycles is a bench error that names the register, the value and the
  count, and ``+config_bound=N`` sets another bound.
* A later write to the same register replaces the one in flight, which counts as overtaken.
* A core reset moves the start of a write still in flight to its end. Every value that
  differs from the core's reset value is measured again from the end of the reset.
* A register reset ends every measurement and is not timed.
* At the end of each test the bench waits out the bound and fails on a value that never
  arrived. It prints one line per test.

The sign-off bench may not reach inside the design, so a probe (``tb/dfe_config_probe.sv``)
copies the three outputs into the bench's probe package and is bound in only by ``make
bench-config``. That target builds the bench with the probe and runs the twelve listed runs,
and it fails unless every run passes and every test measured a write. CI runs it after the
sign-off bench. Without the probe, as in the sign-off's own runs, each test prints
``config bound: not measured``.

Results
-------

Lines from the zone_switch run (seed 5, then reset_ack) and the reset_core run (seed 10, then
reset_reg)::

    config bound: worst 9 clk_reg cycles over 19 writes, worst 6 over 3 values after a core reset, 3 overtaken or cut, bound 16
    config bound: worst 9 clk_reg cycles over 22 writes, worst 7 over 20 values after a core reset, 0 overtaken or cut, bound 16
    config bound: worst 9 clk_reg cycles over 6 writes, worst 7 over 196 values after a core reset, 0 overtaken or cut, bound 16
    config bound: worst 9 clk_reg cycles over 10 writes, worst 0 over 0 values after a core reset, 0 overtaken or cut, bound 16

===============================================  ==============  ==============  ====================
listed run                                       first test      second test     after a core reset
                                                 writes, worst   writes, worst   values, worst
===============================================  ==============  ==============  ====================
workload seed 1                                  4, 9            none            none
two_sources seed 2 +then=release_order           4, 9            4, 9            none
commit_race seed 3 +then=early_answer            4, 9            4, 9            none
read_error seed 4 +then=kept_beat0_error         4, 9            4, 9            none
zone_switch seed 5 +then=reset_ack               19, 9           22, 9           3, 6 and 20, 7
bank_stress seed 2 +then=busy_way                4, 9            4, 9            none
sparse seed 7 +then=full_contexts                6, 9            4, 9            none
threshold_cap seed 8 +then=protocol_errors       4, 9            4, 9            none
slow_ack seed 9 +then=kept_recount               4, 9            4, 9            none
reset_core seed 10 +then=reset_reg               6, 9            10, 9           196, 7
reset_both seed 12 +then=reset_config            11, 9           12, 9           8, 6 (reset_config)
destination_zero seed 13 +then=stale_live_count  4, 9            16, 9           none
===============================================  ==============  ==============  ====================

All twelve runs passed, with 162 writes measured and at most 9 cycles, and 227 values taken
again after a core reset in at most 7. The 3 overtaken values are THRESHOLD values due again
after a core reset in way_reuse and link_bursts, which write THRESHOLD 5 cycles after the
reset ends. Workload,
zone_switch, threshold_cap, reset_config, reset_core, reset_ack and reset_reg as first tests
on seeds 1 to 8 also passed, each at a worst of 9 cycles. The worst case is a write
acknowledged at the edge at which the crossing has just taken its held copy: the handshake in
flight ends 7 edges later, and the next one brings the new value to the core before the
ninth.

``make bench-config-fault`` runs threshold_cap (seed 8) with the bound at 2 cycles, and must
see the run fail on the first write::

    ERROR cycle 356: config bound: ZONE_BASE aaff not at the core 3 clk_reg cycles after its acknowledge (bound 2), core has 0
    BENCH FAIL: 4 errors
    the configuration bound failed at 2 clk_reg cycles, as it must

Not checked
-----------

* The sign-off's bench runs on RTL and netlists do not measure the bound. Only ``make
  bench-config`` does.
* How soon the reset values that ``rst_reg_n`` restores reach the core. The specification
  gives no bound for them, and the core sees the block disabled during that reset.
* The evacuator's own copy of the zone base, which follows ``cfg_zone_base`` only while no
  context is open. The bench moves ZONE_BASE to another zone only with no context open.
* The runs are zero-delay, so no synchronizer takes an extra cycle to resolve. One extra
  cycle at the rise and at the fall of the acknowledge in its ``clk_reg`` synchronizer would
  give 11, within the bound.
* The error for a value that never arrived by the end of a test, which only a test ending
  inside a core reset can reach, was not seen. The bound error was also seen, for writes and
  for values after a core reset, on a copy of the probe with the threshold tied to 128 (not
  in the repository).
