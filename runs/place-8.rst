place-8: the frozen RTL through the clock tree
==============================================

The frozen RTL synthesized to 147,046 cells (15,522 buffers, 19,753 um2, SLVT 11.9%), 5.3%
over the cell area that the outline was derived from, which the floorplan check refuses. The
outline was derived again (H = 198.72 um, W = 397.44 um) and the check then gave::

    utilization 50.0% (cells 19763 um2, macros 9854 um2, L 59234 um2)
    floorplan check passed (base)

The early sign-off run on the placed database passed lock, placement, exceptions,
constrained and sdc (``SIGNOFF PARTIAL``, as an early run must). The scan stage put 28,307
flops on scan and the 128 clock gates on ``scan_en``, and the chains hold 28,116 clk_core
flops in chains 0 to 30 and 191 clk_reg flops in chain 31, with 52.8 mm of chain wire.

After detailed placement the worst functional paths were::

    -371.4  core_rst_q -> u_evacuator.u_durable.map_pick_valid
    -324.8  core_rst_q -> u_evacuator.st_idle
    -301.0  u_evacuator.result_word[0] -> u_evacuator.u_durable.queue_mask[48]
    -281.2  u_evacuator.u_arbiter.tag_read[0] -> u_evacuator.u_dram_write.slot_last[0]

``core_rst_q`` is the single flop behind the reset synchronizer that resets every unit, so
its net crosses the die, and the registered operation result still decodes into the move-map
mask. The clock-tree stage then gave:

======================================  ============================  ============================
step                                     route-1 (RTL before freeze)   place-8 (frozen RTL)
======================================  ============================  ============================
after the tree, before repair            WNS -447.96 ps                 WNS -402.85 ps
after setup repair                       WNS -82.85 ps, 1,963 ends      WNS -88.99 ps, 6 ends
hold buffers, hold left                  15,266, -39.78 ps              16,368, -43.31 ps
area                                     33,437 um2                     34,727 um2
======================================  ============================  ============================

Setup repair left six failing endpoints (TNS -0.1 ns), the worst the count link's
``link_ready``. Hold still misses at FF on scan hops between clock-gated and free registers,
as in route-1. Not run at this stage: the sign-off timing check, which needs the routed and
extracted database.

The sign-off command's ``structure`` and ``crossings`` checks were run on this database
(``files.odb`` set to the clock-tree stage in a scratch copy of the configuration). The first
run failed on eight constant beat-address bits, four unread write-data bits, the core reset's
path into the register domain's synchronizer, and a qualified crossing listed under an old
name (``u_crossing.access_rdata`` for ``u_crossing.rg_core_rdata``). With those listed, with
their reasons, both passed::

    PASS  structure    7 of 7 items passed, 108 s
    PASS  crossings    7 of 7 items passed, 231 s

The ``equiv``, ``gatesim`` and ``rtl`` checks were run the same way on the clock-tree
database, whose netlist has the scan chains, the tree and the hold buffers but no routing::

    PASS  equiv        6 of 6 items passed, 173 s
            note: compared only with scan_en = 0
    FAIL  gatesim      10 of 24 items passed, 552 s
            fail synth/test=two_sources,seed=2: fails from seed1, seed2, seed3: BENCH FAIL: 16 errors,
              after: ERROR cycle 6424: two sources: only 0 destinations held two sources

So the stitched and buffered netlist equals the synthesized one. The bench failed from
random start states on the synthesized netlist as well as on this one, in ``two_sources``,
``commit_race`` (one start of three), ``read_error``, ``zone_switch``, ``sparse``,
``threshold_cap`` and ``reset_core``, and the RTL failed the same way under
``+verilator+rand+reset+2``, before freeze too. The cause is in the bench: it loads the live
counts of its candidate regions only and took the other regions' counts from the SRAM model's
zeros. From a random start those regions hold random counts and look like candidates. The
interface keeps the live counts in SRAM, uncleared by either reset, as zone state that the
metadata engine loads, so the bench now stands in for that load: the SRAM model starts at
zero under ``+zone_cleared``, which every bench run passes. With that, on this database::

    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 573 s
