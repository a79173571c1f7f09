place-3 and place-4: first placed timing
========================================

place-3 placed at a target density of 0.62, below the minimum feasible density of 0.63
that the placer reported::

    [INFO GPL-1004] Minimum Feasible Density        0.6300 (cell_area / free_area)

and 107 cells ended up in the notch before legalization. Its worst path
(-4,909 ps, ``test_mode`` to ``reg_ack``) ran through the reset synchronizers' scan bypass,
which the ``func`` mode does not use. place-4 raised the density to 0.70, holds ``test_mode``
at 0 by case analysis in ``func`` (the ``shift`` mode times the bypass), and gives the
``scan_en`` fan-out a flow-only multicycle of 10, since ``scan_en`` only changes between
10 ns shift cycles. Sign-off holds ``scan_en`` at 0 in ``func`` and never reads that branch.

place-4's worst functional paths (slack in ps)::

    -621  u_core_reset.stages[1] -> u_beat_path.u_tracker.cm_slot[*]
    -583  u_count_unit.g_bank[3].u_pipe.modify_valid -> u_beat_path.u_tracker.cm_slot[4]
    -565  u_evacuator.u_context_table.ctx_region[348] -> u_evacuator.u_durable.words_total[4]
    -520  u_beat_path.u_buffer.read_ptr[3] -> u_beat_path.u_packer.req_data[43]
    -486  dram_w_ready -> u_evacuator.u_dram_write.dram_w_data[*] (enable)
    -417  u_beat_path.u_plan.pl_start[1] -> u_beat_path.u_tracker.entry_slot[28]
    -415  u_count_unit.g_bank[2].u_queue.entry_ctx[31] -> u_evacuator.u_front.header_counts[953]

================  ==========  ============  ============
run               WNS (ps)    TNS (ns)      area (um2)
================  ==========  ============  ============
place-3           -4,909      -29,867       29,877
place-4           -634        -8,529        29,718
================  ==========  ============  ============

The misses are in the RTL: the commit and internal-operation handshakes are combinational
across the count unit and the beat path, the context selects in the evacuator are 32-to-1
multiplexers feeding control state directly, and the write-data enable takes ``dram_w_ready``
straight from the port. Timing-driven global placement stalled in its first repair pass
at this size and is off. Clock tree, routing and hold were not run.
