signoff-strip-6: sign-off of patch-11 with the M4 corner mend (strip outline)
============================================================================

The corner stage with M4 (``patch_def.py cornerfix``, commit ``41285cc``) on patch-11's splice,
then extraction, retrim, final stage and GDS (``make -f flow/flow.mk VARIANT=strip`` with the
stages up to the splice marked as made)::

    patch_def: 101 corner pairs on M1 to M4, 101 mended, 0 unmended
    PATCH CORNERS: 101 wire ends stretched at 101 corner pairs
    PATCH CORNERS: 0 markers in 101 boxes
    RETRIM setup pass 1: 5 endpoints under 6 ps, 12 cells faster: 17.78 ps at SS

The one M4 pair is signoff-strip-5's (``patch_net22702``'s end stretched 4 nm past the corner
of ``_085107_``); the other 100 are the M1 to M3 pairs mended before. Then ``signoff run -j 8
signoff/boomslang_dfe_strip.toml --out build/signoff-strip``, 54 minutes, beside the project's
own checks, the hand-off views and, for its last 9 minutes, CI on a clean clone. The verdict
line::

    SIGNOFF OPEN boomslang_dfe_strip (not signed off): 29 passed; open: goals;
      not applicable: antenna, rebuilt, levels, faults

Open is the beat-rate goal alone (828 against 1000, the base outline's row in
``signoff/pending``). Every figure equals signoff-strip-5's, and routing now passes (0
violations, 0 shorts, 0 opens of 174,716 signal nets):

========================  ============================================================
figure                    signoff-strip-6
========================  ============================================================
setup, SS / TT / FF       +17.8 / +152.8 / +212.4 ps
hold, SS / TT / FF        +22.3 / +13.7 / +8.8 ps
port registers' spread    49.7 ps at SS, 48.2 at TT, 48.4 at FF (``u_lookup.entry_valid[937]``)
clock-pin slew at TT      34.4 ps
slew                      no pin over; worst 318.7 ps at SS against 320 (a tracker clock
                          gate's SE pin), 300.2 ps at TT
load                      no pin over; worst 22.79 fF at FF against 23.04 (``_155915_/Y``)
static drop VSS / VDD     2.25% / 1.59%
power                     152.8 mW on the workload at TT
wire                      1.460 m; DRC 0 on 160 of the die's 800 windows
========================  ============================================================

The strip rows of ``runs/signoff.csv`` were rewritten from this run's ``report.json`` figures
(the figures that ``--record`` writes); the run itself had no ``--record``, and its record check
passed against the earlier rows, all within 2%.

Own checks on the same database (``make own-checks OUTLINE=strip``): scan shift PASS on 32
chains, SLVT share 8.5% (158,280 LVT, 1,598 RVT, 14,829 SLVT), and the clock report fails as
before on clk_core (skew 183.9 ps at SS and 130.0 ps at FF against the plan's 80; latest pin
``u_zone_scanner.g_macro[2].u_sram.u_macro/clk`` at 501.6 ps at SS against 500). ``make views
VARIANT=strip``, ``make views-check OUTLINE=strip`` (both SDCs and both models pass) and ``make
compare-pins`` (1,377 kept pins in place, 56 of 56 notch-wall pins moved) ran on it; the
picture doc/images/routed_strip.png is from it (``make -f flow/flow.mk VARIANT=strip
final_picture``).
