views-4: hand-off views of trim-1 and the refined shift check
=============================================================

``make views`` on the base outline's final database from the trim stage (trim-1), then
``make views-check OUTLINE=base`` and ``make views-check-fault``, with the shift check that
counts outputs behind clock gates held open apart (commit ``5111049``).

::

    VIEWS SDC PASS: func: 2 clocks, 1431 ports, 2 inputs timed without input delay, 0 register inputs untimed in this mode, 0 outputs untimed behind 0 clock gates held open, setup WNS 0.46 ps, TNS 0.00 ps, hold WNS 24.69 ps
    VIEWS SDC PASS: shift: 2 clocks, 1431 ports, 2 inputs timed without input delay, 4610 register inputs untimed in this mode, 518 outputs untimed behind 6 clock gates held open, setup WNS 4421.53 ps, TNS 0.00 ps, hold WNS 13.49 ps
    VIEWS WRAPPER PASS: slow: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 275.17, -217.74, ideal 688.00, 154.83
    VIEWS WRAPPER PASS: fast: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 562.35, -170.00, ideal 819.65, 76.50

The 518 outputs of views-3's shift failure are the 512 DRAM write data outputs below the
write port's clock gate and six scan outputs of chains that end in the tracker's gated
branches; their six gates are ``u_evacuator.u_dram_write.u_port_gate.u_cell`` and five
tracker granule gates. Before views of trim-1 existed, the refined check was run once on
eco-4's views and passed with the same count.

``make views-check-fault`` failed all seven bad copies, the new one among them::

    gated_no_delay: VIEWS SDC FAIL: shift: 1 faults, first: output dram_w_data[0] has no output delay
    the view checks failed on all seven bad copies, as they must

The branch that a clock gate explains has not been seen failing on an output that has an
output delay but no gate behind it: no bad copy makes one.
