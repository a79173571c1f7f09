mutants-1: the first mutant draw
================================

The first attempt stopped before any mutant: with no mutant on, the workload failed on the RTL
as Yosys reads it (9,579 errors, 140.8 beats per kcycle), while it passed on the RTL itself.
Three writes of a 16- or 64-bit field at a run-time index (in the scanner, the move-map
builder and the write slots) come out of Yosys as a shift whose select has a negative start::

    _52912_[$signed(-{access_field,4'h0}) +: 64]

and Verilator 5.046 ignores the negative start, so every field landed in field 0. Icarus gives
the right result. Replacing the clock gates by enable flops changed nothing. The three writes
are now loops over the constant field positions, which is the same logic.

The bench also gained directed cases for four survivors of a trial draw (a stale forwarding
valid bit, same-cycle pairs into every bank, the reset pins in test mode, a window write
replayed after a core reset). The draw then gave::

    mutants  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught

Survivors, each still owed a better test:

* 1: ``dfe_lookup.sv``, ``set_select[31]`` stuck at 1 on insert. The zone_switch sweep caught
  a hand-made copy of this mutant but not the tool's.
* 17: one race-tracker clock gate with its clock inverted. A zero-delay simulation cannot show
  a capture half a cycle early that is never read in that half cycle.
* 18: bank 2's park queue, bit 0 of an occupancy constant inverted.
* 31: ``dfe_evac_durable.sv``, the move-map mask condition stuck at 1, which would copy kept
  counts into the move map. It needs a read error after a slot whose count is kept, with the
  move map checked byte by byte for that slot.
* 90 (control): ``dfe_count_unit.sv``, link-0 direct entry into a bank stuck at 0.

The whole check took 9 minutes (54 minutes of processor time).
