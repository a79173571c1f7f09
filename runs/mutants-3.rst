mutants-3: proofs of the three survivors
========================================

The draw on the frozen RTL, with the bench unchanged, keeps the three survivors of mutants-2.
The check ran on one core::

    PASS  mutants      2 of 2 items passed, 1864 s
    note: survivor 10 (all): rtl/dfe_evac_header_writer.sv:101: the arm 'if (hw_grant) begin' is never taken, in the logic of u_evacuator.u_release.u_back_writer.returned
    note: survivor 18 (all): rtl/dfe_clock_gate.sv:9: ... inverted at pin CLK of u_beat_path.u_tracker.g_entry[14].g_granule[6].u_gate.u_cell
    note: survivor 19 (all): rtl/dfe_count_queue.sv:81: bit 0 of a constant inverted in 'count == COUNT_W'(entry)', in the logic of u_count_unit.g_bank[2].u_park.entry_data

The bench check on the same sources passed 16 of 16 items in 44 s, with 1000 lookups, 1999.9
updates and 814.4 beats per kcycle. Coverage was not run again.

Each survivor now has a k-induction proof (SymbiYosys with Yices) in ``formal/``, run by
``make proofs``. A miter compares the module with a copy that ``formal/mutate.py`` makes from the
RTL by a text substitution, which must match exactly once. The copies and the proofs are
written to ``build/formal``.

==========  ============================================  ===============================  ======
survivor    change                                        proof                            result
==========  ============================================  ===============================  ======
10          the grant in OWN no longer clears             ``header_writer``, miter with    PASS
            ``returned`` in the back writer               free inputs
19          entry 3 of bank 2's park queue takes the      ``park_queue``, miter under the  PASS
            second push on a pop at count 2, not 3        count unit's rules
(rules)     the count unit's push and pop rules at        ``park_rules``, on the count     PASS
            every park queue                              unit with free inputs
18          one race-tracker clock gate with its clock    ``tracker_gate``, beat planner   PASS
            inverted                                      and tracker with free inputs
18          (the same)                                    ``packer_offer``, two packers    PASS
                                                          with free inputs
==========  ============================================  ===============================  ======

The proofs rest on these facts:

* Survivor 10 is equivalent at the module's ports for every input. Its result counter is zero
  outside READ, because READ is left only when the sixteenth result wraps it.
* Survivor 19 is equivalent while a second push comes only with room for two at the current
  count and a pop only with a valid head. The miter compares every output, and an entry's data
  only while the entry is valid, since the count unit reads no other. ``park_rules`` proves the
  two rules in every state of the count unit. The valid entries are always the first ``count``.
* Survivor 18 captures on the falling edge the same ``bt_data`` that the design captures on
  the next rising edge, since ``bt_data`` comes from a rising-edge register in the read stage.
  The early value can reach an output only through ``pk_data``, which carries the head entry.
  ``tracker_gate`` proves that no gate is open on the head entry while it lies between the
  head and issue pointers, nor while a line is offered. It needs the tracker's pointers, the
  registered gates and ready as functions of the current plan, the queued plans consistent in
  themselves, and a plan that continues the newest line only behind one that leaves it open.
  ``packer_offer`` proves that two packers whose ``pk_data`` differ in every cycle without an
  offered line give the same outputs, with ``wr_data`` compared only under ``wr_valid``.

The proofs take 150 s together, most of it in ``packer_offer``, whose 512-bit rotation makes
the induction step slow. The tracker proof also passes with ``RT_ENTRIES`` set to 8.

Survivor 18 rests on the region format (interface specification, Region format): the first
data granule of a source starts slot 0. Without that assumption a bounded search finds a gate
open on a pending head entry at step 5, where the first beat of a source continues the newest
line of the source before it. A header whose first data granule is not a line start would then
let the mutant change a moved line. The specification does not say what the block does with
such a header, so no bench case was written for it, and the sign-off command, which proves at
the ports, cannot set this mutant aside. Two links were read from the RTL and are not in the
proofs: ``bt_data`` comes from a rising-edge register, and ``pk_data`` is the head entry's data.

``make proofs-fault`` gives each proof a faulty copy, and each must fail with a trace:

================  ==================================================  ==================
proof             faulty copy                                         failed at
================  ==================================================  ==================
header_writer     the grant no longer clears the issue counter        step 20, outputs
park_queue        entry 2 takes the second push at count 3            step 2, entry data
park_rules        the count unit parks a second update with room      step 6, rule
                  for one
tracker_gate      gates also open on the beats after a read error     step 5, property
packer_offer      a closing row padded with stale data, not zeros     step 2, ``wr_data``
================  ==================================================  ==================

The tracker's fault runs a bounded search with the induction invariants left out, so only the
property itself can fail.

The proofs name signals, not lines, and every copy is made again from the RTL on each run. A
renamed or removed signal stops a proof with an error, and ``mutate.py`` stops when its pattern
does not match exactly once. The miters repeat the ports of the header writer, the count queue
and the packer, the park queue's depth of 4 and the width of a parked update, which must follow
the RTL by hand.
``park_rules`` reads the count unit's ``park_push``, ``park_count``, ``park_valid``, ``grant``,
``PARK_REQ`` and ``PARK_DEPTH``. ``tracker_gate`` reads the tracker's pointers, gates, ready,
entry state and record count, and the planner's plan registers and source registers, and
``packer_offer`` the packer's skid, request and staging registers.

=============================  ==================  ==================
figure                         mutants-2           mutants-3
=============================  ==================  ==================
mutants caught                 27 of 30 (90%)      27 of 30 (90%)
control mutants caught         20 of 20 (100%)     20 of 20 (100%)
survivors with a proof         none committed      3 of 3
=============================  ==================  ==================
