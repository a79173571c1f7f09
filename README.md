# Boomslang-DFE

Boomslang-DFE is the region defragmenter of a CXL Type 3 memory expander with inline
compression, one instance per DDR5 channel. It picks 4 KB regions whose live granules fall
below a threshold, streams them in from DRAM, drops dead lines, packs the survivors into a
fresh region, and redirects lookups and count updates to the moved lines until the mapping
table has caught up. It is one flat ASAP7 block with 14 SRAM macros, aimed at 1.0 GHz at SS
(0.63 V, 100 C), on an L-shaped outline whose northeast quarter is left to the compression
engine.

![Routed base outline after the ECO stage and the final stage, run eco-4 (make -f flow/flow.mk final_picture)](doc/images/routed.png)

The design is **not signed off**. RTL revision 2 is synthesized, placed, routed on the base
outline, repaired by the ECO stage (threshold swap to SLVT, slew and load, hold), routed again
from the ECO's guides, streamed to GDS and put through the whole sign-off run in both modes at
SS, TT and FF on extracted parasitics (route-6, eco-4, signoff-4). Setup is met at every
corner. DRC (on the 160 windows that the deck drew), LVS, routing, static IR drop, equivalence,
gate simulation, crossings, the power grid and the SDC checks pass, and no check fails
(SIGNOFF OPEN). Open are hold at FF and TT
(-15.8 ps on 105 scan paths at FF), slew on 106 pins at SS, the port registers' clock spread,
and the beat-rate goal (828 against 1000 per kcycle). The project's own clock report fails on
clk_core skew (199 ps at SS against the plan's 80). Every miss stands in `signoff/pending`.
The strip outline has been placed, clocked and routed clean from the base outline's chain
database (strip-4 to strip-6), but has had no ECO stage and no sign-off run. In the picture the dark area in the
northeast is the notch, the green blocks are the SRAM macros and the red and green marks on
the edges are the pins.

RTL freeze: RTL revision 2 is frozen at commit `6200082` (four kept destination headers,
outline of 196.56 um). Later RTL changes need a reason from a report, a review finding or a
failing test. The gate-level miss of signoff-3 was in the bench's stand-in for the zone load,
and its fix (gatesim-1) changed no RTL.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, func | 1.0 GHz, met at sign-off | met at SS, TT and FF in both modes; +2.9 ps in the flow's extracted timing | signoff-4, eco-4 |
| hold at SS, TT and FF | met | met at SS; -15.8 ps at FF on 105 endpoints and -8.5 ps at TT on 11, all scan inputs and scan hops | signoff-4 |
| size | about 50,000 cells | 147,253 cells after synthesis (RT_ENTRIES = 8) | route-6 |
| SLVT share | at most 25% of cells | 10.5% of the final netlist's cells (`scripts/vt_share.py`) | eco-4 |
| starting utilization of the L | 50% (base), about 54% (strip) | 50.3% (base), 55.7% (strip, with the base outline's port buffers and tie cells) | route-6, strip-4 |
| die area | at most 78,980 um2 | 77,272 um2 (393.12 by 196.56 um box) | signoff-4 |
| clock tree, clk_core | plan: insertion at most 500 ps, skew at most 80 ps | SS 304 to 503 ps (skew 199 ps), FF 191 to 324 ps (skew 133 ps), macros included (`scripts/clock_report.tcl`); port registers within 61 ps of the mean at SS against sign-off's 50 | eco-4, signoff-4 |
| clock tree, clk_reg | plan: insertion at most 500 ps, skew at most 150 ps | SS 89 to 118 ps, FF 53 to 75 ps | eco-4 |
| scan | full scan, 32 chains, 100 MHz shift | 6 gated and 25 free clk_core chains and one clk_reg chain, no chain hops between gated and free flops; the shift simulation passes on all 32 of the final netlist | route-6, eco-4 |
| lookups per kcycle | at least 1000 | 1000 | signoff-4 |
| updates per kcycle | at least 2000 | 2000 | signoff-4 |
| beats per kcycle | at least 1000 | 828 at 8 tracker entries with four kept destination headers | bench-7, signoff-4 |
| forwarding lookup latency | at most 5 cycles | 4 cycles for every lookup (`scripts/lookup_latency.py`) | bench-3 |
| coverage | 90% of lines and branches | 99.89% of lines, 99.32% of branches | bench-7 |
| mutants | 85% and 70% caught | 90% (27 of 30) and 100% (20 of 20); the three survivors covered by proofs (`make proofs`) | bench-7, mutants-3 |
| static IR drop | at most 3% per rail | 2.50% on VSS, 1.46% on VDD (153.3 mW on the workload at TT); drop maps in doc/images/ir_vss.png and ir_vdd.png | signoff-4 |
| layers | signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router marker | eco-4 |
| second outline, kept pins | no moved pin | 0 logic and 0 kept-pin changes against the base outline's chain database, 56 notch-wall pins excepted (placed strip outline) | strip-4 |
| DRC and LVS | clean | DRC clean on 160 of 800 windows, LVS clean | signoff-4 |

## Using it

The test command, also run by CI (`.ci/run`):

    make ci

It runs `signoff run signoff/boomslang_dfe.toml --only lock,design,bench,coverage,mutants`, the
forwarding lookup latency check on the workload run (`scripts/lookup_latency.py`, also shown
failing on a slow log), the flow through global placement with its own checks (`make -f
flow/flow.mk ci`: synthesis, floorplan, power grid, scan swap, global placement, the floorplan
check and `signoff run --early` on the placed database), and a four-state Icarus simulation
of the netlist (`scripts/xcheck.sh`). Its three parts run side by side; it took 1,189 s
(20 minutes) on a clean clone of commit `a62ad54` with nothing else running, 954 s on a
clean clone of `e401dba` on 13 cores beside a sign-off run, 632 s on a clean clone of
`646013e` beside the ECO stage, and 732 s on a clean clone of `0d344b4` held to six cores
beside the ECO stage, against the aim of 20 minutes.

`make signoff` builds every stage from synthesis to GDS and the hand-off views for each
outline (`make -f flow/flow.mk VARIANT=base gds views`, then `VARIANT=strip`), runs the whole
sign-off command on each (`signoff/boomslang_dfe_strip.toml` holds the strip outline's files,
feed points and [frozen] table), then the project's own checks (`make own-checks
OUTLINE=...`): the scan shift through every chain (`scripts/scan_shift.sh`), the SLVT share
(`scripts/vt_share.py`) and the clock insertion delay and skew at both corners
(`scripts/clock_report.tcl`); last, it compares the kept pins of the two outlines (`make
compare-pins`). It takes many hours. Each own check is shown failing on a bad input: `make
scan-shift-fault` (a cut and a bypassed chain), `make vt-share-fault`, `make
clock-report-fault` (a database without a tree), `make compare-pins-fault` and `make
xcheck-fault`. `make bench-misses` runs the bench cases that fail, one of which also stands in
the run list. `make proofs` runs the k-induction proofs (SymbiYosys) that the surviving
mutants change no output (about 3 minutes), and `make proofs-fault` shows each proof failing
on a faulty copy of its module. `make bench-probe` runs the workload with a probe bound into
the race tracker, which prints its occupancy and commit waits.

`make views` writes the hand-off views of an outline into `build/flow/VARIANT/views/`: the
routed database, LEF abstract, Liberty models at SS and FF (each written in a session with its
corner alone), netlist, SPEF, the two SDCs (written back by OpenSTA, so they read no other
file), GDS and the pin list (doc/integration.rst).

`make views-check OUTLINE=...` reads each SDC of those views back in sta with only the kit's
Liberty, the netlist and the SPEF, and times each Liberty model in an integrator's wrapper on the
LEF abstract. It fails on a query that matches nothing, an unclocked register, a port without a
delay, a pin that the abstract and a model do not share, or a run without its PASS line, and
`make signoff` runs it for each outline, while `make views-check-fault` shows it failing on six
bad copies of the views (views-2).

The flow stages are `synth`, `floorplan`, `macros`, `pins`, `pdn`, `scan`, `place`, `detail`,
`scan_chains`, `clock_tree`, `global_route`, `detail_route`, `eco`, `eco_route`, `trim`, `patch`,
`final` and `gds`, each a target of `flow/flow.mk` that writes its own database under
`build/flow/VARIANT/` (`base` or `strip`). The ECO stage repairs on the routed database's
extracted wires and leaves guides without wires, and `eco_route` routes the whole block from
them; `trim` swaps threshold flavors in place on the routed database (late clock branches and
weak drivers to SLVT, cells on near-failing hold paths one flavor slower) and changes no wire;
`patch` adds the buffers that swaps cannot replace and routes only the nets that they touch. The strip outline starts from the base outline's database after chain stitching,
which make builds first, and runs neither synthesis, scan insertion nor stitching. Its chain
stage checks that every chain is the base outline's. A stage is redone when the content of a
script or source that it reads changes. The stages preload the system's jemalloc (Debian's
libjemalloc2) where it is installed. `make model` runs the Murphi models of the protocol and
the count pipeline (about 4 minutes, outside CI).

The block is one flat level with no hardened partition, so flat timing across a hierarchy
does not apply, and the IR-drop limit is the block's whole share.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3, `rumur`
(Debian package) for `make model`, SymbiYosys with Yices for `make proofs`, and, for the detailed route and the ECO stage, about 48 GB of memory with a swap file beside it (the routes of route-6 and eco-4 peaked at 41.0 and 41.3 GB).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `boomslang_dfe.sv` is the top |
| models/ | simulation models of the three SRAM macros with the kit's pin names |
| tb/ | self-checking top-level bench with its reference model; four-state check bench |
| flow/ | ORFS configuration, constraints by mode, the team's Tcl stages |
| scripts/ | floorplan check, synthesis summary, four-state check, scan shift, SLVT share, clock report, lookup latency, view checks |
| signoff/ | sign-off configuration, the locked limits and the open items (`pending`) |
| model/ | Murphi models |
| formal/ | equivalence proofs of surviving mutants, with the script that makes each mutated copy from the RTL |
| doc/ | specification (plan, interface), design review, protocol models, integration notes |
| runs/ | run table and records |
| tests/cases/ | bad inputs that show the project's own checks failing |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

* Hold at FF misses by 15.8 ps on 105 endpoints and at TT by 8.5 ps on 11 (signoff-4). All
  are scan inputs and scan hops into registers clocked late. The ECO stage repaired hold with a
  10 ps margin on the old wires, and the route from its guides took about 20 ps from these
  paths (eco-4).
* Slew exceeds 320 ps on 106 pins at SS and 5 at TT and FF, worst 436 ps, and one output
  exceeds its load limit by 0.5 fF (signoff-4). These are long nets that the new route made
  longer than the wires that electrical repair read.
* The clk_core registers on port paths spread 61 ps from the mean arrival at SS, against 50,
  on 95 of 1,421 registers (signoff-4). The lookup's response registers arrive latest. Over
  all register and macro clock pins the skew is 199 ps at SS and 133 ps at FF against the
  plan's 80 ps, and the latest pin is 3 ps over the 500 ps insertion (eco-4).
* The workload reads 828 source beats per kcycle against 1000 (bench-7, signoff-4). The race
  tracker moves about 0.65 lines a cycle whatever their length, and a line stays 8 cycles
  from its first beat to its commit result, against the 10 that 8 entries at 0.8 lines a cycle
  allow on average; entries run out in 17% of beats (bench-7).
* Setup is met only after the ECO stage's threshold swap. After detailed placement it is
  -344 ps and after the tree's repair -129 ps (route-6), against the plan's -50 ps before the
  tree.
* The netlist has 2.9 times the planned cells (147,253).
* `+test=fresh_destination` seeds 14, 1 and 37 send fewer pairs into fresh destinations than
  the test asks for, while every count is right (`make bench-misses`, bench-6).
* The strip outline is routed clean before its ECO stage (strip-6, 1 h 17 min, 40.2 GB). Its
  ECO on the global route did not repair hold (6 buffers for 19,629 endpoints) and was dropped
  (strip-5). The ECO on extracted wires, the route from its guides and the sign-off run remain,
  about two hours more. Its hand-off views and the comparison of final pin lists wait on that route.
* The hand-off views of the base outline are built from eco-4 (views-3). `make views-check`
  passes the functional SDC and both Liberty models, and fails the shift SDC on 518 outputs
  launched by registers behind clock gates, which OpenSTA leaves untimed with `scan_en` at 1;
  the check does not yet tell those from outputs without a delay.
* Three mutants survive the draw (bench-7, the same three as in mutants-3), and `make
  proofs` covers each of them by k-induction. The proof of survivor 18 holds for headers in
  the region format only.
* Review findings U2, U4, U5, U8, U9, U10 and U11 are open (doc/design_review.rst).
