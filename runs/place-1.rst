place-1: outline derived from the wrong area
============================================

The first floorplan took Yosys's chip area (27,039 um2), which includes the 14 macros, as the
cell area, and then added the macros again. H came out at 222 um and the L at 38.7%
utilization, well under the 50% target. The run was stopped at global placement.

``flow/scripts/outline.tcl`` now derives H from the cell area alone
(``H = sqrt((cells + macros) / 0.75)``), and ``scripts/check_floorplan.tcl`` fails when the
setting is more than 5% away from the netlist's cell area or the starting utilization is
away from 50%.

================  ==========  =============
run               H (um)      start util.
================  ==========  =============
place-1           222         38.7%
place-3           191.16      49.7%
================  ==========  =============
