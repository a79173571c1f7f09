route-4: the detailed route of the base outline, with the rows filled first
==========================================================================

The global-route database of route-2 (frozen netlist, base outline) was routed in detail
with ``make -f flow/flow.mk detail_route`` on eight threads under jemalloc. The stage now
fills every free site before the route (decaps and fillers of all three flavors) and writes
its database as soon as the route ends::

    [INFO DPL-0001] Placed 256864 filler instances.

==============  ============  ====================  ================
pass            elapsed       violations left       peak (GB)
==============  ============  ====================  ================
pin access      10:42
first           71:35         68,769                47.4
second          114:35        12,600                47.7
third           86:42         10,435
fourth          52:47         454
fifth           9:44          33
whole route     5:35:29       33, 42.8 CPU hours
==============  ============  ====================  ================

Against route-3 (no fill during the route) the first pass left about the same violations
(68,769 against 68,918) and took four minutes less. The second pass took 27 minutes longer;
three bench probes of three cores each shared the machine during it.

The fifth pass left 33 violations, all on M2 to M5, and the stage wrote its database::

    [INFO DRT-0199]   Number of violations = 33.
    Viol/Layer          M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      1      0      1      0
    EOL                  0      0      0      0      0      1
    Metal Spacing        0      3      0      1      0      1
    Short                3      3      0      1      0      0
    eolKeepOut          15      0      0      0      0      3
    [INFO DRT-0267] cpu time = 42:50:45, elapsed time = 05:35:29, memory = 3509.25 (MB), peak = 47731.55 (MB)
    [INFO ANT-0002] Found 0 net violations.

The filled rows cost nothing in the route: 33 violations left against 152 in route-3, with
1.40 m of wire and 2.03 million vias in both. The kit has no antenna rules, so the antenna
check has nothing to find.

The 33 violations are left to the ECO stage, whose route works on the marked areas. The ECO
stage did not run in this session, so the final stage and the sign-off run below start from
this database (``FINAL_FROM=5_2_detail_route``).
