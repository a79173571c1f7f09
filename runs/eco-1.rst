eco-1: the first ECO stage on the routed database
=================================================

``make -f flow/flow.mk eco`` on the routed database of route-4, on eight threads, while the
sign-off run of the same database shared the machine.

The first start, under jemalloc like the detailed route, stopped in its first extraction::

    Signal 11 received
     2# rcx::extMain::sBoxCounter(odb::dbNet*, unsigned int&) in /usr/local/bin/openroad.bin
     3# rcx::extMain::powerWireCounter(unsigned int&) in /usr/local/bin/openroad.bin

The final stage had extracted the same database without jemalloc a few minutes before, so
only the detailed route takes jemalloc now (flow/flow.mk).

The second start extracted the database (173,638 nets) and read WNS -134.46 ps, TNS
-7.53 ns and hold -38.10 ps at the two corners, as the final stage had. Hold repair then
ran on 1,880 endpoints::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -38.101 | -4909.423 | u_count_unit.g_bank[3].u_pipe.u_sram.u_macro/wen_in
        final |       0 |       0 |            0 |    +0.6% | -13.511 | -74.692 | u_beat_path.u_packer.skid_data[381]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup repair found 428 failing endpoints and stopped in its first move::

    [INFO RSZ-0094] Found 428 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_evacuator.u_dram_write.drain_state\[7\]$_DFF_P_/QN' and net '_027529_' at grid (136515, 93195):
      found route to 1 pins, expected 8

The stage reopened the global route from the guides stored in the routed database, and those
guides miss pins whose access the detailed route moved (``GRT-0304 Fail to restore routing
segments from guides``). The repair builds its buffer trees from those routes. A third
start ran a full global route on the routed database before opening the incremental session,
repaired hold the same way and stopped at the same net with the same error, so the fresh
global route does not reach that net's pins either. The change stays in the stage, and no ECO
database exists. Still to try: repair on the extracted parasitics with buffer trees estimated
from placement, outside the incremental global route, and a route of the touched nets after
it.

Hold was improved from -38.1 to -13.5 ps by the repair before the stop, which shows that
the margin of 10 ps is not reached with 5% of buffers at this stage. Setup at -134 ps on
428 endpoints is more than the ECO stage can be expected to take up.
