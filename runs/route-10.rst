route-10: touch stage on the base outline of the mended netlist
===============================================================

The touch stage (``flow/scripts/touch.tcl``, stage 5_8) on route-9's retrimmed database, with
``make -f flow/flow.mk VARIANT=base touch``, then ``final gds views``: the stages up to the retrim
stage are route-9's (their scripts' content is unchanged apart from the move of shared parts into
``patch_common.tcl``, which changes no step), the touch stage and the stages after it are of commit
``3943245`` (the run used that script without its wall-net step, which runs on the strip outline
only). Every figure is the flow's own, at SS in the ``func`` mode with 5% derates, unless it
names sign-off.

What the stage took up
----------------------

Sign-off of route-9's final database (signoff-11) failed on setup (-12.5 ps at SS on the zone
scanner's ``pending_mask[14]`` and ``[15]``), hold (-0.5 ps at FF at two macro data inputs), 9 slew
pins (the enable copy's far inputs, up to 522 ps) and 3 corner-spacing violations. The pending-mask
paths cross the die twice: the late input leaves the scanner's pending logic at about (121, 143) um,
runs about 230 um east over four wire buffers to a five-input AND beside its other four inputs, whose
output runs back over four more wire buffers to a gate beside where the late input started. The other
four inputs had 63 ps or more to spare.

Touch stage
-----------

::

    TOUCH before: setup -12.55 ps, hold -0.49 ps, slew misses 9, capacitance misses 0
    TOUCH: _166335_ (AND5x1_ASAP7_75t_SL) split: _166335_/B from 228 um and the output 231 um away go to touch_split_pair_1 beside _166336_/B, the late input from _122383_ (4 um)
    TOUCH: _264541_ (AND5x2_ASAP7_75t_SL) split: _264541_/B from 252 um and the output 255 um away go to touch_split_pair_2 beside _264542_/B, the late input from _122383_ (6 um)
    TOUCH: enable input patch_enable_wire15271: _262441_ copied as touch_enable_1 (latest input B at 2.4 ps, 87 um from the clock gate)
    TOUCH: enable input patch_enable_wire15275: 3 repeaters to 1 pins (522.1 ps at SS before)
    TOUCH: 1 enable sources copied, 17 repeaters on far enable inputs
    TOUCH: 17 nets over a limit buffered
    TOUCH after setup sizing: setup 8.06 ps, hold -8.98 ps
    TOUCH after hold repair: setup 8.06 ps, hold 5.54 ps
    TOUCH: 49 new cells, 75 cells new or changed, wires of 4 of 158 touched nets removed

Each AND5 became an AND4 of its other inputs in its place and an AND2 beside the gate that the
output reached, fed with the late input from the net of its source 4 to 6 um away. The hold repair
took 7 buffers.

The stage's first start gave repeaters every 60 um to every far input of the enable copy. The input
that carried the enable's latest path (+2.4 ps before, slew within the limit) lost 42 ps to its three
repeaters, and the final stage read -40.0 ps at the clock gate's enable, with every other path at
+0.7 ps or more. The stage now copies the source gate of a far input next to the clock gate when the
source's latest input passes at most half as far from the clock gate as the source (87 um here,
against 250), and gives repeaters only to inputs over 300 ps of slew; it also sizes the drivers of
paths under 8 ps at SS (the context table's ``phase[126]`` had read +0.7 ps).

Scratch route and corner stage
------------------------------

=======  ============  =================================================================
round    nets routed   markers left after 10 passes
=======  ============  =================================================================
1        753           1 short on M2 (a hold-repair net against a repeater's net);
                       15 min 22 s, 26.9 GB peak
2        2             0
=======  ============  =================================================================

The 753 nets of round 1 are the stage's 158 touched nets and the held nets within 1.5 um of the notch.
The splice copied the wires of 753 nets. The corner stage stretched 161 wire ends at 161 corner pairs;
its tile checks left 2 router markers at the pairs of one tile (``_107002_`` against ``net2532``,
``_023324_`` against a tracker clock net, reports/5_8_corners_drc.txt).

Final stage
-----------

::

    worst slack max 7.49
    worst slack min 4.29
    tns max 0.00

No pin is over the slew, load or fanout limit (reports/6_electrical.txt is empty). The latest setup
endpoints are the scanner's ``queue_region[80]`` (+7.5 ps) and the context table's ``phase[126]``
(+7.9 ps); the closest hold endpoints are the beat buffer's high macro's data inputs (+4.3 ps at FF).
169,732 cells: 138,560 LVT, 7,219 RVT, 23,953 SLVT (14.1%, ``scripts/vt_share.py``).

In the stage's first start both outlines' scratch routes ran side by side; their routers held 26.6
and 21.2 GB, the machine swapped, and the strip outline's was paused until the base outline's ended.
Here the base outline's route ran alone.
