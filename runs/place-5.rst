place-5: the reset tree and the grown evacuator
===============================================

The netlist after the count-link queue, the overlapped evacuator and the registered commit
handshakes (153,312 cells, 15,870 of them buffers, 19,446 um2 of cells, SLVT 8.2%) was placed
on the outline of place-4. Worst slack fell to -921 ps::

    -920.9  u_core_reset.stages[1]$_DFF_PN1_/QN -> dram_w_valid
    -841.5  u_core_reset.stages[1]$_DFF_PN1_/QN -> dram_r_ready
    -768.4  u_evacuator.u_context_table.ctx_region[336] -> u_evacuator.u_durable.job_tag[17]
    -702.3  u_count_unit.g_bank[0].u_pipe.read_valid -> u_count_unit.g_bank[1].u_pipe.read_addend[7]
    -588.0  dram_w_ready -> u_evacuator.u_dram_write.dram_w_data[388]

The reset synchronizer's output drove about 26,000 synchronous resets and every core valid
and ready through one buffer tree. The units now reset from a flop behind the synchronizer,
which gives the tree a whole cycle, and the top masks the core handshakes with the
synchronizer's output alone. The evacuator's context selects, the count unit's cross-bank
arbitration and the write-ready enable went back to their owners for a second timing pass.

The outline setting moved to the new cell area (H from 191.16 to 198.72 um), since the
floorplan check allows 5% between the setting and the netlist.

================  ==========  ============  ============  ==========
run               WNS (ps)    TNS (ns)      cells         area (um2)
================  ==========  ============  ============  ==========
place-4           -634        -8,529        145,837       29,718
place-5           -921        -8,450        153,312       32,142
================  ==========  ============  ============  ==========
