synth-1: first synthesis of the full RTL
========================================

ORFS synthesis at the slow corner (``CORNER = WC``), LVT, RVT and SLVT loaded, no adder map,
``SYNTH_ARGS = -noabc``, DFFHQx4 excluded, ``RT_ENTRIES`` = 16. Summary written by
``scripts/synth_summary.py``::

    cells 137923
    macros 14
    flops 23609
    buffers 12715
    vt_L 25190 (18.3%)
    vt_R 101330 (73.5%)
    vt_SL 11403 (8.3%)

The plan estimated 50,000 cells. The race tracker at 16 entries is about 8,200 data
flip-flops with their clock gates, in line with the plan, so the excess is in the rest of
the logic, not in the tracker. Unit synthesis (generic cells, Yosys) put the beat path at
37,600, the evacuator at 41,400, the count unit at 20,700 and the lookup at 8,000.

We keep ``RT_ENTRIES`` = 16. At 8 entries the beat path's own bench lost 13% of its beat
rate (867 against 989 beats per kcycle), which would miss the throughput goal, and the
saving (about 4,100 flip-flops and their multiplexers) would not bring the block near the
estimate. The size check allows 1.5 times the locked 100,000 cells, so the netlist passes
it with little margin. The area of the evacuator and count unit is an open item.

SLVT is 8.3% of cells, under the 25% limit.
