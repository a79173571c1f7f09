views-1: hand-off views of route-5 and an integrator's wrapper
==============================================================

``make views`` was run on the base outline's final database of route-5 (before the ECO
stage, as signoff-2 judged it), on four threads. The ``-o`` keeps make from rebuilding the
final database, whose copy has no earlier stages beside it::

    make -f flow/flow.mk VARIANT=base NUM_CORES=4 -o $PWD/build/flow/base/6_final.odb views

The functional SDC was written first on its own (35 s), and the rest took 4 min 38 s. The
two SDCs are now written back by OpenSTA from the final database after the project's SDC
is read there, so they hold every port delay against the register that the mean clock
arrival chose, and they source no file.

==============================  ==========  ===================================================
view                            size        figures
==============================  ==========  ===================================================
``boomslang_dfe.odb``           343 MB      copy of the final database
``boomslang_dfe.gds``           252 MB      copy of the final GDS
``boomslang_dfe.lef``           229 kB      397.44 x 198.72 um, 1,433 pins, notch cut from 13
                                            obstruction layers
``pins.csv``                    103 kB      1,504 shapes: 1,431 signal pins, 36 ``VDD`` and 37
                                            ``VSS`` straps on M9
``boomslang_dfe_slow.lib``      1.2 MB      ``clk_core`` insertion 322.8 to 454.4 ps, session
                                            slack -124.3 ps setup, -24.3 ps hold
``boomslang_dfe_fast.lib``      1.2 MB      ``clk_core`` insertion 193.9 to 293.4 ps, session
                                            slack +235.5 ps setup, -50.9 ps hold
``boomslang_dfe_func.sdc``      660 kB      4,338 lines, 2,858 port delays with a reference pin
``boomslang_dfe_shift.sdc``     657 kB      written the same way
``boomslang_dfe.v``, ``.spef``  33, 319 MB  netlist of the final database, copy of its SPEF
==============================  ==========  ===================================================

Standalone SDC
--------------

Each SDC was read back in ``sta`` with nothing but the kit's SS Liberty, the hand-off
netlist and its SPEF (``tests/cases/views_sdc.tcl``)::

    VIEWS=build/flow/base/views MODE=func FLOW_HOME=/opt/orfs/flow sta -no_splash -exit \
      -threads 4 tests/cases/views_sdc.tcl

=====  =============  =========  ===========  ============================
mode   setup WNS      TNS        hold WNS     signoff-2 at SS
=====  =============  =========  ===========  ============================
func   -124.30 ps     -7.76 ns   -26.02 ps    -124.3 ps, -7.76 ns, -44.5 ps
shift  +4,322.35 ps   0          -52.09 ps    (hold -44.5 ps, both modes)
=====  =============  =========  ===========  ============================

Setup matches signoff-2. The worst hold path is the one that signoff-2 names
(``scan_in[0]`` to ``u_lookup.compare_slot[5]``), but its slack differs because the
register that stands for the mean clock arrival is chosen when the SDC is read, before the
SPEF, and the chosen one (379.5 ps of latency here) need not be the sign-off's.

Integrator's wrapper
--------------------

An integrator's session read only the kit's technology and LVT cell LEF, our LEF abstract
and one Liberty model, and timed ``tests/cases/views_wrapper.v``: flops of the kit on three
``clk_core`` inputs, three ``clk_core`` outputs, and ``reg_req`` and ``reg_ack``::

    VIEWS=build/flow/base/views CORNER=slow FLOW_HOME=/opt/orfs/flow openroad -no_splash \
      -no_init -exit -threads 4 -log build/views-wrapper-slow.log tests/cases/views_wrapper.tcl

The abstract loaded with ``abstract 397.440 x 198.720 um, 1433 pins``. The session times
the wrapper twice, first with propagated clocks and no chip tree, so that the wrapper's
flops are clocked at the edge and the block's registers at their insertion delay, then
with ideal clocks, as before the chip's tree is built.

=======================  ========  =========  ========  =========
clocks                   SS setup  SS hold    FF setup  FF hold
=======================  ========  =========  ========  =========
propagated, no tree      +269.0    -213.0     +563.1    -157.1
ideal                    +611.0    +169.0     +798.6    +87.3
=======================  ========  =========  ========  =========

Worst slacks in ps over the paths through the block. With no tree the wrapper's flops
launch about 390 ps (SS) before the block's registers capture, so hold fails at every
input::

    u_block/cmp_ack_valid (boomslang_dfe)  263.13   50.13 -213.00 (VIOLATED)

Both models read, link and time as a single cell. The chip's tree must reach flops at our
ports at about the model's mean insertion delay, which the integration notes give.

Not run: the views of the strip outline, which has no routed database. The models and SDC
describe route-5 before the ECO stage, whose setup and hold misses stand in the pending list.
