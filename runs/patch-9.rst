patch-9: the base outline's patch stage with a load margin, the scratch route and corner mends
===============================================================================================

From trim-1's database (``5_5_trim.odb``, commit ``5111049``), ``make -f flow/flow.mk
VARIANT=base PATCH_ROUTE=scratch FINAL_FROM=5_7_retrim`` up to the GDS with the stages before
the patch marked as made (``make -o``), with the patch stage of commit ``e1e95f1`` and
``9053f6b`` and the corner stage of ``e1e95f1``. This is now the base outline's chain
(``PATCH_ROUTE_base := scratch``, ``FINAL_FROM_base := 5_7_retrim``); signed off as signoff-10.

Starts
------

* First start: the new load margin stopped the patch stage on a macro's output
  (``no load limit for fakeram_256x64``): the macros' views set no load limit, so only the
  margin's design limit reached them. Macro outputs are now left out.
* Second start: the patch stage wrote its database, DEF and guides, then stopped on
  ``return`` at the end of its scratch-route branch (the stage is the session's main script,
  where ``return`` is refused; now ``exit 0``). Since that change comes after every write,
  the third start took this database as made (``-o 5_6_patch_placed.odb``).
* Third start: the route rounds, splice, corner stage, extraction, retrim and final stage, and
  the GDS, in about 50 minutes.

Patch stage
-----------

::

    PATCH before: setup 0.46 ps, hold 2.93 ps, slew misses 13, capacitance misses 0
    PATCH: net _054239_ is within 4% of its driver's load limit
    PATCH: net _054234_ is within 4% of its driver's load limit
    PATCH: 36 nets over a limit buffered
    PATCH after hold repair: setup 0.46 ps, hold 10.00 ps
    PATCH: 78 new cells, 78 cells new or changed, wires of 0 of 156 touched nets removed

The load margin: with the scratch route each driver whose load, at either corner of the
flow's timing, lies within 4% of its cell's Liberty limit is buffered as well (the limits are
read from the slow-corner Liberty files). It added the net of ``_200631_/Y``, which signoff-8
read 2.3% over its limit at FF, and one more; the other 34 nets are patch-7's.

Route and corner mends
----------------------

=======  ===================  =================================  =====================================
round    nets routed          violations by pass                 then
=======  ===================  =================================  =====================================
1        156 touched          509, 67, 34, 14, ... 8 (10 passes)  7 shorts on M2 against held nets: 7 held
                                                                  nets released; one spacing at a macro's
                                                                  M2 obstruction: a net released and
                                                                  ``patch_net23430``'s guides widened
2        164                  619, 63, 26, 5, 5, 0               splice of 164 nets
=======  ===================  =================================  =====================================

Each round took 13 to 15 minutes on 8 threads; with signoff-9 running beside them the machine
had 36 to 37 GB in use. The corner stage::

    patch_def: 45 corner pairs on M1 to M3, 45 mended, 0 unmended
    PATCH CORNERS: 45 wire ends stretched at 45 corner pairs
    PATCH CORNERS: 0 markers in 45 boxes

Retrim and final stage
----------------------

The retrim stage read setup +0.20 ps and hold +8.93 ps before its swaps, the latest port
register 53.8 ps after the mean at SS in the flow's measure (which reads about 4 ps more than
sign-off's), and ended with R 1,826, L 155,181, SL 18,437 cells; the final stage read setup
+0.20 ps and hold +10.00 ps. Own checks on the final database (``make own-checks
OUTLINE=base``): scan shift passes on all 32 chains, SLVT share 10.5%, and the clock report
fails as before on clk_core skew (184.8 ps at SS, 127.7 ps at FF, against the plan's 80 ps).

Views
-----

``make -f flow/flow.mk VARIANT=base views`` on the final database (the chain's stages marked as
made), then ``make views-check OUTLINE=base`` and ``make compare-pins``::

    VIEWS SDC PASS: func: 2 clocks, 1431 ports, ... setup WNS 0.20 ps, TNS 0.00 ps, hold WNS 25.74 ps
    VIEWS SDC PASS: shift: ... 518 outputs untimed behind 6 clock gates held open, setup WNS 4422.33 ps, TNS 0.00 ps, hold WNS 14.70 ps
    VIEWS WRAPPER PASS: slow: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 274.55, -218.34, ideal 687.89, 154.83
    VIEWS WRAPPER PASS: fast: 1431 pins match the abstract, 16 paths timed through the block, worst slack in ps (setup, hold) propagated 561.96, -170.65, ideal 819.53, 76.50
    PIN COMPARISON PASS: 1377 kept pins in place, 56 of 56 notch-wall pins moved

The models' clock insertion is 292.5 to 437.2 ps for clk_core at SS and 190.9 to 293.0 ps at
FF, as on trim-1's views.
