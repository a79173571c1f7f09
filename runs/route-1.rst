route-1: the first pass through the tree and global route
=========================================================

The netlist of place-7 (RTL before freeze) went through every new stage: the scan-flop
swap with the clock gates' test enables on ``scan_en``, 32 chains stitched by placement, the
clock trees, and global routing. It did not reach a routed database.

Scan chains: chains 0 to 30 of 846 clk_core flip-flops and chain 31 of 191 clk_reg
flip-flops, 50 mm of chain wire, the eight reset synchronizer flip-flops left out. The shift
simulation passed on all 32 chains of a trial stitch of the same netlist::

    SCAN SHIFT PASS: 32 chains

and failed, as it must, on a copy with chain 5 cut and a flop of chain 12 bypassed::

    chain  5: length 846, inversion 0: 30 wrong bits from edge 1700, passes no data
    chain 12: length 846, inversion 0: 889 wrong bits from edge 846, behaves as length 845, inversion 1
    SCAN SHIFT FAIL: 2 chains

Clock tree (SS unless named):

======================================  ============================
step                                     result
======================================  ============================
after the tree, before repair            WNS -447.96 ps, hold -55.37 ps
setup repair (2,954 resized, 24 added)   WNS -82.85 ps, 1,963 endpoints left
hold repair at SS and FF, margin 15 ps   15,266 buffers, hold -39.78 ps left
area after the stage                     33,437 um2
======================================  ============================

Without level balancing (a trial on the same placement) the clock-gated race-tracker
registers were clocked about 140 ps before the free-running ones. With ``-balance_levels`` they
lie within the free registers' spread at SS (377 to 428 ps against 387 to 441 ps), but at FF
they still arrive about 65 ps early, and the scan hops between gated and free registers make
most of the hold buffers::

    Startpoint: u_beat_path.u_tracker.g_entry[2].g_granule[5].granule_q[39]$_DFF_P_
    Endpoint: u_beat_path.u_packer.req_data[352]$_DFFE_PP_ ... /SI
     193.3  193.3   clock network delay (propagated)
     259.7  259.7   clock network delay (propagated)
     -39.8   slack (VIOLATED)

Global route: no overflow (32.6% of the resources used), 1.66 m of wire, WNS -106.04 ps and
hold -46.34 ps on global-route parasitics. Two faults of the first attempt were fixed on the
way. The stages after the tree had read the SDC with ideal clocks, so ``scan_in`` paths showed
400 ps of false hold violation; they now set ``::clock_tree_built`` first. Electrical and
hold repair on global-route parasitics made no progress in 25 and 10 minutes, because every
move reroutes its nets, so repair moved to the ECO stage on extracted wires.

Detailed route on fourteen threads reached 38.9 GB at half of its first pass and was stopped
by the kernel (``Out of memory: Killed process ... openroad.bin total-vm:44362964kB``). It now
runs on eight. The pass was then given up for the frozen RTL (route-2), whose netlist the
documents and the sign-off configuration describe.
