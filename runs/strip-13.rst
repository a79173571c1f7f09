strip-13: touch stage on the strip outline with hold repaired to 9 ps
======================================================================

The touch stage of commit ``a474a5e`` on strip-10's retrimmed database (``make -f flow/flow.mk
VARIANT=strip touch``, then ``gds views``): strip-12's stage with the hold repair's margin raised from
5 to 9 ps. Every figure is the flow's own, at SS in the ``func`` mode with 5% derates, unless it names
sign-off. Sign-off of the final database: signoff-strip-11.

Sign-off of strip-12 read hold at FF +1.7 ps at ``u_count_unit.g_bank[3].u_pipe.u_sram.u_macro/raddr_in[1]``
(signoff-strip-10), nine endpoints under 8 ps and 37 under 10 ps at FF, against the 4 to 6 ps that the
sign-off command's notes on closing count for flat timing at a top.

::

    TOUCH after setup sizing: setup 8.09 ps, hold -15.43 ps
    [INFO RSZ-0032] Inserted 60 hold buffers.
    TOUCH after hold repair: setup 8.09 ps, hold 9.01 ps
    TOUCH: 97 new cells, 106 cells new or changed, wires of 4 of 199 touched nets removed

The route's first round took 819 nets (199 touched, 620 beside the notch) in 12 min 25 s (26.4 GB peak),
the second 28 nets in 1 min 32 s (9.2 GB) and ended clean; the corner stage stretched 180 wire ends and
left 2 router markers at the pairs. The final stage read setup +4.17 ps at SS and hold +1.71 ps at FF, at
the same macro address input: the stage's estimate had read it above 9 ps. On strip-12's touched
database the path read 7.8 ps of hold at FF with the changed nets on the platform's default wire
values, 5.5 ps on M4's and 1.5 ps on M6's, where the wire from the repeater to the pin took 12.3, 8.9
and 5.9 ps; routed, it takes 7.9 ps (an analysis session on each database, not part of the flow).
strip-14 estimates the changed nets on M6's values for the hold repair.
