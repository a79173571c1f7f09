views-3: hand-off views of the base outline after the ECO stage
===============================================================

``make -f flow/flow.mk VARIANT=base NUM_CORES=4 views`` on eco-4's final database (the one
that signoff-4 judged), with ``-o`` on the final database, GDS and SPEF so that make does not
rebuild them; 7 minutes. Then ``make views-check OUTLINE=base``; 2 minutes.

==============================  ==========  ==========================================
view                            size        figures
==============================  ==========  ==========================================
``boomslang_dfe.lef``           228 kB      393.12 x 196.56 um abstract, notch cut out
``pins.csv``                    103 kB      1,431 signal pins
``boomslang_dfe_slow.lib``      1.2 MB      written with the SS corner alone
``boomslang_dfe_fast.lib``      1.2 MB      written with the FF corner alone
``boomslang_dfe_func.sdc``      682 kB      written back by OpenSTA
``boomslang_dfe_shift.sdc``     655 kB      written back by OpenSTA
``.odb``, ``.gds``, ``.spef``   349, 257,   copies of the final database, GDS and SPEF
                                339 MB
==============================  ==========  ==========================================

The check::

    VIEWS SDC PASS: func: 2 clocks, 1431 ports, 2 inputs timed without input delay, 0 register
      inputs untimed in this mode, setup WNS 2.93 ps, TNS 0.00 ps, hold WNS 0.96 ps
    VIEWS SDC FAIL: shift: 518 faults, first: output dram_w_data[0] has no output delay
    VIEWS WRAPPER PASS: slow: 1431 pins match the abstract, 16 paths timed through the block
    VIEWS WRAPPER PASS: fast: 1431 pins match the abstract, 16 paths timed through the block

The shift SDC fails on all 512 ``dram_w_data`` outputs and on the 6 ``scan_out`` ports of the
gated chains. The SDC holds an output delay for each of them (1,536 ``dram_w_data`` lines in
both SDCs), but the check finds outputs through OpenSTA's unconstrained endpoints, and every
one of these ports is launched by a register behind a clock gate. With ``scan_en`` held at 1,
OpenSTA passes no clock edge through the kit's ICG, so those registers and their outputs go
untimed in the shift mode. The DRAM write port's clock gate and the separate gated chains came
with RTL revision 2, which is why views-2 on route-5 passed. The check is left failing, and it
stands as a listed miss until it tells an output without a delay from one that OpenSTA leaves
untimed behind a gated clock. The strip outline has no views yet.
