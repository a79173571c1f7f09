# Boomslang-DFE

Boomslang-DFE is the region defragmenter of a CXL Type 3 memory expander with inline
compression, one instance per DDR5 channel. It picks 4 KB regions whose live granules fall
below a threshold, streams them in from DRAM, drops dead lines, packs the survivors into a
fresh region, and redirects lookups and count updates to the moved lines until the mapping
table has caught up. It is one flat ASAP7 block with 14 SRAM macros, aimed at 1.0 GHz at SS
(0.63 V, 100 C), on an L-shaped outline whose northeast quarter is left to the compression
engine.

![Routed base outline of the mended netlist after the patch stage and its corner mends, run route-9 (flow/scripts/picture.tcl on 6_final.odb, as make -f flow/flow.mk final_picture runs it)](doc/images/routed.png)

The design is **not signed off**. RTL revision 3 (frozen at commit `4c0260b`) mends eleven
defects seen at the ports: a freed region acquired again from a stale live-count word, a
destination that never closed when its sparse sources held every context, configuration
written during a core reset, resets used as data without a register stage in their own
clock, completions and acks that overtook the transfers they follow, protocol errors of one
cycle counted once, forwarding inserts starved by lookups, a kept source left with an
unflagged live count after a beat-0 read error, and a module that nothing instantiated
(bench-8); and four count-unit arbiter requests that no process drove (bench-10). Its bench,
coverage and mutant runs pass. The count unit's mend changed the netlist, so both outlines
were laid out again from synthesis: the base outline through the final stage, GDS and views
(route-9), whose sign-off fails on setup (-12.5 ps at SS in the zone scanner's pending mask),
hold (-0.5 ps at FF into a scanner macro's data input), 9 slew pins (the enable copy's inputs,
up to 522 ps against 320) and 3 corner-spacing violations, with every other check passing
(signoff-11); the strip outline through the final stage (strip-10), whose sign-off fails on setup
(-81.8 ps at SS on the write port's clock-gate enable), hold (-3.8 ps at FF), the port registers'
spread (55.1 ps at SS), 40 slew and 2 load pins and 2 corner-spacing violations
(signoff-strip-7). **The layout and
sign-off figures below are those of RTL revision 2**
(frozen at commit `6200082`), until revision 3's runs replace them: on revision 2 both
outlines gave SIGNOFF OPEN on the beat-rate goal alone (signoff-10 for the base outline,
signoff-strip-6 for the strip outline), with every other sign-off check passing. The bench
figures in the table (lookups, updates, beats, coverage, mutants, latency) are revision 3's.
Release 1.0 is not tagged.

RTL revision 2 was synthesized, placed, routed on the base outline, repaired by the ECO
stage on the extracted wires, routed again from the ECO's guides, trimmed in place on the
routed database (threshold swaps that change no wire), patched (buffers on nets over or near
the slew and load limits and hold buffers, with only the touched nets routed again and every
other wire kept, then the wire ends that came too close to a neighbour's corner stretched
along their tracks), trimmed once more, streamed to GDS and put through the whole sign-off run
in both modes at SS, TT and FF on extracted parasitics (route-6, eco-4, trim-1, patch-9,
signoff-10). The strip outline was built from the same netlist through the same stages and
patched in the same way (strip-8, patch-11, signoff-strip-6). The project's own clock report
fails on clk_core skew (185 ps at SS against the plan's 80). In the picture the dark area in
the northeast is the notch, the green blocks are the SRAM macros and the red and green marks
on the edges are the pins; the strip outline, after its patch stage (patch-11), is
doc/images/routed_strip.png.

RTL freeze: RTL revision 3 is frozen at commit `4c0260b`. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

### RTL revision 3, mended netlist, base outline (signoff-11)

From route-9's final database (commit `ee734a3`); the table below is still revision 2's.

* Setup at SS -12.5 ps (2 endpoints, `u_zone_scanner.pending_mask[14]` and `[15]`), +192.4 at
  TT, +250.8 at FF; hold +17.3 ps at SS, +12.8 at TT, -0.5 at FF (2 endpoints at scanner macro
  3's `wd_in[23]`).
* Port registers' clock spread 39.9 ps at SS, 34.3 at TT, 30.7 at FF against 50; clock-pin slew
  29.5 ps at TT.
* Slew: 9 pins over 320 ps at SS, worst 522.1 ps, all on the copied enable gates' inputs; load:
  no pin over (worst 22.28 fF against 23.04).
* Routing: 3 corner-spacing violations (2 on M2 against register pins, 1 on M5); DRC passes on
  the deck's 160 windows; LVS, equivalence and gate-level simulation pass.
* IR drop 2.40% on VSS, 1.47% on VDD, 152.8 mW on the workload at TT; 148,279 cells after
  synthesis; 1,417,400 um of wire.

### RTL revision 2

Layout figures are of RTL revision 2. Base outline figures come from patch-9's final database and signoff-10 (patch stage of commits
`e1e95f1` and `9053f6b`; the stages before it of commit `5111049`); strip
outline figures from patch-11's final database (the patch, corner and retrim stages on strip-8)
and signoff-strip-6 (patch, corner and retrim stages of commit `41285cc` on strip-8's trimmed
database, whose trim stage is of commit `5111049`).

| target | specification | base outline | strip outline | runs |
|---|---|---|---|---|
| clk_core setup, both modes | 1.0 GHz, met at SS, TT and FF | met: +2.6 ps at SS, +125.6 at TT, +186.3 at FF | met: +17.8 ps at SS, +152.8 at TT, +212.4 at FF | signoff-10, signoff-strip-6 |
| hold at SS, TT and FF | met | met: +24.4 ps at SS, +10.9 at TT, +0.7 at FF | met: +22.3 ps at SS, +13.7 at TT, +8.8 at FF | signoff-10, signoff-strip-6 |
| port registers' clock spread | within 50 ps of the mean arrival | 49.4 ps at SS, 47.3 at TT, 46.7 at FF | 49.7 ps at SS, 48.2 at TT, 48.4 at FF | signoff-10, signoff-strip-6 |
| slew and load | Liberty's and the SDC's limits | met: no pin over (worst slew 318.8 ps at SS against 320; worst load 22.88 fF at FF against 23.04) | met: no pin over (worst slew 318.7 ps at SS against 320; worst load 22.79 fF at FF against 23.04) | signoff-10, signoff-strip-6 |
| size | about 50,000 cells | 147,253 cells after synthesis (RT_ENTRIES = 8) | the same netlist | route-6 |
| SLVT share | at most 25% of cells | 10.5% (155,181 LVT, 1,826 RVT, 18,437 SLVT; `scripts/vt_share.py`) | 8.5% (158,280 LVT, 1,598 RVT, 14,829 SLVT) | patch-9, patch-11 |
| starting utilization of the L | 50% (base), about 54% (strip) | 50.3% | 55.7% (with the base outline's port buffers and tie cells) | route-6, strip-4 |
| die area | at most 78,980 um2 | 77,272 um2 (393.12 by 196.56 um box) | 77,272 um2 | signoff-10, signoff-strip-6 |
| clock tree, clk_core | plan: insertion at most 500 ps, skew at most 80 ps | SS 304.7 to 489.6 ps (skew 184.8 ps), FF 191.3 to 319.0 ps (skew 127.7 ps), macros included (`scripts/clock_report.tcl`) | SS 317.7 to 501.6 ps (skew 183.9 ps), FF 191.1 to 321.1 ps (skew 130.0 ps) | patch-9, patch-11 |
| clock tree, clk_reg | plan: insertion at most 500 ps, skew at most 150 ps | SS 89 to 118 ps, FF 53 to 75 ps | SS 82 to 111 ps, FF 48 to 69 ps | patch-9, patch-11 |
| clock-pin slew at TT | at most 60 ps | 48.6 ps | 34.4 ps | signoff-10, signoff-strip-6 |
| scan | full scan, 32 chains, 100 MHz shift | 6 gated and 25 free clk_core chains and one clk_reg chain; the shift simulation passes on all 32 of the final netlist | the base outline's chains; shift passes on all 32 | patch-9, patch-11 |
| lookups per kcycle | at least 1000 | 1000 | 1000 | bench-8 |
| updates per kcycle | at least 2000 | 2000 | 2000 | bench-8 |
| beats per kcycle | at least 1000 | 823.6 at 8 tracker entries with four kept destination headers, from random initial values as from zero ones (822.9 to 833.3 over seeds 1 to 6, at 0.800 to 0.815 live lines per data beat at the header merge; `make bench-rate`, `RATE_RANDOM=1`) | the same RTL | bench-8, bench-10 |
| forwarding lookup latency | at most 5 cycles | 4 cycles for every lookup (`scripts/lookup_latency.py`) | the same RTL | bench-8 |
| coverage | 90% of lines and branches | 99.70% of lines, 99.0% of branches | the same RTL | mutants-4 |
| mutants | 85% and 70% caught | 93% (28 of 30) and 90% (18 of 20); the four survivors covered by proofs (`make proofs`) | the same RTL | mutants-4 |
| static IR drop | at most 3% per rail | 2.50% on VSS, 1.46% on VDD (153.8 mW on the workload at TT); drop maps in doc/images/ir_vss.png and ir_vdd.png (signoff-4, same grid) | 2.25% on VSS, 1.59% on VDD (152.8 mW) | signoff-10, signoff-strip-6 |
| layers | signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no router marker, no routing violation at sign-off | the same | patch-9, signoff-10, patch-11, signoff-strip-6 |
| second outline, kept pins | no moved pin | reference | 1,377 kept pins in place, 56 of 56 notch-wall pins moved (`make compare-pins` on both final pin lists) | patch-11 |
| DRC and LVS | clean | DRC clean on 160 of 800 windows, LVS clean | the same | signoff-10, signoff-strip-6 |

## Using it

The test command, also run by CI (`.ci/run`):

    make ci

It runs `signoff run signoff/boomslang_dfe.toml --only lock,design,bench,coverage,mutants`, the
forwarding lookup latency check on the workload run (`scripts/lookup_latency.py`, also shown
failing on a slow log), the configuration bound over the listed runs (`make bench-config`,
shown failing at a bound of 2 cycles by `make bench-config-fault`), the checks of the patch
route's DEF converter on small cases (`scripts/patch_def_check.sh`: scratch DEF, guides, marker rounds, splice script, corner
mends, and bad inputs that must stop it; seen failing on a copy of the converter that drew
wires without their extension, patch-7, and on copies of the corner mend with a smaller
overlap and a shorter end-of-line window, and on a copy that mends no M4 pair), the flow through global placement with its own checks (`make -f
flow/flow.mk ci`: synthesis, floorplan, power grid, scan swap, global placement, the floorplan
check and `signoff run --early` on the placed database), a four-state Icarus simulation
of the netlist (`scripts/xcheck.sh`), and the check that no named variable of the RTL is
driven by an undefined bit, i.e. bits that no process assigns (`scripts/unassigned_check.sh`,
shown failing by `make unassigned-fault`). Its three parts run side by side; it took 1,189 s
(20 minutes) on a clean clone of commit `a62ad54` with nothing else running, 954 s on a
clean clone of `e401dba` on 13 cores beside a sign-off run, 632 s on a clean clone of
`646013e` beside the ECO stage, 732 s on a clean clone of `0d344b4` held to six cores
beside the ECO stage, 761 s on a clean clone of `c353884` beside a sign-off run and the
patch stage, 452 s on a clean clone of `d12867a` beside the strip outline's patch stage, and
509 s on a clean clone of `41285cc` beside a sign-off run, against the aim of 20 minutes.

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
mutants change no output (about 10 minutes), and `make proofs-fault` shows each proof failing
on a faulty copy of its module. `make bench-probe` runs the workload with a probe bound into
the race tracker, which prints its occupancy and commit waits.

`make views` writes the hand-off views of an outline into `build/flow/VARIANT/views/`: the
routed database, LEF abstract, Liberty models at SS and FF (each written in a session with its
corner alone), netlist, SPEF, the two SDCs (written back by OpenSTA, so they read no other
file), GDS and the pin list (doc/integration.rst).

`make views-check OUTLINE=...` reads each SDC of those views back in sta with only the kit's
Liberty, the netlist and the SPEF, and times each Liberty model in an integrator's wrapper on the
LEF abstract. It fails on a query that matches nothing, an unclocked register, a port without a
delay, an output without a timed path, a pin that the abstract and a model do not share, or a
run without its PASS line. OpenSTA passes no clock edge through a clock gate whose SE input
is held at 1, so in shift mode the 518 outputs driven from behind the six gated port and
tracker branches have no timed path; the check counts those apart, and only where the SDC
gives the output a delay and its driver traces through buffers to a register clocked from such
a gate (sign-off times them). `make signoff` runs it for each outline, and `make
views-check-fault` shows it failing on seven bad copies of the views, one of them a shift SDC
without the output delay of such a port (views-2, strip-8). It passes on the views of both
outlines (patch-9, patch-11).

The flow stages are `synth`, `floorplan`, `macros`, `pins`, `pdn`, `scan`, `place`, `detail`,
`scan_chains`, `clock_tree`, `global_route`, `detail_route`, `swap`, `trim`, `patch`,
`retrim`, `final` and `gds`, each a target of `flow/flow.mk` that writes its own database under
`build/flow/VARIANT/` (`base` or `strip`). The swap stage reads the routed database's extracted
wires and swaps the cells of paths within 10 ps of the setup limit to SLVT in place, so the
route and its extraction stay as they are; `trim` swaps threshold flavors in place on the routed database (late clock branches and
weak drivers to SLVT, cells on near-failing hold paths one flavor slower) and changes no wire;
`patch` adds the buffers that swaps cannot replace (on nets over the slew or load limit, within
10 ps of the slew limit or within 4% of the load limit, and hold buffers), copies the gates
between `dram_w_ready` and the write port's clock-gate enable next to the clock gate, sizes the
last setup paths up, and routes the nets at the detailed route's markers and the nets within
1.5 um of the notch again; on the strip outline
it also gives the far leaves of a clock branch that holds late port registers a buffer of their
own beside the branch buffer, and moves other late port registers to earlier leaves. It keeps
every wire that it did not touch (`PATCH_ROUTE=scratch`, the default on both outlines): it
routes the touched nets in a scratch database in which every other routed net is a special net,
in rounds that release the held nets at the router's markers, splices their wires back
(`flow/scripts/patch_def.py`, `patch_route_scratch.tcl`, `patch_splice.tcl`), and a corner
stage stretches the wire ends that came closer than the corner-to-corner spacing (20 nm on M1 to
M3, 40 on M4) to a held wire's corner, which the router does not check against special wires
(`patch_corners.tcl`; mend-1, patch-9, patch-11). `PATCH_ROUTE=whole` routes the whole block
again from a new global route instead (patch-6). `retrim` runs the trim stage's swaps on the
patched database, then, on the strip outline, swaps the cells of paths within 6 ps of the setup
limit one flavor faster (patch-11). The strip outline starts from the base outline's database after chain stitching,
which make builds first, and runs neither synthesis, scan insertion nor stitching. Revision 2's
layout took an ECO stage (`eco`, repair on the extracted wires, leaving guides without wires)
and a route of the whole block from its guides (`eco_route`) in place of the swap stage; with
`ROUTED=5_4_eco_route` the trim stage starts from that route, as it did at commit `9292a6a`. Its chain
stage checks that every chain is the base outline's. A stage is redone when the content of a
script or source that it reads changes. The detailed route preloads the system's jemalloc (Debian's
libjemalloc2) where it is installed. `make model` runs the Murphi models of the protocol and
the count pipeline (about 3 minutes, outside CI; model-1).

The block is one flat level with no hardened partition, so flat timing across a hierarchy
does not apply, and the IR-drop limit is the block's whole share.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3, `rumur`
(Debian package) for `make model`, SymbiYosys with Yices for `make proofs`, and, for the detailed route and the patch stage's scratch route, about 48 GB of memory with a swap file beside it (the routes of route-9 and strip-10 peaked at 41.2 and 40.4 GB, the first scratch round of route-9 at 44 GB).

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

Every miss of revision 2's layout stands in `signoff/pending` with its figure; signoff-11's failing
checks on revision 3's base layout stand in that run's record and are not pending rows. The main
items:

* Route-8 and strip-9 laid out revision 3's netlist from before the count unit's mend (149,470
  cells); the mended netlist (148,279 cells) was laid out again through the same chain (route-9,
  strip-10), and the findings of the next item are those of the earlier netlist.
* The copied enable gates' inputs (both outlines): the patch stage gives each input that comes
  from about 250 um away one BUFx16f beside its far driver, which then drives the whole wire; on
  the mended netlist those inputs reach 522 ps of slew (signoff-11), and on the strip outline the
  enable path reads -81.8 ps at SS after the retrim stage (strip-10, through the copied AO21x2 at
  183.5 ps). The inputs need repeaters along the wire.
* Base outline of the mended netlist (route-9): the extraction after the detailed route read
  -408.3 ps (route-8: -253.0), the swap stage -213.4 ps, the patch stage's buffers and sizing
  -11.6 ps, and after the patch's route and the retrim stage the flow reads -12.6 ps at SS on
  `u_zone_scanner.pending_mask[14]` and `[15]`: chains of about 20 SLVT gates and eight wire
  buffers across the scanner through a five-input AND (141 to 154 ps), whose capturing registers
  are clocked 34 to 80 ps before the launching ones. The patch stage's new setup buffer beside the
  AND5x2 gained nothing once extracted. The corner stage left 8 router markers at 4 of its 503
  mended pairs (two corner-spacing pairs on M3 at tracker clock nets, a minimum width and an
  end-of-line marker on M2), which no longer stop it; sign-off's routing check and DRC judge them.
  The scratch route now routes only the nets at the markers after its first round, which took 44
  minutes and 44 GB for 3,946 nets; its second round took 197 nets and ended clean.
* RTL revision 3 is laid out on a chain with one detailed route: the ECO stage's second route of
  the whole block could not read revision 3's ECO database (route-7), so the swap stage swaps
  SLVT in place on the routed database and the patch stage does the rest with the wires kept.
  The base outline's route left no marker (53 min, 41.4 GB); after the swap, trim and patch
  stages the flow read setup +10.3 ps and hold +10.0 ps at SS and FF before the patch's route
  (route-8). The patch's scratch route keeps one marker at the notch wall (a wire end within the
  end-of-line spacing of the notch's routing blockage) in almost every round, on a different
  net each time; routing the held nets along the wall with it from the first round cleared the
  first two rounds but not the third, and the fourth ended clean, but the splice stopped on a
  released clock net's tapered wires. Clock nets now stay held, and the rounds have not been run
  again with that change. The strip outline is routed and patched through the same chain, and its scratch
  route was stopped so that the base outline's could run alone (strip-9). No final database,
  view or sign-off run of revision 3 exists yet, so every layout and sign-off figure in the
  table is still revision 2's.
* Not checked by a run of revision 3: STATUS.idle held low for a candidate taken after enable
  falls (it needs a synchronizer split that a zero-delay run cannot make).
* The Murphi models check revision 3's rules at their abstraction (model-1: no error, 16 of 16
  mutants caught). They do not hold PROTOCOL_ERRORS, live counts, the scanner or a second
  destination, so the error counting, the flagged count of a kept source and a candidate passed
  over by the idle close are left to the bench.
* The bound of 16 `clk_reg` cycles for a configuration write to reach the core is measured
  only by `make bench-config` (in CI), which runs the twelve listed runs with a probe on the
  crossing's configuration outputs: at most 9 cycles from an acknowledge and 7 from the end of
  a core reset (bench-9). The sign-off's bench runs cannot reach inside the design, and no run
  measures how soon the reset values that `rst_reg_n` restores reach the core.
* Base outline, electrical, now met (signoff-10): signoff-6 read slew over 320 ps on 13 pins
  and one load pin over. The patch stage's route of the whole block fixed most of them but
  moved the clock wires (signoff-7: spread 51.4 ps, hold -1.2 ps at FF); the scratch route
  that keeps every untouched wire met them but left 40 pairs of wires closer than the 20 nm
  corner spacing of M2 and M3 and one neighbour's load 0.12 fF over (patch-7, signoff-8). The
  corner stage mends such pairs (mend-1: routing and DRC pass on patch-7's splice), and the
  patch stage buffers every driver within 4% of its load limit (patch-9). The spread (49.4 ps
  at SS against 50) and hold at FF (+0.7 ps) pass with little margin.
* The workload reads 823.6 source beats per kcycle against 1000, 822.9 to 833.3 over seeds 1
  to 6, with 0.800 to 0.815 live lines per data beat at the header merge as the plan states
  (bench-8). The race tracker moves about 0.65 lines a cycle whatever their length, and a line
  stays 8.1 cycles from its first beat to its commit result, against the 10 that 8 entries at
  0.8 lines a cycle allow on average; entries run out in 18% of beats (bench-8).
* Strip outline, now met (signoff-strip-6): the port registers' spread (62.0 ps at SS in
  signoff-strip-3, 49.7 now against 50), clock-pin slew (79.6 ps at TT on 4 pins, 34.4 now),
  and slew and load (3 slew pins and one load pin, none now). The cause of the late registers
  was the patch stage's own register moves: it counted as a leaf the branch net above the six
  latest leaves, hung four registers on it 40 um away, and so made every leaf below it later
  (patch-6, patch-10). It now takes no register onto a net that drives clock buffers, and gives
  the far leaves of such a branch a buffer of their own (patch-11). The slew misses of
  signoff-strip-4 came from a copied enable gate that lengthened a long net; the copies now
  take their inputs from the head of the buffer chain. The spread at SS (49.7 ps), the worst
  slew (318.7 ps against 320) and hold at FF (+8.8 ps) pass with little margin. The first
  sign-off of patch-11 (signoff-strip-5) failed on one M4 corner pair that the corner stage
  did not yet mend.
* Strip outline, earlier misses met before: setup (-109.8 ps at SS on the DRAM write port's
  clock-gate enable in signoff-strip-1) by copying the enable's gates beside the clock gate
  with a BUFx16f beside each far input's driver, and hold at FF (-12.6 ps on macro 2's data
  inputs) by the patch stage's hold buffers (patch-5, patch-6).
* The clk_core skew over all register and macro clock pins is 185 ps at SS and 128 ps at FF
  on the base outline, 184 and 130 ps on the strip outline, against the plan's 80 ps (patch-9,
  patch-11); the strip outline's latest pin is 501.6 ps at SS, over the plan's 500. The earliest base pin is a lookup macro and the latest the lookup's registers.
* Setup is met on the base outline only after the ECO stage's threshold swap. After detailed
  placement it is -344 ps and after the tree's repair -129 ps (route-6), against the plan's
  -50 ps before the tree.
* The netlist has 2.9 times the planned cells (147,253).
* `+test=fresh_destination` seeds 14, 1 and 37 send fewer pairs into fresh destinations than
  the test asks for, while every count is right (`make bench-misses`, bench-6).
* Four mutants survive the draw on RTL revision 3 (mutants-4), and `make proofs` covers each
  of them by k-induction. The tracker_gate proof of an earlier draw's survivor holds for
  headers in the region format only.
* The trim stage's own summary lines read setup incrementally after swaps and printed
  failing figures (down to -5,191 ps) that no report of the same session showed; its figures
  are taken from a fresh session and the final stage instead (trim-1, strip-8). Why the
  incremental timer reads so is not traced.
* The strip outline's route from the ECO's guides ended with a crash in the process's
  teardown (signal 11 in jemalloc's free) after it had written its database and checked
  antennas (strip-7). Make reported the stage as failed, and the next stages were run with
  that database marked as made (`make -o`). The route stages now write a marker file after
  their last step, and their rules take a crash after it as done; that rule has not yet run.
* Review findings U2, U4, U5, U8, U9, U10 and U11 are open (doc/design_review.rst).
