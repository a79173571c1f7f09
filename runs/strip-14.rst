strip-14: touch stage on the strip outline with the hold repair on M6's wire values
===================================================================================

The touch stage of commit ``f35adff`` (for the strip outline the same as the working copy that ran it,
``a474a5e`` with the M6 step) on strip-10's retrimmed database (``make -f flow/flow.mk VARIANT=strip
touch``, then ``gds views``). Every figure is the flow's own, at SS in the ``func`` mode with 5% derates,
unless it names sign-off. Sign-off of the final database: signoff-strip-12.

strip-13's hold repair to 9 ps left the macro address input ``u_count_unit.g_bank[3].u_pipe.u_sram.u_macro
/raddr_in[1]`` at +1.71 ps at FF, since the stage's estimate of the wire from its repeater was slower
than the route (strip-13). Here the changed nets are estimated once more on M6's wire values before the
hold repair::

    TOUCH after setup sizing: setup 8.09 ps, hold -15.43 ps
    TOUCH with the changed nets on M6's wire values: setup 8.09 ps, hold -15.43 ps
    [INFO RSZ-0032] Inserted 61 hold buffers.
    TOUCH after hold repair: setup 8.09 ps, hold 9.01 ps
    TOUCH: 98 new cells, 107 cells new or changed, wires of 4 of 201 touched nets removed

The route's first round took 821 nets in 13 min 16 s (26.4 GB peak), the second 28 nets in 1 min 32 s
(9.3 GB) and ended clean; the corner stage left 1 router marker at 186 pairs (``_025971_``/``_124118_``).
The final stage read setup +4.29 ps at SS and hold +9.10 ps at FF.

Own checks on the final database (``make own-checks OUTLINE=strip``): the scan shift passes on all 32
chains (1,786 edges); 170,737 cells, SLVT share 12.5%; 26,117 scan flip-flops and the 21 listed plain
ones; the clock report fails on clk_core skew, 147.7 ps at SS (insertion 346.7 to 494.3 ps) and 106.6 ps
at FF (211.2 to 317.8 ps), against the plan's 80 ps. ``make views-check OUTLINE=strip`` passes (setup WNS
4.29 ps in the views' functional SDC session; wrapper at SS 311.9 and -227.5 ps with propagated clocks,
631.3 and 96.2 ps with ideal ones), ``make compare-pins`` passes (1,377 kept pins in place, 56 of 56
notch-wall pins moved) and ``make interface-pins`` passes on both outlines' pin lists.

Sign-off (signoff-strip-12) gives SIGNOFF OPEN on the beat-rate goal alone, with hold at FF +6.0 ps (at an
input port's path into the count unit's link skid) and setup +4.3 ps at SS. The picture
``doc/images/routed_strip.png`` is of this final database (``make -f flow/flow.mk VARIANT=strip
final_picture``).
