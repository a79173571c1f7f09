views-2: checks of the hand-off views, and models without driving cells
=======================================================================

The two hand-checks of views-1 became ``make views-check`` (``scripts/views_sdc.tcl`` and
``scripts/views_wrapper.tcl``). We ran it and ``make views-check-fault`` on a copy of
route-5's views, the same files that views-1 describes, on four threads::

    make views-check VIEWS=build/views-test OUTLINE=test
    make views-check-fault VIEWS=build/views-test

Results on route-5's views
--------------------------

The check took 2 min 33 s, almost all of it in the two SDC sessions, which read the 319 MB
SPEF (2.2 GB peak each). Its figures are those of views-1.

=================  ======  ============================================================
check              result  figures
=================  ======  ============================================================
SDC ``func``       PASS    2 clocks, 1,431 ports, setup -124.30 ps, TNS -7.76 ns,
                           hold -26.02 ps
SDC ``shift``      PASS    setup +4,322.35 ps, hold -52.09 ps, 8,195 register inputs
                           untimed in this mode
wrapper ``slow``   PASS    1,431 pins shared with the abstract, 16 paths through the
                           block, hold -213.00 ps propagated, +168.95 ps ideal
wrapper ``fast``   PASS    the same pins and paths, hold -157.06 ps propagated,
                           +87.32 ps ideal
=================  ======  ============================================================

In both modes the only inputs without an input delay are ``rst_core_n`` and ``rst_reg_n``,
and the check passes them because their maximum delay times a path. In the shift mode
8,192 scan inputs and 3 data inputs of registers are untimed. The one scan input that we
traced is fed by a granule register of the race tracker, whose gated clock has no arrival
when ``scan_en`` and ``test_mode`` are held at 1, and the count equals the tracker's 8,192
granule bits. The same inputs are timed in the ``func`` mode, and sign-off judges an
endpoint over both modes, so the check only counts them. Whether sign-off's shift mode
times those scan hops has not been checked.

Bad copies
----------

The fault target links the good files into a folder for each bad copy and replaces one
file. It passed in 48 s, with every check failing on its copy::

    no_clock: VIEWS SDC FAIL: func: 1 faults, first: read_sdc: Error: boomslang_dfe_func.sdc, 10 get_clocks clk_core matches nothing
    stale_reference: VIEWS SDC FAIL: func: 1 faults, first: read_sdc: Error: boomslang_dfe_func.sdc, 1237 get_pins u_lookup.stale_register/CLK matches nothing
    lost_open_pin: VIEWS WRAPPER FAIL: slow: 3 faults, first: read_liberty: [WARNING ORD-2002] Liberty cell boomslang_dfe pin dram_r_err missing from LEF macro.

===================  ==========================================  =============================
copy                 change                                      caught by
===================  ==========================================  =============================
``no_clock``         ``create_clock`` of ``clk_core`` removed    query that matches nothing
``virtual_clock``    ``clk_core`` without its source port        clock without source,
                                                                 unclocked registers
``stale_reference``  a port delay names an absent register       query that matches nothing
``no_shift``         shift SDC removed                           missing file
``lost_used_pin``    ``map_lkp_ready`` removed from the model    pin comparison, link warning
``lost_open_pin``    ``dram_r_err`` removed from the model       pin comparison
===================  ==========================================  =============================

Before the scripts were finished, a Tcl error in each of them left its log without a
verdict, and make reported ``VIEWS SDC FAIL: func: no verdict`` and failed, as it must on a
crash.

Driving cells in the timing models
----------------------------------

``flow/scripts/views.tcl`` removed the driving cell from the clock ports only. We wrote the
SS model of route-5 in ``sta`` from the written-back functional SDC three times, with the
SDC's BUFx4 on every input, on the data inputs only and on none, and compared the arcs.

=================================  ======================  ======================
arcs (ps)                          BUFx4 on clock ports    BUFx4 on data inputs
=================================  ======================  ======================
setup of 1,383 inputs              +11.4 to +28.2          +3.6 to +30.3
                                   (median +28.2)          (median +7.7)
hold of 1,380 inputs               -12.1 to -29.1          -3.4 to -28.9
                                   (median -29.1)          (median -7.4)
clock to output, 20,244 values     0 to +29.1 (median 6)   0
=================================  ======================  ======================

Either driver lowers every hold arc, so the top would read hold through the block as
better than it is, and the integrator's tool adds its own driver on top. The session now
sets no driving cell at all. We rewrote the SS model from route-5's final database with the
changed script (141 s, 3.0 GB peak), and its setup and hold arcs equal those of the
``sta`` model without drivers. The wrapper's hold at SS moved from -213.00 to -218.50 ps
with clocks propagated and from +168.95 to +162.49 ps with ideal clocks.

The other known trap, a fast model that takes the slow clock-to-output when both corners
are loaded, is absent. ``flow/flow.mk`` writes each model in its own session and the script
loads that corner alone. In route-5's views the clock-to-output of ``cmp_ack_ready`` at the
smallest load is 590.4 ps in the slow model and 347.7 ps in the fast one.

Not run
-------

- The views of route-6 and of the ECO database, which do not exist in this build, and
  ``make signoff``. The FF model was not rewritten with the changed script.
- The clock-to-output arcs of the models written by ``sta`` are 0 to 16.9 ps (median 5.5 ps)
  earlier than those of the flow's openroad session on the same netlist and SPEF. The cause
  was not found. The setup and hold arcs and the clock insertion agree.
