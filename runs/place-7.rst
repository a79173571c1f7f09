place-7: unit resets off the handshakes
=======================================

With the unit-level reset masks removed (the top masks the core ports with the synchronizer's
output), the netlist had 139,837 cells (15,158 buffers, 18,704 um2, SLVT 11.1%) on the outline
of place-6 (H = 195.48 um, starting utilization of the L 49.8% by the floorplan check). The
flow's own report::

    Design area 31402 um^2 42% utilization.
    worst slack max -657.24

The worst 60 or so endpoints are ``scan_en`` to the scan-enable pins of the flops. The flow
gives ``scan_en`` a multicycle of 10 for that reason, but the report still times them in one
cycle, so the exception does not take effect as written; sign-off holds ``scan_en`` at 0 in
``func`` and never sees these paths. This is open and goes with the scan stitching.

The worst functional paths (slack in ps)::

    -350.7  u_beat_path.u_buffer.dw_valid -> u_beat_path.u_packer.req_data[80]
    -348.3  u_count_unit.ir_word[3] -> u_evacuator.u_durable.queue_mask[4]
    -309.0  dram_r_valid -> u_evacuator.u_dram_read.beat_data[501] (enable)
    -285.8  u_count_unit.ir_word[3] -> u_evacuator.u_dram_write.slot_data[928]
    -235.2  u_core_reset.stages[1] -> dram_b_ready
    -186.6  u_evacuator.hot_banks[2] -> u_evacuator.u_front.header_counts[724]
    -186.0  u_count_unit.g_bank[3].u_queue.entry_valid[0] -> u_count_unit.g_bank[0].u_pipe.read_address[2]

Causes: the drain's valid steers the packer's request register (a handshake that should be
decoupled like the commit port), the internal-operation result word index selects the
move-map and write-slot words through a decode with a large fan-out, and ``dram_r_valid``
enables the 512-bit beat register straight from the port. The port mask from the
synchronizer reaches thirteen outputs on three edges from one flop. No timing repair
(``repair_timing``) ran; only electrical repair.

================  ==========  ====================  ============  ==========
run               WNS (ps)    functional WNS (ps)   cells         area (um2)
================  ==========  ====================  ============  ==========
place-4           -634        -621                  145,837       29,718
place-5           -921        -921                  153,312       32,142
place-6           -1,090      -1,090                140,988       31,368
place-7           -657        -351                  139,837       31,402
================  ==========  ====================  ============  ==========
