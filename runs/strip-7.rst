strip-7: the strip outline's ECO stage and its route from the guides
====================================================================

``make -f flow/flow.mk VARIANT=strip eco`` and ``eco_route`` on strip-6's routed database, at
commit ``c98854c``, with the ECO stage of eco-4 (threshold swap on extracted wires, slew and
load repair, hold repair with a 10 ps margin, every wire removed) and the route of the whole
block from the ECO's guides.

ECO session
-----------

::

    worst slack max -198.29   worst slack min -41.44   tns max -91187.44   (extracted, before the swap)
    ECO: swap pass 1, 14418 cells to SLVT, SLVT share 8.6%
    worst slack max -146.24   tns max -341.56
    ECO: swap pass 2, 252 cells to SLVT, SLVT share 8.7%
    worst slack max -144.33   tns max -151.77
    ...
    ECO: swap pass 7, 0 cells to SLVT, SLVT share 8.8%
    worst slack max -144.33   tns max -151.77
    [INFO RSZ-0034] Found 514 slew violations.
    [INFO RSZ-0036] Found 107 capacitance violations.
    [INFO RSZ-0039] Resized 124 instances.
    [INFO RSZ-0038] Inserted 599 buffers in 523 nets.
    [INFO RSZ-0046] Found 6921 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5518 hold buffers.
    ECO: 7639 cells new or changed, wires of 160434 nets removed

The swap took setup from -198.3 to -144.3 ps and then stopped: one endpoint is left below
-10 ps, the enable of the DRAM write port's clock gate (``dram_w_ready`` to
``u_evacuator.u_dram_write.u_port_gate.u_cell/ENA``), which was the worst path of the strip
outline at its global route as well (-223.5 ps, strip-5). On the base outline the same path
passes with 0.5 to 3 ps to spare (eco-4, trim-1).

Cause
-----

The three gates between the pin and the clock gate (an AND4, an OR2 and an AO21 that combine
``dram_w_ready`` with the write unit's state) were placed in the middle of the die, at about
(167, 74) um, beside the rest of the write unit's control logic, while the pin is on the
south edge at x = 390 um and the clock gate sits at (314, 24) um beside the 512 write data
registers that it clocks. The path runs about 500 um of wire through five repeaters. The clock
gate is also clocked early (286 ps at SS against the 472 ps of the registers that stand for
the port budget), since it sits above its registers in the tree, so the enable has about 310
ps from the pin. A threshold swap cannot win 144 ps on that route; the gates have to sit
between the pin and the clock gate. Since the OR2 also feeds three other gates of the write
unit, moving the cone means cloning it. That belongs before the clock tree, where the tree's
repair times the new nets; on the routed database its nets' extracted wires no longer match
the moved pins. It is not done in this run.

Route from the guides
---------------------

=========  ===================  ==================
pass       violations left      base (eco-4)
=========  ===================  ==================
first      69,722               67,875
second     10,770
third      8,222
fourth     240
fifth      8
last       0 (twelfth pass)     0
whole      1 h 33 min           1 h 30 min
peak       40.9 GB              41.3 GB
=========  ===================  ==================

The route ended clean with 1.46 m of wire, wrote its database and found no antenna
violation, and the process then crashed in its teardown (signal 11 in jemalloc's free while
the database was destroyed), so make reported the stage as failed with the database already
written and checked. The trim stage and the final stage run on that database.
