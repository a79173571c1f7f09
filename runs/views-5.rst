views-5: hand-off views of retrim-1
===================================

``make -f flow/flow.mk views`` on the base outline's final database from the retrim stage
(retrim-1, commit ``8041ab8``), with the earlier stages marked as made, then ``make
views-check OUTLINE=base``. The folder of views was emptied first, so that no copy from
trim-1 stayed.

::

    VIEWS SDC PASS: func: 2 clocks, 1431 ports, 2 inputs timed without input delay, 0 register inputs untimed in this mode, 0 outputs untimed behind 0 clock gates held open, setup WNS 2.52 ps, TNS 0.00 ps, hold WNS 24.78 ps
    VIEWS SDC PASS: shift: 2 clocks, 1431 ports, 2 inputs timed without input delay, 4610 register inputs untimed in this mode, 518 outputs untimed behind 6 clock gates held open, setup WNS 4421.59 ps, TNS 0.00 ps, hold WNS 13.75 ps
    VIEWS WRAPPER PASS: slow: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 269.06, -216.33, ideal 687.45, 158.96
    VIEWS WRAPPER PASS: fast: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 560.19, -173.29, ideal 819.00, 78.32

The figures are within a few picoseconds of views-4's on trim-1. ``make views-check-fault``
was not run again (no check script changed).
