route-11: touch stage on the base outline with the changed-net estimate and a 9 ps hold margin (kept out)
==========================================================================================================

The touch stage of commit ``a474a5e`` on route-9's retrimmed database, with the changed-net estimate of
the strip outline and the hold repair to 9 ps on both outlines, then ``gds views``; the stages up to
the retrim stage are route-9's. Every figure is the flow's own, at SS in the ``func`` mode with 5%
derates. The aim was more hold margin at FF than route-10's +4.3 ps (signoff-12), against the 4 to 6 ps
that the sign-off command's notes on closing count for flat timing at a top.

::

    TOUCH: 78 changed signal nets estimated from placement
    TOUCH after the estimate of changed nets: setup 5.19 ps, hold -13.29 ps, slew misses 0, capacitance misses 0
    TOUCH after setup sizing: setup 8.06 ps, hold -13.29 ps
    TOUCH after hold repair: setup 8.06 ps, hold 9.04 ps
    TOUCH: 77 new cells, 103 cells new or changed, wires of 4 of 214 touched nets removed

The route's first round took 15 min 22 s (26.9 GB peak), the second ended clean, and the corner stage
left 2 router markers at 172 pairs. The final stage read hold +5.21 ps at FF but setup -5.91 ps at SS
at ``u_evacuator.u_release.u_back_writer.ptr[7]`` (-0.96 at ``ptr[4]``, -0.09 at
``u_evacuator.u_context_table.phase[126]``), on a path from ``u_evacuator.u_context_table.phase[2]``
through 19 netlist gates, none of them the stage's own; route-10 met setup there (+7.5 ps worst,
signoff-12). Which change of the run slowed it (the reroute of a neighbouring net, a hold buffer on a
branch of one of its nets, or the sizing that read the estimate) was not traced. Its sign-off was
stopped a few minutes in. The base outline keeps route-10's databases and the touch stage's route-10
behaviour (no estimate, 5 ps of hold margin); both settings hold on the strip outline only.
