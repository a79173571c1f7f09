mutants-2: the draw on the frozen RTL
=====================================

The new bench cases caught three survivors of mutants-1 (the lookup's ``set_select[31]``,
the move-map mask condition and the count unit's link entry) on the RTL before freeze,
28 of 30 and 20 of 20. On the frozen RTL the tool draws a new set::

    PASS  mutants      2 of 2 items passed, 614 s
    mutants_percent 90.0, control_mutants_percent 100.0

Survivors, each still owed a better test:

* 10: ``dfe_evac_header_writer.sv`` line 101, the arm ``if (hw_grant)`` never taken in the
  logic of ``u_release.u_back_writer.returned``. No run makes the back writer's request wait
  for its grant in the cycle in which its result returns.
* 18: one race-tracker clock gate with its clock inverted. A zero-delay simulation cannot
  show a capture half a cycle early that is read only cycles later.
* 19: bank 2's park queue, bit 0 of an occupancy constant inverted. The entry that it
  selects is always written again before it becomes valid, so the bench cannot see it at
  the ports.

The check ran on 6 threads beside the layout runs.
