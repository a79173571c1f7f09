mutants-2: the draw on the frozen RTL
=====================================

The new bench cases caught three survivors of mutants-1 (the lookup's ``set_select[31]``,
the move-map mask condition and the count unit's link entry) on the RTL before freeze,
28 of 30 and 20 of 20. On the frozen RTL the tool draws a new set::

    PASS  mutants      2 of 2 items passed, 614 s
    mutants_percent 90.0, control_mutants_percent 100.0

Survivors, each still owed a better test:

* 10: ``dfe_evac_header_writer.sv`` line 101, the arm ``if (hw_grant)`` never taken in the
  logic of ``u_release.u_back_writer.returned``. Equivalent: ``returned`` is 0 whenever the
  state is not READ, since READ is left only when the 16th result wraps the counter to 0. A
  k-induction run (sby) on a scratch copy of the module with that invariant added proves it;
  a false variant of the invariant fails to prove. The copy is not in the repository.
* 18: ``dfe_clock_gate.sv`` line 9, the CLK pin of one race-tracker entry's clock gate
  (``g_entry[14].g_granule[6]``) inverted, so its registers capture on the falling edge.
  Taken as equivalent, without a proof: a gate opens only for a free entry or the newest
  one, and the newest entry is offered to the packer only once its line has ended. On a
  scratch copy that flags a gate open while its entry is offered, no such cycle came in the
  twelve runs; a hash of every output at every clock edge was the same for the RTL and the
  mutant in all twelve (11 to 327 falling-edge writes a run). A formal proof would need the
  beat planner in the model.
* 19: ``dfe_count_queue.sv`` line 81, bank 2's park queue: entry 3's pop constant becomes 2.
  Equivalent: in both counts entry 3 is empty after the cycle, and two pushes at count 3
  never occur (a second push needs room for two). A miter of the queue against the mutant,
  with the count unit's push and pop rules assumed, is proved by k-induction (sby, scratch);
  with the rule dropped it fails at step 4. The assumed rules never fired as violations in
  the twelve runs on a scratch copy with checks added.

The check ran on 6 threads beside the layout runs.
