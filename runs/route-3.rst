route-3: the detailed route under jemalloc, lost at the fill
===========================================================

The global-route database of route-2 (frozen netlist, base outline), routed in detail again
with ``make -f flow/flow.mk detail_route`` on eight threads, now with jemalloc preloaded.

The first start (C library allocator limited to two arenas, ``MALLOC_ARENA_MAX=2``) ran the
pin access at 480% of a core with 17% system time, and had done a tenth of it after 31
minutes against 20 minutes for the whole of it in route-2; it was stopped. The second start
preloads jemalloc from the system's libjemalloc2.

===============================  =======================  =======================
figure                           route-2 (C allocator)    route-3 (jemalloc)
===============================  =======================  =======================
pin access                       19:56                    11:56
first pass                       79:54, 68,918 left       75:36, 68,918 left
memory after the first pass      45.5 GB (swap in use)    4.0 GB
peak in the first pass           47.8 GB                  46.4 GB
second pass                      stopped                  87:01, 12,798 left
third pass                                                78:46, 10,561 left
fourth pass                                               39:36, 507 left
fifth pass                                                7:55, 152 left
whole route                                               4:49:01, 37 CPU hours
===============================  =======================  =======================

The router gives the same violations at the same thread count under either allocator. The
peak stays: some batches of workers need 40 to 46 GB, and the memory falls back to 4 to 16 GB
between them.

Violations after the second pass, as the router reported them::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    239      0    134      0     12      0      5      0
    EOL                  0    917      0    228      0    138      0     15      0      3      0      0
    Metal Spacing      115    260      0   1963      0    258      0     45      0      7      0      1
    Recheck             10    754      0    598      0     79      0      0      0      0      0      0
    Short                0    573     19    440      2    193      1     10      0      1      0      0
    eolKeepOut           0   4251      0    821      0    635      0     60      0      9      0      0

Most are end-of-line keep-outs on M2 and spacing on M3, where the pin access of the dense
rows crowds the tracks (global route left M2 to M7 at a 0.25 adjustment). The wire is 1.40 m
with 2.02 million vias.

The later passes cleared them: 152 violations after the fifth, all on M2 to M4::

    [INFO DRT-0199]   Number of violations = 152.
    Viol/Layer          M2     V2     M3     V3     M4     V4
    CutSpcTbl            0      0      0      7      0      1
    EOL                 10      0      3      0      2      0
    Metal Spacing        9      0      8      0      3      0
    Short               12      1     16      0      5      0
    eolKeepOut          48      0     21      0      6      0
    [INFO DRT-0267] cpu time = 37:00:21, elapsed time = 04:49:01, memory = 3360.58 (MB), peak = 46589.11 (MB)

check_antennas then found nothing (the kit has no antenna rules), and the fill after the
route stopped the stage before it wrote its database::

    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.
    Error: detail_route.tcl, 21 DPL-0050

The fill list held only LVT decaps and fillers, and rows with RVT cells (the clock gates and
the synthesized RVT cells) need fillers of their own flavor. The stage wrote its database
only at its end, so the five hours of routing were lost.

Fix (``flow/scripts/fill.tcl``): the fill takes the decaps and fillers of all three
flavors; on the global-route database it placed 256,864 fill cells in 16 seconds with a clean
check_placement. The routing stage now fills the rows before the route, so that the router
sees the decaps' M1 shapes (decaps added after routing can break spacing to wires), and
writes its database as soon as the route ends. The ECO stage does the same. The detailed
route has to run again: about five hours on eight threads.

The stage was started again with the fix at the end of the session, to see that the router
takes the filled rows: the fill placed 256,864 cells, pin access took 12:33 (437,591
components), and the first pass had reached 20% with no violation after 9 minutes at 37 GB
when it was stopped. No routed database was written.
