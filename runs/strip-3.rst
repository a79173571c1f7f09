strip-3: the strip outline keeps the base outline's chains
==========================================================

In strip-2 the frozen check of the strip outline failed its logic on 28,339 changes, all of
them scan connections. The start was the base outline's scan database, in which the chains
are still open, and the strip outline stitched chains of its own after its placement.

The strip outline now takes the base outline's netlist after chain stitching
(``3_4_scan_chains.odb``) and keeps its chains. The changes are:

- The netlist stage reads the base outline's chain database. The strip netlist holds the
  base outline's port buffers, tie cells, repair buffers and scan input buffers with the
  chains.
- The strip's detailed placement runs neither ``buffer_ports`` nor ``repair_tie_fanout``,
  because its netlist already has one buffer on every port and one tie cell per load. Its
  ``repair_design`` still runs.
- The strip's chain stage does no stitching. ``flow/scripts/chain_check.tcl`` traces every
  chain from its scan input through buffers to the next SI pin and on to its scan output,
  fails when a chain differs from the base outline's chain list, and writes the strip's
  chain list and the chain wire estimate.
- The ``[frozen]`` start of the strip configuration is the base outline's
  ``3_4_scan_chains.odb``, keeping logic and pins, with the ``cmp_*`` pins excepted because
  they move with the notch wall.

The buffers and tie cells that the base outline adds by placement are part of the start, so
they are no change at all under ``logic``. Had the start been the scan database, the port
and scan input buffers would still pass as buffers, and the strip outline would have had to
place tie cells of its own.

Run
---

The base outline's chain database of RTL revision 2 (196.56 um outline) was copied from the
main build, with the chain list written beside it. The scripts ``outline.tcl``,
``macros.tcl``, ``pdn.tcl`` and ``detail_place.tcl`` were taken from the main line to match
it. The strip outline then ran from the netlist stage to its chain stage on four threads in
3 min 49 s::

    make -f flow/flow.mk VARIANT=strip NUM_CORES=4 -o $PWD/build/flow/base/3_4_scan_chains.odb scan_chains

Lines from the logs::

    netlist of /work/wt-S/build/flow/base/3_4_scan_chains.odb: 152137 cells
    outline strip: W 393.120 H 196.560, notch from x 149.364 y 98.280
    unconstrained endpoints: 0, open scan inputs: 0
    [INFO RSZ-0038] Inserted 414 buffers in 216 nets.
    chain wire length 60079 um
    chains as in the base outline: 32

The first chain check failed on all 32 chains because it read the base list as a Tcl list,
which drops the backslashes of escaped names. The list is now split on white space. With a
copy of the base list in which two flops of chain 7 were swapped, the check stops as it
should::

    chain 7: ends at 'scan_out[7]' after 850 of 850 flops, u_lookup.entry_valid\[268\]$_SDFFE_PP0P_ where the base outline has u_lookup.entry_valid\[287\]$_SDFFE_PP0P_

``make check VARIANT=strip`` gave::

    utilization 55.7% (cells 19869 um2, macros 9854 um2, L 53315 um2)
    floorplan check passed (strip)

The cell area now includes the buffers and tie cells that the base outline placed, so the
starting utilization is 1 to 1.5 points above the 54.3% of strip-2 and the plan's 54.7%.

==============================  =============================  =============================
figure                          base outline                   strip-3
==============================  =============================  =============================
outline                         393.12 x 196.56 um             393.12 x 196.56 um, wall at
                                                               x = 149.364 um
cells added by the stage        1,352 port buffers, 453 tie    414 buffers, 10 resized
                                cells, 3,067 buffers
wire length (HPWL), chains in   1.146 m                        1.153 m
design area                     31,827 um2                     31,893 um2
setup WNS / TNS                 -344.1 ps / -182.0 ns          -340.7 ps / -312.3 ns
chain wire estimate             52,494 um                      60,079 um (+14.4%)
==============================  =============================  =============================

Slack is the flow's own, with ideal clocks on placement parasitics. The chain wire estimate
is the Manhattan length from each scan input through the flop centres to the scan output,
the same in both outlines. The figures are those after detailed placement, with the base
outline's wire length after its chain stage. The strip's chains keep the base outline's order over a new
placement, so the longest of them (chain 30 in both) grows from 2,151 um to 3,385 um.

The scan shift simulation ran through every chain of the strip chain database with the
list that the chain check wrote (2 min 16 s)::

    OUT=$PWD/build/scan_shift_strip NUM_CORES=4 scripts/scan_shift.sh \
      build/flow/strip/3_4_scan_chains.odb build/flow/strip/scan_chains.txt
    SCAN SHIFT PASS: 32 chains, 1782 edges

Frozen check
------------

The frozen check alone was run on the strip chain database with a copy of the strip
configuration whose ``files.odb`` names it (``--only lock,frozen``, 92 s)::

    FAIL  frozen       3 of 4 items passed, 89 s
            fail pending/logic: nothing fails under the pending row boomslang_dfe_strip:frozen:logic: remove the row
            note: pins: frozen.except allows 56 changes

Logic and pins report 0 changes, with the 56 notch-wall pins excepted. The check counted 414
cells added, 10 resized and none removed. The only failure was the pending row of strip-2,
which has been removed.

Not run: the strip outline's clock tree, routing, GDS, views and whole sign-off, and its
early sign-off on the new outline. The strip outline's feed points in its sign-off
configuration still come from the 198.72 um outline.
