# Boomslang-DFE

Boomslang-DFE is the region defragmenter of a CXL Type 3 memory expander with inline
compression, one instance per DDR5 channel. It picks 4 KB regions whose live granules fall
below a threshold, streams them in from DRAM, drops dead lines, packs the survivors into a
fresh region, and redirects lookups and count updates to the moved lines until the mapping
table has caught up. It is one flat ASAP7 block with 14 SRAM macros, aimed at 1.0 GHz at SS
(0.63 V, 100 C), on an L-shaped outline whose northeast quarter is left to the compression
engine.

![Routed base outline of the mended netlist after the touch stage, run route-10 (flow/scripts/picture.tcl on 6_final.odb, as make -f flow/flow.mk final_picture runs it)](doc/images/routed.png)

![Routed strip outline of the mended netlist after the touch stage, run strip-14 (the same script, make -f flow/flow.mk VARIANT=strip final_picture)](doc/images/routed_strip.png)

The design is **not signed off**: the workload's beat rate (823.6 source beats per kcycle
against 1000) is an open goal on both outlines. RTL revision 3 (frozen at commit `4c0260b`)
mends eleven defects seen at the ports: a freed region acquired again from a stale live-count
word, a destination that never closed when its sparse sources held every context,
configuration written during a core reset, resets used as data without a register stage in
their own clock, completions and acks that overtook the transfers they follow, protocol errors
of one cycle counted once, forwarding inserts starved by lookups, a kept source left with an
unflagged live count after a beat-0 read error, and a module that nothing instantiated
(bench-8); and four count-unit arbiter requests that no process drove (bench-10). Its bench,
coverage and mutant runs pass.

Both outlines of revision 3's netlist were laid out from synthesis: synthesis, floorplan,
placement, scan stitching, clock tree, one detailed route, SLVT swaps in place on the routed
database, threshold trim, the patch stage (buffers on nets over or near the slew and load
limits, the write port's clock-gate enable copied beside the clock gate, setup sizing and hold
buffers, with only the touched nets routed again and every other wire kept, then the wire ends
that came too close to a neighbour's corner stretched along their tracks), a second trim, and
the touch stage, which edits the routed database where sign-off of the retrimmed database had
failed and routes only what it touched (route-9, route-10; strip-10, strip-14). On each outline
the whole sign-off run in both modes at SS, TT and FF on extracted parasitics gives
**SIGNOFF OPEN** on the beat-rate goal alone, every other check passing (signoff-12 on the base
outline, signoff-strip-12 on the strip outline).
The project's own clock report fails on clk_core skew (210 ps at SS on the base outline and 148
ps on the strip outline, against the plan's 80) and, on the base outline, on insertion (535 ps
against 500). In the pictures the dark area in the northeast
is the notch, the green blocks are the SRAM macros and the red and green marks on the edges are
the pins. Release 1.0 is not tagged.

RTL freeze: RTL revision 3 is frozen at commit `4c0260b`. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

RTL revision 3 (commit `4c0260b`). Base outline figures come from route-10's final database and
signoff-12 (the touch stage of commit `3943245` on route-9's retrimmed database); strip outline
figures from strip-14's final database and signoff-strip-12 (the touch stage of commit `f35adff`
on strip-10's retrimmed database). Revision 2's layout gave SIGNOFF OPEN on the beat-rate goal alone
on both outlines (signoff-10, signoff-strip-6).

| target | specification | base outline | strip outline | runs |
|---|---|---|---|---|
| clk_core setup, both modes | 1.0 GHz, met at SS, TT and FF | met: +7.5 ps at SS, +193.4 at TT, +250.7 at FF | met: +4.3 ps at SS, +160.3 at TT, +243.4 at FF | signoff-12, signoff-strip-12 |
| hold at SS, TT and FF | met | met: +17.3 ps at SS, +12.8 at TT, +4.3 at FF | met: +21.1 ps at SS, +13.3 at TT, +6.0 at FF | signoff-12, signoff-strip-12 |
| port registers' clock spread | within 50 ps of the mean arrival | 39.7 ps at SS, 34.1 at TT, 30.6 at FF | 44.5 ps at SS, 43.2 at TT, 43.9 at FF | signoff-12, signoff-strip-12 |
| slew and load | Liberty's and the SDC's limits | met: no pin over (worst slew 311.7 ps at SS against 320; worst load 22.29 fF at FF against 23.04) | met: no pin over (worst slew 317 ps at SS; worst load 21.77 fF at FF) | signoff-12, signoff-strip-12 |
| size | about 50,000 cells | 148,279 cells after synthesis (RT_ENTRIES = 8), 169,732 placed | the same netlist, 170,737 placed | route-9, signoff-12, signoff-strip-12 |
| SLVT share | at most 25% of cells | 14.1% (138,560 LVT, 7,219 RVT, 23,953 SLVT; `scripts/vt_share.py`) | 12.5% (145,930 LVT, 3,432 RVT, 21,375 SLVT) | signoff-12, strip-14 |
| starting utilization of the L | 50% (base), about 54% (strip) | 50.5% (`make -f flow/flow.mk check`) | 56.1% (with the base outline's port buffers and tie cells) | route-10, strip-11 |
| die area | at most 78,980 um2 | 77,272 um2 (393.12 by 196.56 um box) | 77,272 um2 | signoff-12, signoff-strip-12 |
| clock tree, clk_core | plan: insertion at most 500 ps, skew at most 80 ps | SS 325.0 to 535.3 ps (skew 210.2 ps), FF 202.6 to 344.8 ps (skew 142.2 ps), macros included (`scripts/clock_report.tcl`) | SS 346.7 to 494.3 ps (skew 147.7 ps), FF 211.2 to 317.8 ps (skew 106.6 ps) | signoff-12, strip-14 |
| clock tree, clk_reg | plan: insertion at most 500 ps, skew at most 150 ps | SS 83.6 to 112.1 ps, FF 50.1 to 69.1 ps | SS 81.6 to 112.6 ps, FF 47.8 to 69.9 ps | signoff-12, strip-14 |
| clock-pin slew at TT | at most 60 ps | 29.5 ps | 39.9 ps | signoff-12, signoff-strip-12 |
| scan | full scan, 32 chains, 100 MHz shift | 6 gated and 25 free clk_core chains and one clk_reg chain; the shift simulation passes on all 32 of the final netlist (1,786 edges); 26,117 scan flip-flops and the 21 plain ones that the plan lists (`scripts/nonscan_flops.py`) | the base outline's chains; shift passes on all 32 (1,786 edges); the same 21 plain flip-flops | signoff-12, strip-14 |
| lookups per kcycle | at least 1000 | 1000 | 1000 | bench-8 |
| updates per kcycle | at least 2000 | 2000 | 2000 | bench-8 |
| beats per kcycle | at least 1000 | 823.6 at 8 tracker entries with four kept destination headers, from random initial values as from zero ones (822.9 to 833.3 over seeds 1 to 6, at 0.800 to 0.815 live lines per data beat at the header merge; `make bench-rate`, `RATE_RANDOM=1`); each of seeds 1 to 6 at 812 or more (`make bench-rate-floor`, in CI) | the same RTL | bench-8, bench-10, bench-11 |
| forwarding lookup latency | at most 5 cycles | 4 cycles for every lookup (`scripts/lookup_latency.py`) | the same RTL | bench-8 |
| coverage | 90% of lines and branches | 99.70% of lines, 99.0% of branches | the same RTL | mutants-4, signoff-12 |
| mutants | 85% and 70% caught | 93% (28 of 30) and 90% (18 of 20); the four survivors covered by proofs (`make proofs`) | the same RTL | mutants-4, signoff-12 |
| static IR drop | at most 3% per rail | 2.40% on VSS, 1.47% on VDD (152.8 mW on the workload at TT) | 2.25% on VSS, 1.51% on VDD (153.3 mW) | signoff-12, signoff-strip-12 |
| layers | signals on M1 to M7, M8 and M9 for power | routed on M2 to M7, no routing violation at sign-off | routed on M2 to M7, no routing violation at sign-off | signoff-12, signoff-strip-12 |
| second outline, kept pins | no moved pin | reference | 1,377 kept pins in place, 56 of 56 notch-wall pins moved (`make compare-pins` on both final pin lists); both pin lists hold the interface's 1,431 port bits by name and direction (`make interface-pins`) | strip-14 |
| DRC and LVS | clean | DRC and LVS clean | DRC and LVS clean | signoff-12, signoff-strip-12 |

## Using it

The test command, also run by CI (`.ci/run`):

    make ci

It runs `signoff run signoff/boomslang_dfe.toml --only lock,design,bench,coverage,mutants`, the
forwarding lookup latency check on the workload run (`scripts/lookup_latency.py`, also shown
failing on a slow log), the configuration bound over the listed runs (`make bench-config`,
shown failing at a bound of 2 cycles by `make bench-config-fault`), the beat-rate floor of
812 source beats per kcycle on each of seeds 1 to 6 (`make bench-rate-floor`, shown failing by
`make bench-rate-floor-fault` on a copy whose streaming source leaves its own count bank out of
the hot banks, bench-11), the checks of the patch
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
(`scripts/vt_share.py`), the flip-flops left out of the chains against the plan's exceptions
(`scripts/nonscan_flops.py` with `scripts/nonscan_flops.txt`: the eight reset synchronizer
stages, the 12 core valid and ready port flip-flops and `reg_ack`, which the kit's scan
flip-flop cannot hold, since it has no asynchronous reset) and the clock insertion delay and skew at both corners
(`scripts/clock_report.tcl`); last, it compares the kept pins of the two outlines (`make
compare-pins`) and holds each outline's pin list to the interface specification's port tables
by name and direction (`make interface-pins`). It takes many hours. Each own check is shown failing on a bad input: `make
scan-shift-fault` (a cut and a bypassed chain), `make vt-share-fault`, `make nonscan-fault`
(an unlisted plain flip-flop and a missing listed one; in CI), `make
clock-report-fault` (a database without a tree), `make compare-pins-fault`, `make interface-pins-fault` (a missing, a turned and an added pin) and `make
xcheck-fault`. `make bench-misses` runs the bench cases that fail, one of which also stands in
the run list. `make bench-resets` runs the three reset tests over eight seeds with each reset
released at a random phase of both clocks (`+release_phase`; 24 of 24 pass), and `make
bench-resets-fault` shows them failing on a design whose units take no synchronous reset. `make proofs` runs the k-induction proofs (SymbiYosys) that the surviving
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
without the output delay of such a port (views-2, strip-8). It passes on the views of route-10
(signoff-12) and on those of strip-14 (signoff-strip-12).

The flow stages are `synth`, `floorplan`, `macros`, `pins`, `pdn`, `scan`, `place`, `detail`,
`scan_chains`, `clock_tree`, `global_route`, `detail_route`, `swap`, `trim`, `patch`,
`retrim`, `touch`, `final` and `gds`, each a target of `flow/flow.mk` that writes its own database under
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
limit one flavor faster (patch-11). `touch` edits the retrimmed database where sign-off of it had
failed and routes only the nets that it touched, through the patch stage's scratch route and corner
stage (`flow/scripts/touch.tcl`, route-10, strip-14): an AND or OR whose late input crosses the die
and comes back is split into a gate of its other inputs in place and a two-input gate beside the
load; a far input of the enable copy whose source's latest input passes near the clock gate has
that source copied beside the clock gate, and other far inputs over 300 ps of slew get repeaters;
nets over or near the slew and load limits get repeaters or grouped buffers (on the strip outline
also the nets beside the notch from 280 ps, which the scratch route takes again); drivers of paths
under 8 ps are sized up and hold is repaired to 5 ps; on the strip outline the buffer two tree
levels above the latest registers' leaves becomes SLVT first, the late port registers move to
earlier leaves, late clock branches are split in halves, every net within 10% of its driver's
load limit is buffered, every changed signal net is estimated from placement before the
repairs, so that they do not time it on its old extracted wire, and hold is repaired to 9 ps
with the changed nets on M6's wire values, so that a long wire reads no slower than its route. The strip outline starts from the base outline's database after chain stitching,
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
(Debian package) for `make model`, SymbiYosys with Yices for `make proofs`, and, for the detailed route and the patch stage's scratch route, about 48 GB of memory with a swap file beside it (the routes of route-9 and strip-10 peaked at 41.2 and 40.4 GB, the first scratch round of route-9 at 44 GB, the touch stage's first rounds at 26.9 GB on route-10, 28.0 GB on strip-11 and 26.2 GB on strip-12, so that two of them side by side swap).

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

The open goal and the plan's own misses stand in `signoff/pending` with their figures. The main
items:

* The workload reads 823.6 source beats per kcycle against 1000, 822.9 to 833.3 over seeds 1
  to 6, with 0.800 to 0.815 live lines per data beat at the header merge as the plan states
  (bench-8). The race tracker moves about 0.65 lines a cycle whatever their length, and a line
  stays 8.1 cycles from its first beat to its commit result, against the 10 that 8 entries at
  0.8 lines a cycle allow on average; entries run out in 18% of beats (bench-8).
* The beat-rate floor (812 on each of seeds 1 to 6, bench-11) sits 10.9 beats per kcycle under
  the lowest seed, so a change that costs fewer beats on every seed passes it. The evacuator
  arbiter's preference for an internal operation on a bank that is not streaming is shown by no
  run: without it every seed passes and the mean rate over seeds 1 to 6 rises from 827.0 to
  833.9 (bench-11). A copy that shifts the destination's hot bank the wrong way fails the floor
  on two of the six seeds only.
* The clk_core skew over all register and macro clock pins is 210 ps at SS and 142 ps at FF on
  the base outline, 148 and 107 ps on the strip outline, against the plan's 80 ps, and the latest pin (535.3 ps at SS on the base
  outline) is over the plan's 500 ps (signoff-12, strip-14). The port registers' spread, which
  sign-off judges, passes (39.7 ps at SS on the base outline, 44.5 on the strip outline).
* Setup after detailed placement is -384.4 ps at SS on the base outline (-461.8 on the strip
  outline) against the plan's -50 ps before the tree (route-9, strip-10); it is met only after
  the SLVT swaps, the patch and the touch stage on the routed database.
* The netlist has 3.0 times the planned cells (148,279).
* The touch stage's settings differ between the outlines. On the strip outline only, each from a
  miss seen there: the nets beside the notch that the scratch route takes again are buffered from
  280 ps of slew, a group of loads more than 80 um from its driver gets repeaters (strip-11), the
  buffer above the latest clock subtree becomes SLVT, the register moves take late and target
  offsets 2 ps lower, every net within 10% of its driver's load limit is buffered, the changed
  nets are estimated from placement before the repairs (strip-12), and hold is repaired to 9 ps
  on M6's wire values (strip-13, strip-14). On the base outline, whose touch route left no pin
  over a limit (route-10, signoff-12), a split or buffered net keeps its old extracted wire in
  the session and hold is repaired to 5 ps: its hold at FF is +4.3 ps at sign-off. Route-11 ran
  the base outline with the estimate and a 9 ps margin and missed setup by 5.9 ps at
  `u_back_writer.ptr[7]` in the final stage, on a path of netlist gates only; the cause was not
  traced, and the base outline keeps route-10.
* Hold is signed off on the block alone: +4.3 ps at FF on the base outline and +6.0 ps on the
  strip outline. The sign-off command's notes on closing count 4 to 6 ps of hold that flat timing
  at a top may take from a block; no flat run of a chip was made (doc/integration.rst).
* Sign-off's `rtl` check (the RTL against the synthesised netlist) passes with its note that 18
  of 81,245 compare points, bits of `u_beat_path.u_plan.pl_rank`, rest on 20,000 random cycles
  and are not proved (signoff-12, signoff-strip-12).
* The patch stage passes the database's pin names to the timer in lists, where names with
  escaped brackets match nothing: in route-9's patch log 982 such pins were not found, so some
  port-path hold uncertainties and a few buffers that it meant to set were not set. It keeps
  that, so that its results repeat; the touch stage strips the escapes (`pins_of`).
* The corner stage's tile checks leave router markers at a few mended pairs (2 of 161 on the
  base outline, route-10; 1 of 186 on the strip outline, strip-14), which sign-off's routing
  check and DRC judge; both passed them (signoff-12, signoff-strip-12).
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
* `+test=fresh_destination` seeds 14, 1 and 37 send fewer pairs into fresh destinations than
  the test asks for, while every count is right (`make bench-misses`, bench-6).
* Four mutants survive the draw on RTL revision 3 (mutants-4), and `make proofs` covers each
  of them by k-induction. The tracker_gate proof of an earlier draw's survivor holds for
  headers in the region format only.
* The trim stage's own summary lines read setup incrementally after swaps and printed
  failing figures (down to -5,191 ps) that no report of the same session showed; its figures
  are taken from a fresh session and the final stage instead (trim-1, strip-8). Why the
  incremental timer reads so is not traced.
* The ECO stage's route of the whole block from its guides could not read revision 3's ECO
  database (route-7), so revision 3 is laid out with one detailed route; `ROUTED=5_4_eco_route`
  takes that route as revision 2 did (commit `9292a6a`).
* Review findings U2, U4, U5, U8, U9, U10 and U11 are open (doc/design_review.rst).
