signoff-1: the first whole sign-off run on a routed database
============================================================

``signoff run -j 12 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
base outline, from the routed database of route-4 through the final stage
(``make -f flow/flow.mk FINAL_FROM=5_2_detail_route final gds``), since the ECO stage had not
produced a database (eco-1). Both modes (``func``, ``shift``) were timed at SS, TT and FF on
the parasitics that the final stage extracted.

The final stage's own timing on the extracted wires::

    worst slack max -134.46
    worst slack min -38.10
    tns max -7532.28

The checks that passed for the first time on a routed database: gate simulation of the final
netlist (24 items), equivalence to the synthesized
netlist, the RTL comparison, structure, crossings, placement, macros, the power grid,
antennas (the kit has no antenna rules), power on the workload, corners and parasitics. Each
of them failed only on its pending row, which named a database that did not exist yet, and
the rows are removed.

The checks that miss, in the run's own words::

    OPEN  drc          3 of 5 items passed, 2284 s
      fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (43.50, 71.27)
      fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (43.50, 71.27)
    OPEN  lvs          6 of 7 items passed, 2306 s
      fail shorts: 6 shorts: _081729_ to _081799_, _005373_ to _085257_ to _085261_, ...
    OPEN  ir           0 of 2 items passed, 2936 s
      fail drop/VDD: 7.2786 % (at most 3), 50.9 mV at u_count_unit.g_bank[2].u_pipe.u_sram.u_macro
      fail drop/VSS: 9.9123 % (at most 3), 69.4 mV at u_count_unit.g_bank[0].u_pipe.u_sram.u_macro
    OPEN  slack        37 of 45 items passed, 2945 s
      fail setup/func/SS: -0.13446 ns, u_evacuator.u_context_table.phase[138] to
           u_count_unit.u_link.link_ready; 428 of 58058 endpoints miss, by 7.532 ns in all
      fail output_setup/func/SS: -0.006564 ns, ... to map_own_valid
      fail hold/func/FF: -0.038101 ns, u_count_unit.g_bank[3].u_pipe.write_enable to
           u_count_unit.g_bank[3].u_pipe.u_sram.u_macro/wen_in; 712 of 58056 endpoints miss
      fail hold/func/SS: -0.038062 ns, scan_in[0] to u_lookup.compare_slot[5]/SI; 28 miss
    OPEN  electrical   6 of 13 items passed, 2923 s
      fail slew/func/SS: 1604 pins over; worst _262077_/A 2.166 ns (at most 0.32)
      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[28], scan_in[31]

The DRC deck ran on 160 of the die's 800 windows (the command draws them). The three DRC
violations and the six LVS shorts sit among the 33 violations that the detailed route left
for the ECO stage. The IR drop peaks at count-bank macros on the south edge, below the
first row of feed points, at 2.4 and 3.3 times the limit. The slew misses are a few nets
with a very long wire (2.17 ns at two pins), which the electrical repair after the tree did
not see on estimated wires.

The run did not finish. After 2,950 s every check above had reported, and the timing
audits of both modes at SS were still writing their path tables (11 MB of an expected 40 MB
after 24 minutes), so the routing, clocks, sdc, constrained, exceptions, goals and record
checks had not reported when the session's time ran out. The run has no closing line, and
runs/signoff.csv was not written.
