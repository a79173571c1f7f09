mend-1: corner mends on patch-7's first splice (base outline), and its sign-off (signoff-9)
============================================================================================

From commit ``e1e95f1`` in a worktree of its own: patch-7's round-4 splice (the database that
signoff-8 had failed on 40 corner-spacing pairs) taken as ``5_6_patch_spliced.odb`` with its
DEF, every earlier stage marked as made (``make -o``), then ``make -f flow/flow.mk
VARIANT=base PATCH_ROUTE=scratch FINAL_FROM=5_7_retrim`` up to the GDS: the new corner stage,
the extraction, the retrim stage and the final stage. It ran beside patch-9's route rounds.
Its purpose was to judge the corner stage on the pairs that sign-off had found, about an hour
before patch-9 could reach sign-off.

Corner stage
------------

``patch_def.py cornerfix`` reads the spliced DEF and looks, on M1 to M3, for every pair of a
routed net's and another net's rectangles whose facing corners are both convex corners of
their nets' shapes and lie closer than 20 nm (the kit's LEF58_CORNERSPACING). For each pair
it stretches one wire end along its track until it passes the other's end by 4 nm, so that
the two wires run side by side at 18 nm (the minimum spacing, which the rule allows), and
keeps the stretch only if it comes no closer than the rules to any other net: corner spacing
20 nm, edge spacing 18 nm, and nothing of another net within 31 nm ahead of the new end and
13 nm to its sides (the end-of-line rule, ENDTOEND 31, EOLKEEPOUT 31). The routed net's end is
tried first. ``patch_corners.tcl`` appends the stretches with odb's wire encoder and runs the
router's rule check (``drt::check_drc``) on a box 0.3 um around every pair; a marker stops
the stage.

::

    patch_def: 40 corner pairs on M1 to M3, 40 mended, 0 unmended
    PATCH CORNERS: 40 wire ends stretched at 40 corner pairs
    PATCH CORNERS: 0 markers in 40 boxes

The 40 pairs are the 40 that signoff-8's routing check listed (14 on M2, 26 on M3). Every pair
was 18 nm across the track and 0 to 8 nm along it. A first version of the finder took every
rectangle's corner for a corner; on the pairs' nets a wire end is a stack of a path, a via
enclosure and a patch rectangle that end a few nm apart, so each stretch met one of the other
net's inner corners and 29 of 40 pairs came out unmended; counting only convex corners of
the union mended all 40. Before the mend the same rule check found 1 and 2 markers in the
boxes of the first two pairs (a hand run on patch-7's spliced database, 17 s for both).
The stage took about 3 minutes, 2.4 GB.

After the corner stage, the retrim stage read setup +0.20 ps and hold +8.93 ps in the flow's
own timing (its hold pass then printed setup -1,679 ps, as it did on patch-7; the final
stage's timing on the same database read +0.20 ps), and changed no flavor count of note (R
1,825, L 155,178, SL 18,439).

Sign-off (signoff-9)
--------------------

``signoff run -j 8 signoff/boomslang_dfe.toml --out build/signoff-base`` in the worktree,
about 65 minutes::

    SIGNOFF OPEN boomslang_dfe (not signed off): 26 passed; open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(the lock check had nothing to compare in the worktree's folder). Routing passes with no
violation (40 in signoff-8), DRC passes on the 160 windows that the deck drew (18 corner
markers there in signoff-8), setup +2.6 ps at SS, hold +0.5 ps at FF, the port registers'
spread 49.3 ps at SS, 47.2 at TT, 46.6 at FF, clock-pin slew 48.6 ps at TT, IR drop, LVS,
equivalence and gate simulation pass. Electrical keeps signoff-8's load pin ``_200631_/Y``
(23.16 fF at SS, 23.33 at TT, 23.58 at FF against 23.04), which the patch stage of patch-7 had
left unbuffered; patch-9 buffers it. The database is not in the chain.
