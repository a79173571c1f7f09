# Boomslang-DFE

Boomslang-DFE is the region defragmenter of a CXL Type 3 memory expander with inline
compression, one instance per DDR5 channel. It picks 4 KB regions whose live granules fall
below a threshold, streams them in from DRAM, drops dead lines, packs the survivors into a
fresh region, and redirects lookups and count updates to the moved lines until the mapping
table has caught up. It is one flat ASAP7 block with 14 SRAM macros, aimed at 1.0 GHz at SS
(0.63 V, 100 C), on an L-shaped outline whose northeast quarter is left to the compression
engine.

![Routed base outline after the final stage, run route-5 (make -f flow/flow.mk final_picture)](doc/images/routed.png)

The design is **not signed off**. The frozen netlist is routed on the base outline, streamed
to GDS and put through the whole sign-off run in both modes at SS, TT and FF on extracted
parasitics (route-5, signoff-2). It passes 22 checks, among them DRC (on the 160 windows that
the deck drew), equivalence, gate simulation, crossings, the power grid and the clock tree's
skew. It misses setup by 124 ps and hold by 51 ps, static IR drop on VSS (4.65% against 3%),
11 router markers with 2 LVS shorts, clock-pin slew on 2 pins, signal slew on long nets, and
the throughput goals. Every miss stands in `signoff/pending`. The ECO stage (setup by
threshold swap, hold repair, route of the touched nets) had not run to its end on route-5
when these figures were taken. The strip outline was globally routed in strip-1, on a build
that no longer exists, placed from route-5's scan database in strip-2, and placed from the
base outline's chain database of RTL revision 2 in strip-3. In the picture the gray area is
the notch, and the routed signal wires cover the cells.

RTL freeze: the RTL is frozen at commit `b47637c` (RTL freeze: placed-timing fixes,
evacuation throughput and the scanner's stale candidate), with the outline re-derived from
its netlist in `fe9e293`. Later RTL changes need a reason from a report, a review finding or a
failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, func | 1.0 GHz, met at sign-off | WNS -124.3 ps, 418 of 58,058 endpoints, TNS -7.76 ns (extracted, routed database before the ECO) | signoff-2 |
| clk_reg | 100 MHz, asynchronous | setup slack 4.3 ns, hold slack 19 ps after the clock tree | place-8 |
| hold at SS and FF | met | -50.9 ps at FF (754 endpoints), -44.5 ps at SS (69, scan inputs), -42.7 ps at TT | signoff-2 |
| size | about 50,000 cells | 147,046 cells (RT_ENTRIES = 16) | place-8 |
| SLVT share | at most 25% of cells | 11.4% of the routed netlist's cells (`scripts/vt_share.py`) | route-5 |
| starting utilization of the L | 50% (base), about 54% (strip) | 50.0% (base), 55.7% (strip, with the base outline's port buffers and tie cells) | place-8, strip-4 |
| clock tree, clk_core | plan: insertion at most 500 ps, skew at most 80 ps | SS 338 to 468 ps (skew 131 ps), FF 196 to 303 ps (skew 107 ps), extracted route (`scripts/clock_report.tcl`); the sign-off command's own skew figure is 68.5 ps at SS | route-5, signoff-2 |
| clock tree, clk_reg | plan: insertion at most 500 ps, skew at most 150 ps | SS 94 to 127 ps, FF 57 to 82 ps, extracted route | route-5 |
| scan | full scan, 32 chains, 100 MHz shift | 31 chains of 906 or 907 clk_core flops and one of 191 clk_reg flops; the shift simulation passes on all 32 of the routed netlist | route-5 |
| lookups per kcycle | at least 1000 | 1000 | bench-3 |
| updates per kcycle | at least 2000 | 2000.0 | throughput-1 |
| beats per kcycle | at least 1000 | 837.2 at 8 tracker entries, merged RTL revision 2 | bench-6 |
| forwarding lookup latency | at most 5 cycles | 4 cycles for every lookup (`scripts/lookup_latency.py`) | bench-3 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.17% of branches | bench-3 |
| mutants | 85% and 70% caught | 90% (27 of 30) and 100% (20 of 20); the three survivors covered by proofs (`make proofs`) | mutants-3 |
| static IR drop | at most 3% per rail | 2.71% on VDD, 4.65% on VSS (148.6 mW on the workload) | signoff-2 |
| layers | signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, 11 router markers left | route-5, signoff-2 |
| second outline, kept pins | no moved pin | 1,377 kept pins in place, 56 notch-wall pins moved (route-5's final database against the placed strip outline) | strip-2 |
| DRC and LVS | clean | DRC clean on 160 of 800 windows; LVS 2 shorts | signoff-2 |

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
clean clone of `e401dba` on 13 cores beside a sign-off run, and 632 s on a clean clone of
`646013e` beside the ECO stage, against the aim of 20 minutes.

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
`scan_chains`, `clock_tree`, `global_route`, `detail_route`, `eco`, `final` and `gds`, each a
target of `flow/flow.mk` that writes its own database under `build/flow/VARIANT/` (`base` or
`strip`). The strip outline starts from the base outline's database after chain stitching,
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
(Debian package) for `make model`, SymbiYosys with Yices for `make proofs`, and, for the detailed route and the ECO stage, about 48 GB of memory with a swap file beside it (the route peaks at 47.8 GB).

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

* The routed database (route-5) leaves 11 router markers, two of them shorts on M2 that LVS
  finds too (signoff-2). The ECO stage now repairs setup by swapping cells on failing paths to
  SLVT in place, since the resizer's setup repair stops on a routed database (RSZ-0074, eco-1,
  eco-2), then hold, then routes the touched nets. On route-5 the swap took setup from -124.3
  to -98.7 ps and TNS from -7.76 to -0.44 ns, and hold repair reached its 10 ps margin, but
  the route of the touched nets stopped three times on one flop's scan-enable pin without
  access (DRT-1231), with its neighbors rerouted and with new cells padded, so no ECO database
  exists (eco-3). The flop may have been swapped to SLVT by the stage itself; that is unchecked.
* The strip outline is laid out from the base outline's chain database and keeps its chains. It
  has been placed from that of RTL revision 2 (strip-3), where the frozen check finds no change
  of logic or kept pins, but not routed. Its detailed route would need the whole machine,
  as the base outline's (1 h 38 min) did.
* Static IR drop on VSS is 4.65% against 3%, in the south-west corner below and beside the
  first VSS landing of the assumed bump array (signoff-2). Slew exceeds 320 ps on 1,332 pins at
  SS; the worst is the tie-low net of the constant address bits (one tie cell, 145 loads).
  Two scan inputs have no input buffer, and two clock pins see 61.7 ps of slew at TT against 60.
* Setup at the clock tree is -89 ps on six endpoints (place-8), -124 ps on the extracted
  route (signoff-2). In that RTL the unit reset flop `core_rst_q` fanned out to every unit, the
  registered operation result decoded into the move-map mask, and the core handshakes passed a
  gate at their pins. RTL revision 2 changes all three (rtl-timing-1) and has not been placed.
* Hold at FF is -43 ps after 16,368 hold buffers (place-8). The clock-gated race-tracker
  registers are clocked about 65 ps before the free ones at FF, and scan hops between them
  need the buffers. The clock tree misses the plan's skew of 80 ps at both corners on both
  outlines (141 and 158 ps at SS), and the macros hung on register-tree buffers 30 to 48 um
  away arrive latest.
* The merged RTL revision 2 (count unit, evacuator, port flops and reset copies) is checked on
  the bench, in `make model`, `make proofs` and `make xcheck` only. Synthesis and timing have
  not been run on it (bench-6).
* Seeds 1 to 60 of `+test=bank_stress` pass on the merged RTL, and none hangs in the
  every-bank phase (bench-6).
* `+test=fresh_destination` seed 14, which is in the run list, sends 234 pairs into fresh
  destinations for 8 grants, below the 240 that the test asks for, and 24 of the seeds 1 to 60
  fall short in the same way. Every count is right. The sign-off bench fails on seed 14, so
  coverage and mutants cannot run on the run list. `make bench-misses` runs seeds 14, 1 and 37.
* The workload reads 837.2 source beats per kcycle against 1000 on the merged RTL, and 821.1 to
  843.3 over seeds 1 to 8 (bench-6).
* The netlist has 2.9 times the planned cells (147,046).
* Three mutants survive the draw (mutants-3, the same three as in mutants-2), and `make
  proofs` covers each of them by k-induction. 10 is equivalent for every input, and 19 under
  the count unit's push and pop rules, which are proved on the count unit. 18, a race-tracker
  clock gate with its clock inverted, changes no output for sources in the region format, by
  a proof on the beat planner and tracker and one on the packer. A header whose first
  data granule is not a line start breaks that proof, and the specification does not say what
  the block does with such a header. Review row T1 is
  open, and T5 partly (doc/design_review.rst).
* Three mutants survive (mutants-2). 10 and 19 are equivalent (k-induction runs on scratch
  copies, not in the repository); 18 is taken as equivalent from an argument and a
  comparison of every output in the twelve runs, without a proof. Review row T1 is
  open (doc/design_review.rst).
* The hand-off views (`make views`) were built from route-5's final database only (views-1).
