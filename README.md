# Boomslang-DFE

Boomslang-DFE is the region defragmenter of a CXL Type 3 memory expander with inline
compression, one instance per DDR5 channel. It picks 4 KB regions whose live granules fall
below a threshold, streams them in from DRAM, drops dead lines, packs the survivors into a
fresh region, and redirects lookups and count updates to the moved lines until the mapping
table has caught up. It is one flat ASAP7 block with 14 SRAM macros, aimed at 1.0 GHz at SS
(0.63 V, 100 C), on an L-shaped outline whose northeast quarter is left to the compression
engine.

![Placed block, base outline, run place-7](doc/images/placed.png)

The design is **not signed off**. The full-size netlist is placed on the base outline; clock
trees, scan stitching, routing, the sign-off run and the second outline are not built yet.
In the picture the gray area is the notch, the green boxes are the 14 macros, and the red
marks are the pin groups.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, placed, func | 1.0 GHz, WNS within about 5% (-50 ps) at placement | WNS -351 ps on functional paths, -657 ps with the flow's scan_en paths | place-7 |
| clk_reg | 100 MHz, asynchronous | over 4 ns of slack | place-5 |
| hold at SS and FF | met | not run | |
| size | about 50,000 cells | 139,837 cells (RT_ENTRIES = 16) | place-7 |
| SLVT share | at most 25% of cells | 11.1% | place-7 |
| starting utilization of the L | 50% | 49.8% | place-7 |
| lookups per kcycle | at least 1000 | 1000 | bench-2 |
| updates per kcycle | at least 2000 | 2000 | bench-2 |
| beats per kcycle | at least 1000 | 664.5 | bench-2 |
| forwarding lookup latency | at most 5 cycles | 4 cycles, checked by every bench run | bench-2 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | mutants-1 |
| static IR drop | at most 3% per rail | not run | |
| second outline, kept pins | no moved pin | not built | |

Each run is recorded in `runs/` with its commit in the history; the bench figures hold for
every later commit, since the RTL changes after bench-2 kept the cycle behaviour (all twelve
runs pass with the same figures).

## Using it

The test command, also run by CI (`.ci/run`):

    make ci

It runs `signoff run signoff/boomslang_dfe.toml --only lock,design,bench,mutants`, the flow through
global placement with its own checks (`make -f flow/flow.mk ci`: synthesis, floorplan,
power grid, scan swap, global placement, the floorplan check and `signoff run --early` on the
placed database), and a four-state Icarus simulation of the netlist (`scripts/xcheck.sh`).
It takes about 30 minutes on 8 threads, a third of it the mutant check. `make xcheck-fault` shows
the four-state check failing on a planted fault.

Other targets: `make model` (Murphi models of the protocol and the count pipeline, about
4 minutes, outside CI), `make synth`, `make floorplan`, `make place`, `make detail`,
`make signoff`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `rumur` (Debian
package) for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `boomslang_dfe.sv` is the top |
| models/ | simulation models of the three SRAM macros with the kit's pin names |
| tb/ | self-checking top-level bench with its reference model; four-state check bench |
| flow/ | ORFS configuration, constraints by mode, the team's Tcl stages |
| scripts/ | floorplan check, synthesis summary, four-state check |
| signoff/ | sign-off configuration and the locked limits |
| model/ | Murphi models |
| doc/ | specification (plan, interface), design review, protocol models, integration notes |
| runs/ | run table and records |
| tests/cases/ | bad inputs that show the flow checks failing |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

* Placed setup slack at SS is -351 ps on functional paths (place-7), from the drain handshake
  into the packer, the internal-operation result decode into the evacuator, and the read-beat
  enable taken straight from `dram_r_valid`. No timing repair has run yet.
* The workload reads 664.5 source beats per kcycle against the goal of 1000 (bench-2).
* The netlist has 2.8 times the planned cells (139,837), mostly in the evacuator and count unit.
* Five mutants survive the bench (26 of 30 and 19 of 20 caught, mutants-1); each needs a better test.
* Not built: clock trees, scan stitching and the shift simulation, hold repair, routing, GDS,
  power and IR, the second outline, the hand-off views, coverage.
* Flow stages restart by file dates in make, not by the content of their inputs.
