strip-4: the strip outline on the merged flow
=============================================

The strip outline, the hand-off views and the pin comparison were merged with the main
line of RTL revision 2 (bench-4 to bench-6, mutants-3, place-9 and the outline of
H = 196.56 um). Only detailed placement needed a choice by hand. It now runs the main line's
tie-cell repair after the port buffers, both on the base outline only, so the base outline
places exactly as before the merge. The run checks that the strip outline still builds from
the base outline's chain database and keeps its logic, pins and chains.

Run
---

The base outline's chain database and chain list in the build were the same bytes as the
main build's, so nothing was copied. The strip outline was built afresh from its netlist
stage to its chain stage on four threads in 3 min 36 s::

    make -f flow/flow.mk VARIANT=strip NUM_CORES=4 -o $PWD/build/flow/base/3_4_scan_chains.odb scan_chains

Lines from the logs::

    netlist of /work/wt-S/build/flow/base/3_4_scan_chains.odb: 152137 cells
    outline strip: W 393.120 H 196.560, notch from x 149.364 y 98.280
    unconstrained endpoints: 0, open scan inputs: 0
    [INFO RSZ-0038] Inserted 414 buffers in 216 nets.
    chain wire length 60079 um
    chains as in the base outline: 32

The netlist, power grid and global placement databases are the same bytes as in strip-3.
The detailed placement database differs in its bytes, with the same figures.

==============================  ========================  ========================
figure                          strip-3                   strip-4
==============================  ========================  ========================
cells of the base netlist       152,137                   152,137
starting utilization            55.7%                     55.7%
cells added by placement        414 buffers, 10 resized   414 buffers, 10 resized
design area                     31,893 um2                31,893 um2
setup WNS / TNS                 -340.7 ps / -312.3 ns     -340.7 ps / -312.3 ns
chain wire estimate             60,079 um                 60,079 um
scan shift                      32 chains pass            32 chains pass
frozen logic and pins           0 changes                 0 changes
early sign-off                  not run                   5 checks passed
==============================  ========================  ========================

Checks
------

- ``make check VARIANT=strip`` gave ``utilization 55.7% (cells 19869 um2, macros 9854 um2,
  L 53315 um2)`` and ``floorplan check passed (strip)``.
- The scan shift through every chain of the strip chain database gave ``SCAN SHIFT PASS:
  32 chains, 1782 edges`` (1 min 54 s), with the simulation cells of the main line.
- The chain check was run once on a copy of the base chain list in which two flops of
  chain 7 trade places. It stopped with ``1 of 32 chains differ from the base outline's``.
- ``make compare-pins-fault`` found its six moved pins and let the notch-wall pins move.
- ``make early VARIANT=strip`` (3 min 3 s) passed lock, placement, exceptions, constrained
  and sdc, and ended SIGNOFF PARTIAL.
- ``scripts/feed_points.py strip`` with the main line's cuts writes the same file as
  ``signoff/outline_strip.toml``. The walls and notch heights of the two outline sizes fall
  between the same columns and rows of pad points, so no feed point changes.

Frozen check
------------

``signoff run signoff/boomslang_dfe_strip.toml --only lock,frozen`` fails as it should while
the strip outline has no final database::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/flow/strip/6_final.odb

A copy of the configuration in the build folder, whose ``files.odb`` names the strip chain
database, passed (84 s)::

    PASS  frozen       3 of 3 items passed, 84 s
            note: pins: frozen.except allows 56 changes

Logic and pins report 0 changes. The check counted 414 cells added, 10 resized and none
removed.

Not run: the base outline's stages, whose commands the merge leaves as they were, the
strip outline's clock tree, routing, GDS and views, and the whole sign-off of either
outline.
