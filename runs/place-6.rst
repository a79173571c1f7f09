place-6: second timing pass, and the reset tree again
=====================================================

After the second RTL timing pass (registered one-hot picks in the evacuator, registered queue
room in the count unit, ranks computed in the beat plan) the netlist had 140,988 cells
(15,207 buffers, 18,754 um2, SLVT 9.9%) and the outline moved to H = 195.48 um. Every
register-to-register path named in place-5 left the worst list, but the worst slack was
-1,090 ps, all of it from the new unit reset flop::

    -1090.4  core_rst_q$_DFF_P_/QN -> dram_b_ready
     -889.3  core_rst_q$_DFF_P_/QN -> map_cnt1_ready
     -692.7  core_rst_q$_DFF_P_/QN -> u_beat_path.u_packer.req_data[119]

The units still masked their handshake outputs with their own reset, so the 26,000-load tree
of that flop sat in front of every port and of the beat buffer's write ready. The masks inside
the units are now gone: the top masks the core ports with the synchronizer's output, and a
synchronous reset has priority over any handshake in a unit. place-7 follows.

================  ==========  ============  ============  ==========
run               WNS (ps)    TNS (ns)      cells         area (um2)
================  ==========  ============  ============  ==========
place-5           -921        -8,450        153,312       32,142
place-6           -1,090      -8,464        140,988       31,368
================  ==========  ============  ============  ==========
