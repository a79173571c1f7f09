gatesim-1: read_error from a random start
=========================================

The whole sign-off run on the routed base outline failed one gate-level case,
``+test=read_error +seed=4 +zone_cleared`` on the final netlist from random start 1. The
three other starts passed, and so did the RTL bench::

    ERROR cycle 8025: read error: 14 KEPT completions, 17 sources had an error
    read error: 14 kept, 15 freed, 17 error beats
    BENCH FAIL: 1 errors

Cause
-----

No source lost its KEPT completion. The run ended with 17 KEPT, one for each source with an
error, but it also freed three regions that the test had not made candidates. The test waits
for as many completions as it has candidates (29), and those three FREED completions ended
the wait while three KEPT completions were still to come.

The three regions came from a write to the live-count SRAM in the first clock edge. At that
edge the scanner's access registers (``access_state``, ``access_write``, ``access_region``,
``access_lane`` and ``access_word``) still hold their power-up values. ``access_state`` has a
synchronous reset and the others have none, and in simulation the reset synchronizer itself
takes its asynchronous reset only at that edge. With ``access_state`` at MERGE and
``access_write`` at 1, the addressed macro stores the merged word. The bench's stand-in for
the zone load had cleared the array at time 0, before that edge. A scratch probe bound to the macro
model showed, from random start 1 on the netlist::

    1 1000 PROBE ramwrite boomslang_dfe_tb.dut.u_u_zone_scanner.g_macro[0].u_sram.u_macro.u_ram_probe addr 187 data 06ce000006ce06ce

This gives regions 2992, 2993 and 2995 a live count of 206 with the flag clear, below the
test's threshold of 244, and the scanner queued them ahead of the test's candidates. At RTL
with ``+verilator+rand+reset+2`` the same write gave region 1191 a count of 126 on start 4.

The design is right. The specification keeps the live counts across both resets and gives
them no value at power-up, where the SRAM holds any contents and the metadata engine loads
the zone after the reset. Such a write can only happen in the first two clock edges from
power-up. In a reset during operation the access registers hold a real access, which the
reset completes or drops. No register reset can act before the first edge, so a reset on
the access registers would not change the result.

Fix
---

The macro model's ``+zone_cleared`` load now runs at the fourth falling clock edge, inside the
first reset of 40 cycles, instead of at time 0. The RTL is unchanged and the fix adds no
flip-flop.

Results
-------

==================================================  ==========  =============
run                                                 before      after
==================================================  ==========  =============
read_error seed 4, RTL, random starts 1 to 30       28 of 30    30 of 30
the 11 listed runs, RTL, random starts 1 to 10      109 of 110  110 of 110
the 11 listed runs, final netlist, ones and 1 to 3  43 of 44    44 of 44
``signoff run --only lock,design,bench``            PASS        PASS 15 of 15
==================================================  ==========  =============

At RTL the misses were starts 4 (16 KEPT) and 28 (15 KEPT). The netlist runs used the
sign-off's flattened final netlist and its build and run commands, with the corrected model,
and the before figures are those of the sign-off run. The bench check gave 828.0 beats,
2000 updates and 1000 lookups per kcycle, as before.

Not run
-------

The sign-off's gatesim check was not rerun, so the synthesized netlist was not simulated
with the corrected model.
