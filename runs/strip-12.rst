strip-12: touch stage on the strip outline, with the late subtree swapped and changed nets estimated
=====================================================================================================

The touch stage of commit ``0f482f9`` (``flow/scripts/touch.tcl``, stage 5_8) on strip-10's
retrimmed database, with ``make -f flow/flow.mk VARIANT=strip touch``, then ``gds views``; the stages
up to the retrim stage are strip-10's. Every figure is the flow's own, at SS in the ``func`` mode
with 5% derates, unless it names sign-off. Sign-off of the final database: signoff-strip-10.

What the commit takes up
------------------------

Sign-off of strip-11's fifth start (signoff-strip-9) failed on three items:

* hold -11.5 ps at FF at the scan input of ``u_beat_path.u_buffer.write_ptr[2]``. The repeater on
  ``_005545_`` took the net's 21 fF of wire off ``dw_data[218]``'s output, but the stage's session still
  timed that output with the old extracted wire: the hop read +24.9 ps of hold at FF there, and its
  hold repair left it. After the route the net held 1.9 fF.
* the port registers' spread, 51.0 ps at SS (6 registers over 50). The latest registers hang on leaves
  of ``clknet_7_43__leaf_clk_core_regs``, below ``clkbuf_5_10_0_clk_core_regs``; they read 47.4 to
  48.0 ps after the mean in the stage's input and 50.0 to 51.0 ps in its final database, which the
  flow's measure read equal to sign-off's (to 0.01 ps). The two branch splits of the fifth start hung
  two BUFx12 copies on that buffer's net, which made the leaves of its other branches about 3 ps later.
  Below that buffer hang 970 registers, 409 of them more than 45 ps after the mean, against 6 in the
  rest of the tree.
* one load pin at FF: ``_156458_/Y`` (the driver of ``u_build_low.wd_in[161]``) at 23.08 fF against
  23.04. The fifth start had found it within 10% of its limit, but gave that margin to the nets beside
  the notch only, and this is none of them.

Trials on the stage's input database (an OpenROAD session with its extraction, the analysis not part
of the flow): estimating ``_005545_`` from placement made the hop read 2.7 fF of wire and -5.0 ps of
hold at FF, and a hold repair then mended it (+18.9 ps) while an untouched net kept its extracted
wire; swapping ``clkbuf_5_10_0_clk_core_regs`` to SLVT made its leaves 8.7 ps earlier at SS (a BUFx16f
16 ps) with the same 7 endpoints under 10 ps of setup and 7 under 5 ps of hold at FF.

The commit, on the strip outline only: that buffer (two levels above the leaves of 340 registers over
46 ps) becomes SLVT before anything else; the register moves take 46 and 43 ps as their late and target
offsets; every net within 10% of its driver's load limit is buffered; and before the setup sizing and
the hold repair every signal net of a new or moved cell is estimated from placement. Two tries stopped
early: ``insert_buffer`` stopped with EST-0104 once the estimator had been set up at the start, so the
estimate now comes after the buffering; in the second try the extraction's second read took its
corner names from ``corners``, which the clock part reuses for its arrivals, and now names them.

Stage
-----

::

    TOUCH before: setup -81.83 ps, hold -3.82 ps, slew misses 40, capacitance misses 2
    TOUCH: clkbuf_5_10_0_clk_core_regs (BUFx12_ASAP7_75t_L) above 340 registers over 46 ps becomes BUFx12_ASAP7_75t_SL
    TOUCH: 5 more nets within 10% of their drivers' load limit
    PATCH: branch patch_clock_split_net_2: 4 of 18 leaves (inputs from 454.4 ps at SS, 40 late port registers) get a buffer of their own
    PATCH: 4 port registers moved to earlier clock leaves
    TOUCH: enable input patch_enable_wire17298: _262441_ copied as touch_enable_1 (latest input B at -81.8 ps, 48 um from the clock gate)
    TOUCH: 23 nets over a limit buffered
    TOUCH: 65 changed signal nets estimated from placement
    TOUCH after the estimate of changed nets: setup 2.39 ps, hold -15.43 ps, slew misses 0, capacitance misses 0
    TOUCH after setup sizing: setup 8.09 ps, hold -15.43 ps
    TOUCH after hold repair: setup 8.09 ps, hold 5.34 ps
    TOUCH: 64 new cells, 73 cells new or changed, wires of 4 of 135 touched nets removed

The four moved registers are ``dw_data[475]`` to ``[478]`` (46.6 to 47.9 ps after the mean), from
``clknet_leaf_755_clk_core_regs`` to ``clknet_leaf_744_clk_core_regs``. The hold repair took 27 buffers
(210 in the fifth start, whose 71 register moves gave 351 clock pins 20 ps more hold uncertainty;
here 35).

=======  ============  =================================================================
round    nets routed   markers left after the router's passes
=======  ============  =================================================================
1        755           6 (2 shorts, 1 spacing, 3 end-of-line on M2); 12 min 32 s, 26.2 GB
                       peak
2        24            0; 1 min 38 s, 9.2 GB peak
=======  ============  =================================================================

The 755 nets are the 135 touched nets and 620 held nets within 1.5 um of the notch. The corner stage
mended 176 corner pairs; its tile checks left 2 router markers at pairs
(``_101522_``/``touch_repeater_net17735``, ``_025971_``/``_124118_``). The final stage read setup +4.43 ps
at SS and hold +1.71 ps at FF.

Own checks on the final database (``make own-checks OUTLINE=strip``): the scan shift passes on all 32
chains (1,786 edges); 170,703 cells, SLVT share 12.5%; the clock report fails on clk_core skew, 147.1 ps
at SS (insertion 346.7 to 493.8 ps) and 106.7 ps at FF (211.2 to 317.8 ps), against the plan's 80 ps.
``scripts/nonscan_flops.py`` (added after this run, now part of the own checks) passes on this final
netlist and on route-10's: 26,117 scan flip-flops and 21 plain ones, the 8 reset synchronizer stages,
the 12 core valid and ready port flip-flops and ``reg_ack`` that ``scripts/nonscan_flops.txt`` lists.
``make views-check OUTLINE=strip`` passes (setup WNS 4.43 ps, hold WNS 21.05 ps in the views' SDC
sessions), and ``make compare-pins`` passes (1,377 kept pins in place, 56 of 56 notch-wall pins moved).
``make interface-pins`` (added after this run) passes on this outline's and route-10's pin lists: 67 ports
and 1,431 bits of the interface specification, each with its direction, and no other signal pin.

Sign-off of the final database (signoff-strip-10) gives SIGNOFF OPEN on the beat-rate goal alone:
setup +4.4 ps at SS, hold +1.7 ps at FF, the spread 44.5 ps at SS, no slew or load pin over and no
routing violation. strip-13 and strip-14 followed, for more hold margin at FF; the README's picture
of the strip outline is strip-14's.
