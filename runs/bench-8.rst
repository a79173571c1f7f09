bench-8: RTL revision 3
=======================

Revision 3 mends defects seen at the block's ports, each against a rule of the interface
specification or the requirements. Every mend has a bench case that fails on revision 2
(commit ``cc5e283``) and passes on revision 3 (commit ``7b842fa``). The sign-off takes at
most twelve listed runs, so the new cases run as second tests (``+then=``) after a reset of
both domains. Every run used Verilator 5.046 with ``+zone_cleared`` and ``+period_ns=1``.

Defects and cases
-----------------

=========================================  =====================================  ==============================================  ==========
defect                                     listed run                             revision 2                                      revision 3
=========================================  =====================================  ==============================================  ==========
the walk used a live-count word read in    destination_zero seed 13               fail, 16 errors: region 751 acquired again      pass
the cycle a write of it was taken          +then=stale_live_count                 after FREED, its move map read as counts
sparse sources held every source context   sparse seed 7 +then=full_contexts      fail: 0 of 40 sources completed after 20,000    pass
and the destination never closed                                                  cycles
CTRL written 0 during a core reset         reset_both seed 12                     fail: an ACQUIRE after STATUS.idle read 1 with  pass
                                           +then=reset_config                     enable 0
reg_ack cleared between ``clk_reg`` edges  zone_switch seed 5 +then=reset_ack     fail: reg_ack fell 7.0 ns after an edge         pass
by the core reset
FREED and KEPT before the RELEASE_DONE     two_sources seed 2                     fail, 628 errors                                pass
transfer                                   +then=release_order
an ack or marker before its MOVED,         commit_race seed 3 +then=early_answer  fail, 471 errors                                pass
ACQUIRE or RELEASE transfer
protocol errors of one cycle counted once  threshold_cap seed 8                   fail: 3 counted for 13                          pass
                                           +then=protocol_errors
a kept source's beat-0 read error left     read_error seed 4                      fail: region 426 acquired twice in one pass     pass
its live count unflagged                   +then=kept_beat0_error
forwarding inserts starved by a lookup     bank_stress seed 2 +then=busy_way      fail: 1 of 7 sources moved after 5,000 cycles   pass
every cycle
=========================================  =====================================  ==============================================  ==========

Each new case also passed on the other seeds tried (1 to 20 for the completion cases, 1 to 7,
13 and 14 for busy_way, 1 to 10 and 21 to 23 for stale_live_count, 1 to 6 for the reset cases).
Three checks were added to every run: an ACQUIRE of a region whose known live-count word is 0
or flagged fails, ``reg_ack`` must change only at ``clk_reg`` edges, and ``map_lkp_ready``, both
count-link readies and ``cmp_ack_ready`` must be up by the fifth ``clk_core`` edge after
``rst_core_n`` rises (seen failing on a copy of the bench that asks for them at the second).

A register or core reset used as data can only go wrong with skew between its loads, which a
zero-delay simulation cannot show. ``make reset-data`` elaborates the RTL in Yosys and fails on
any data, enable, synchronous-reset or macro pin reached from a reset synchronizer output
without a register stage in its own clock. On revision 2 it names 87 such loads, among them
``cfg_enable``, the front's ``dest_open`` and ``item_close``, the context phases, ``reg_ack``
and the register port's state. On revision 3 it passes with 8 synchronizer output bits and 13
register stages, and ``make reset-data-fault`` plants two loads that it must name. CI runs
both.

dfe_granule_classify, which nothing instantiated, left the tree. The netlist did not change.

Workload
--------

``make bench-rate`` (seeds 1 to 6) and ``make bench-probe`` (seed 1):

=====  ===============  ============================
seed   beats per        live lines per data beat
       kcycle           at the header merge
=====  ===============  ============================
1      823.6            0.814
2      822.9            0.803
3      826.9            0.807
4      830.8            0.812
5      824.6            0.815
6      833.3            0.800
=====  ===============  ============================

On revision 2 the same bench gave 825.3 to 832.4 (828.0 on seed 1) at 0.798 to 0.816 live lines
per data beat, so the figure is the stated workload's and revision 3 leaves it within the seed
spread. Lookups and updates stay at 1000 and 2000 per kcycle, and every lookup takes 4 cycles.
The probe reads 8 tracker entries at a mean occupancy of 5.16, a residency of 8.06 cycles,
4.68 of them waiting for the commit result (longest 33), the tracker refusing a beat in 1,751
of 10,000 cycles, 1 of 129 sources on its destination's bank and 10 destination beats read
back. With ``+max_length`` the rate is 306.9 at 2 granules a line and 212.5 at 1. Revision 2's
RTL with the same bench gives 309.3 at 2 granules, so the 404.4 of bench-7 came from the
earlier bench.

The workload's updates are spread over the 4,096 regions of the zone, so few reach a waiting
source and its lines stay live up to the merge. In a probe build that is not part of the
repository, aiming 30% of the updates at open regions loaded the count banks and gave 730 to
752 beats per kcycle at the same 0.80 to 0.82 live lines per data beat.

Sign-off bench check
--------------------

``signoff run --only lock,design,bench``: design 14 of 14, bench 16 of 16, figures
``bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=2000 bench_beats_per_kcycle=823.6
bench_live_lines_per_data_beat=0.814``.

Not covered
-----------

* The bound of 16 ``clk_reg`` cycles for a configuration write to reach the core is
  derived from the handshake (at most about 9 cycles) and was measured at 82.3 ns over 400
  writes in an instrumented build, but no listed run checks it.
* STATUS.idle now also waits for a candidate in the admission's offer or taken state, which
  can only meet a STATUS read when the synchronizer splits the configuration and access
  requests. No zero-delay run shows it.
* stale_live_count hits the window only at source gaps of about 11 to 16 entries, so a
  change of the durability timing can stop it from reaching the old fault.
* A stray marker taken just before its ACQUIRE or RELEASE transfer but held in the count
  links' input buffer behind a stall until after it still matches. The interface
  specification states this.
* When the open destination's own sources hold every source context, it closes only after
  512 idle cycles.
* The Murphi models were not run again on revision 3.
