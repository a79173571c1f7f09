signoff-7: sign-off of retrim-1 (base outline, patched chain)
=============================================================

``signoff run -j 8 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
final database from the retrim stage (retrim-1, after patch-4), commit ``8041ab8``, in 52
minutes. The figures it wrote to ``runs/signoff.csv`` were not committed, since the base
outline's chain was set back to the trim stage after this run; they are given here.

The verdict line::

    SIGNOFF FAIL boomslang_dfe (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals

=========================  =============================  ===================================
check                      signoff-6 (trim-1)             signoff-7 (retrim-1)
=========================  =============================  ===================================
setup at SS                +2.6 ps                        +2.5 ps
hold at SS / TT / FF       +23.7 / +11.8 / +1.1 ps        +23.8 / +12.4 / -1.2 ps: one
                                                          endpoint, ``scan_in[17]`` to
                                                          ``u_evacuator.u_durable.map_dest_ctx[2]/SI``
port registers' spread     49.1 ps at SS                  51.4 ps at SS on 9 of 1,421
                                                          (``u_lookup.map_rsp_valid``), 49.5 at
                                                          TT, 48.8 at FF
slew over 320 ps           13 pins at SS (worst 385.3),   3 pins at SS (worst 322.5 ps at
                           5 at TT and FF                 ``_161923_/A``), none at TT and FF
load over the limit        1 pin at SS and at FF          none
clock-pin slew at TT       48.6 ps                        49.2 ps
static IR drop             2.50% VSS, 1.46% VDD           2.50% VSS, 1.46% VDD
DRC, LVS, routing          pass                           pass (0 router markers)
power                      153.8 mW                       153.8 mW
=========================  =============================  ===================================

The patch fixed what it was aimed at: the slew and load misses of signoff-6 are gone, and 3
pins stay over by at most 2.5 ps behind two SLVT drivers. But the route of the whole block
moved every wire, the clock nets' too: the latest port registers went from 49.1 to 51.4 ps
after the mean, and one scan input port's hold at FF from the margin to -1.2 ps (the flow
read +6.7 ps at the final stage; its hold repair covers register paths with 10 ps, but this
endpoint's launch is the input port's budget). Counted by sign-off's verdict, trim-1's
database (open, nothing failing) stays the better one, and the chain to the final stage was
set back to the trim stage. A patch whose route keeps the clock wires, or a retrim that also
reaches input-port hold and the late lookup registers, is the next step.
