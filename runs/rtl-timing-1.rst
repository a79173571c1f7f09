rtl-timing-1: port flops, unit reset copies and the move-map mask
=================================================================

RTL revision 2 takes on three causes of the timing misses of place-8 and signoff-2. The
routed database missed the output budget of ``map_own_valid`` by 28.9 ps, because every core
valid and ready output was a unit flop ANDed with an enable flop of its edge. The placed
database showed the single unit reset flop and the move-map mask decode at the top of the
worst list::

    -371.4  core_rst_q -> u_evacuator.u_durable.map_pick_valid
    -324.8  core_rst_q -> u_evacuator.st_idle
    -301.0  u_evacuator.result_word[0] -> u_evacuator.u_durable.queue_mask[48]

We traced the driver of every output bit in Yosys's flattened netlist of the RTL (``read_slang``,
``proc``, ``flatten``, ``opt -fast``). Besides the thirteen masked handshakes, the DRAM write
beats came through the read multiplexer of the two write slots. The same netlist showed that
the lookup ready, the write-response ready and the acknowledge ready, which have the same
function, had been merged into one flop behind three enables.

Changes
-------

* Every core valid and ready flop takes an asynchronous clear from the core synchronizer
  (``port_rst``) and drives its pin. The three enable flops and their gates are removed.
* The write channel has a port register with a spare register behind it in place of the
  two-slot ring. The port register loads through a clock gate, so ``dram_w_ready`` reaches one
  enable pin.
* Each of the five units takes its reset from its own kept flop behind the synchronizer.
* ``reg_ack`` leaves from its own flop with the clear described below.
* The durable unit decodes the move-map mask from the count unit's result a cycle ahead and
  registers it beside the evacuator's result register.

Output drivers
--------------

==================================  =====  ======================================  =====================================
output                              width  before                                  after
==================================  =====  ======================================  =====================================
map_lkp_ready                       1      flop and AND with the west enable       flop, asynchronous clear
map_rsp_valid                       1      flop and AND with the west enable       flop, asynchronous clear
map_rsp_hit, region, slot           20     flop                                    flop
map_cnt0_ready, map_cnt1_ready      2      one flop and AND with the west enable   one flop, asynchronous clear
map_own_valid                       1      flop and AND with the west enable       flop, asynchronous clear
map_own_op, map_own_region          14     flop                                    flop
dram_ar_valid                       1      flop and AND with the south enable      flop, asynchronous clear
dram_ar_addr, dram_ar_len           40     flop                                    flop
dram_r_ready                        1      flop and AND with the south enable      flop, asynchronous clear
dram_aw_valid                       1      flop and AND with the south enable      flop, asynchronous clear
dram_aw_addr, dram_aw_len           40     flop                                    flop
dram_w_valid                        1      slot multiplexer and AND                flop, asynchronous clear
dram_w_data                         512    slot multiplexer                        flop on a gated clock
dram_w_last                         1      slot multiplexer                        flop
dram_b_ready                        1      flop and AND with the south enable      flop, asynchronous clear, kept
cmp_grant_ready                     1      flop and AND with the notch enable      flop, asynchronous clear
cmp_done_valid                      1      flop and AND with the notch enable      flop, asynchronous clear
cmp_done_kind, region, dest         26     flop                                    flop
cmp_ack_ready                       1      flop and AND with the notch enable      flop, asynchronous clear, kept
reg_ack                             1      flop and two gates with the resets      flop, gated asynchronous clear
reg_rdata                           32     flop                                    flop
scan_out                            32     0 in the RTL, last chain flop           unchanged
==================================  =====  ======================================  =====================================

``reg_ack`` had its gates because a core reset in the acknowledge cycle of a core register
must withdraw the acknowledge at once. Its flop is now cleared by the register reset and,
while the core request flop is up, by the core reset seen in ``clk_reg``. Yosys's generic
synthesis of the revised RTL (``synth -flatten`` through ``fine:check``, no cell mapping)
keeps the five reset copies and the two ready flops apart.

Results
-------

The sign-off command on the sources::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 48 s
    figures: bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=1999.9 bench_beats_per_kcycle=814.4

Coverage and mutants on the same sources::

    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 1094 s
    lines_percent 99.84, branches_percent 99.29, mutants_percent 86.7, control_mutants_percent 100.0

The edits moved the draw. Of the 30 mutants over all modules 26 were caught, against 27 in
mutants-2. Survivors 9, 18 and 19 are the three of mutants-2. Survivor 31 is new to the draw
and lies outside the revised files: ``start_hit[12]`` stuck at 1 in the race tracker's drop
flag, so an aborted line in entry 12 would be committed. No run aborts a line held in that
entry, and the read-error test needs errors that reach every tracker entry to catch it.
This is open.

``make xcheck`` gave ``XCHECK PASS: 480 cycles with every control output known``, and ``make
xcheck-fault`` still fails on its planted fault, whose edit now matches the new ready
register. The forwarding lookup latency stays at 4 cycles for all 14,939 lookups of the
workload run. Outside the run list, 77 runs of eleven tests (seeds 11, 13, 14 and 20 to 23)
gave the same verdict on the revised and the frozen RTL, the listed misses included, and so
did 75 runs of the three reset tests (seeds 1 to 25). The workload gives the same beat rate
as the frozen RTL on seeds 1 to 5. A scratch check of the new mask against
the old decode saw no difference over 5,036 results.

=========================  ==========  ============
figure                     bench-3     rtl-timing-1
=========================  ==========  ============
lookups per kcycle         1000        1000
updates per kcycle         1999.9      1999.9
beats per kcycle           814.4       814.4
lookup latency (cycles)    4           4
gated outputs              14          0
flops on the unit resets   1           5
=========================  ==========  ============

Not run: synthesis in the flow, placement and every timing figure, so the gains at the pins
and on the reset trees are not measured yet. Equivalence, gate simulation and the crossings
check wait for a netlist, and ``make bench-misses`` was not run (the comparison above covers
its four runs). The 13 port flops with an asynchronous clear are not scan flops.
