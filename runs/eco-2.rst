eco-2: the ECO stage's steps tried on a small routed block
==========================================================

The ECO stage of eco-1 could not be rerun while the base outline was routed again, so its
steps were tried on a small routed block: the flow's own example design ``gcd`` for the
same platform (ORFS, 5_route.odb), timed with a clock of 180 ps so that it fails setup and
hold. Each trial took under a minute on four threads. None of this block's files are kept.

================================================  =============================================
trial                                              result
================================================  =============================================
extraction, hold repair, route, in one session     DRT-0206 (checkConnectivity) after the first
                                                   pass, 3,893 to 4,365 violations
the same with the route alone (no extraction)      clean after four passes
extraction in a session of its own, SPEF read,     clean after four passes (40, 8, 4, 0
hold repair, legalization, route                   violations), 23 hold buffers
setup repair after a stock global route            RSZ-0074 on ``_496_/CON``, as eco-1
setup repair with -skip_buffering                  RSZ-0074 on the same net
setup repair with the parasitics source set        RSZ-0074 on the same net
to placement
setup repair after a global route with -use_cugr   ran in one trial (EST-0026 warnings on missing
                                                   routes), RSZ-0074 on ``_370_/Y`` in another
no global route before repair                      segmentation fault in
                                                   ``grt::GlobalRouter::addDirtyNet``
================================================  =============================================

Two causes follow. Extraction changes the routed database in memory (the sign-off
command's own help says that it drops the router's patches), and a detailed route in the
same session then fails, so the ECO stage now reads the SPEF of a separate extraction
session (``flow/scripts/extract.tcl``). The second cause is in setup repair, which builds
its buffer trees from the global route whatever the parasitics source, and stops where a
net's route misses one of its pins. Catching the error and going on was tried and works;
the repair then makes no change.

Setup is therefore repaired without the resizer: cells on each failing path are swapped to
their SLVT flavor in place, which needs no new routing since the three flavors share one
footprint and pin layout, while the SLVT share stays below 24%. Hold repair, legalization
with the other cells locked, and the route of the touched nets follow. Where the locked
legalization fails (DPL-0036, as on this small block at 65% utilization), the rows are
legalized again with every cell free.

The small block's database holds only the RVT cell views, so the threshold swap was tried
on the base outline's clock-tree database instead, with placement parasitics at both
corners, in a session that wrote nothing back::

    worst slack max -96.11     tns max -427.33
    ECO: swap pass 1, 251 cells to SLVT, SLVT share 11.5%
    worst slack max -88.33     tns max -88.33
    ECO: swap pass 4, 6 cells to SLVT, SLVT share 11.5%
    worst slack max -62.75     tns max -62.75

266 swaps left one failing endpoint, whose path is SLVT already. The first run on the
routed database is part of the ECO stage.
