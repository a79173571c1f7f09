patch-7: the base outline's patch stage with a route that keeps every untouched wire (PATCH_ROUTE=scratch)
=========================================================================================================

From trim-1's database (the trim stage of commit ``5111049``), ``make -f flow/flow.mk
VARIANT=base`` up to ``5_6_patch.odb`` with the stages before the patch marked as made
(``make -o``), with the patch stage and route scripts of commits ``caadbbe`` and ``afc874e``
(now selected by ``PATCH_ROUTE=scratch``). Rounds 3 to 6 of the route ran by hand with the
recipe's commands (see Route). Not in the chain: the base outline's final stage still reads
trim-1's database.

What it tried
-------------

In patch-4 the patch stage routed the whole block again, which moved the clock wires: the
port registers' spread went from 49.1 to 51.4 ps and one scan input lost hold at FF
(signoff-7). Here the stage keeps every wire except those of the nets that it touched. Those
are routed in a scratch database read from the patched database's DEF, in which every other
routed net is a special net with its wires as special wires (``flow/scripts/patch_def.py``,
``patch_route_scratch.tcl``: the router neither routes nor moves them), and their wires are
copied back with odb's wire encoder (``patch_splice.tcl``). The base outline's port registers
are not moved to other leaves, since their spread would stay that of trim-1.

Before the route
----------------

::

    PATCH before: setup 0.46 ps, hold 2.93 ps, slew misses 13, capacitance misses 0
    PATCH: 34 nets over a limit buffered
    PATCH: 264 registers behind input ports with 10 ps more hold uncertainty
    [INFO RSZ-0032] Inserted 42 hold buffers.
    PATCH after hold repair: setup 0.46 ps, hold 10.00 ps
    PATCH: 76 new cells, 76 cells new or changed, wires of 0 of 152 touched nets removed

Timing repair and the incremental global route had already removed the wires of the 152
touched nets; every other net kept its wires.

Route
-----

The scratch database held 175,058 nets as special nets with 3,925,903 shapes; the route
stage checks that count against the converter's before it routes (seen failing once, on a
copy of round 3's files whose count was raised by one: "the scratch database does not hold
the converter's shapes").

=======  ====================================  =========  ==================================================
round    nets routed                           markers    what the next round did
=======  ====================================  =========  ==================================================
1        152 touched                           8          7 shorts on M2 between a new and a held net: the 7
                                                          held nets released (wires removed, routed again);
                                                          1 spacing at a macro's M2 obstruction (x = 196.5 um)
2        159                                   1          the macro-edge marker; the rule of the time
                                                          released nothing and stopped the stage
3        160 (net2478, within 1 um, by hand)   1          the same marker: the net's guide runs a 60 um M3
                                                          column along the macro edge
4        160, that net's guides widened by     0          splice (first splice, signed off as signoff-8)
         one global-route cell a side
5        290 (130 held nets at corners)        0          260 held nets at corners
6        550                                   stopped    by hand: the corner releases do not converge
=======  ====================================  =========  ==================================================

Each round took 11 to 15 minutes on 8 threads (pin access about 4, the first pass about 4),
at a peak of 21.5 to 24.1 GB. The stage was started four times before these rounds: the first
start ran one route of 20 passes with no rounds (8 markers stood from the 5th pass to the
20th); in the second the release window (1 um on every layer) took 228 held nets for round 2,
a level-5 clock net among them, and it was stopped (the window became 0.3 um on the marker's
layer); the third ran rounds 1 and 2 in make. The first splice copied the wires of 160 nets
(4.2 mm); every net with two pins or more had wires, and antennas passed.

Findings
--------

* Sign-off of the first splice (signoff-8) met setup (+2.6 ps at SS), hold (+0.5 ps at FF),
  every slew limit (13 pins over in signoff-6) and the port registers' spread, and passed the
  clock, IR, LVS and SDC checks, but failed ``routing`` and ``drc``: the new wires come closer
  than 20 nm to held wires' corners on M2 (14) and M3 (26). The kit's LEF has that rule
  (LEF58_CORNERSPACING), and the router keeps it between its own wires, but not against the
  special wires of the held nets. ``patch_def.py corners`` now finds such pairs after a clean
  round (on this splice it named 130 held nets, among them every pair that sign-off listed)
  and releases the held nets; but the released nets, routed again, came as close to other
  held nets (260 in round 5), so the rounds do not converge.
* One load pin was new over the limit at sign-off, ``_200631_/Y``, 23.16 fF against 23.04 at
  SS, on a net that the patch did not touch: the new wires beside it add coupling. The flow's
  own extraction read it under the limit.
* The first retrim and final stage of this run read patch-4's extraction of the patched
  database, not this one's: the chain script marked the route as made (``make -o``), and so
  make kept the old ``5_6_patch.spef`` beside the new database. The final stage extracts for
  itself (setup +0.20 ps, hold +8.93 ps, no electrical miss), and sign-off extracts for
  itself, so signoff-8's figures are this database's; but the retrim's swaps were chosen on
  the old wires. A retrim on the right extraction read ``TRIM before: setup 0.20 ps, hold
  8.93 ps, slew misses 0, capacitance misses 0`` and the latest port register 53.7 ps after
  the mean in the flow's measure (55.8 on trim-1), and took hold to 10.00 ps; it was not
  carried to sign-off, since the corner spacing stood.
* ``scripts/patch_def_check.sh`` (in ``make ci``) checks the converter, the marker and
  corner rounds and the splice script on small cases, and was seen to fail on a copy of the
  converter that drew wires without their extension.
* One more trial kept the held nets regular, with their wires and without guides, and gave the
  router the touched nets' guides only (the patched DEF read as it is, by hand): the router
  again reported pins without access points on nets it had not been asked to route (DRT-1231
  on two scan-enable pins, as in patch-1 and patch-2) and held 39.7 GB at 40% of its first
  pass with 568 violations; it was stopped. A route that keeps every untouched wire thus
  still needs either the corner rule checked against special wires or a repair of those
  corners after the splice.
* The pairs that the corner check found on round 5's route were all 18 to 20 nm apart, mostly
  18 nm across and 1 to 8 nm staggered along the wires: the router keeps its 18 nm spacing to
  special wires, not the 20 nm corner rule. A last trial (by hand, on round 1's nets, with a
  copy of the converter) gave every held rectangle on M1 to M3 near the touched nets' guides a
  2 nm square at each corner, so that the spacing that the router does keep would cover the
  corner rule: 3.08 million squares, 7,165 violations after the first pass and 391 still after
  the sixth (mostly spacing and end-of-line on M2 and M3), at 32.5 GB; it was stopped. The
  squares close too many tracks beside the held wires' ends.

