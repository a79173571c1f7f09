strip-6: the strip outline's first detailed route
=================================================

``make -f flow/flow.mk VARIANT=strip -o $PWD/build/flow/base/3_4_scan_chains.odb
detail_route`` on strip-5's global-route database (before its ECO), on fourteen threads.

=========  ===================  ==================
pass       violations left      base (route-6)
=========  ===================  ==================
first      54,981               52,735
second     8,410                7,548
third      6,550                5,687
fourth     234                  159
fifth      13                   19
sixth      0                    0
whole      1 h 17 min           1 h 08 min
peak       40.2 GB              41.0 GB
=========  ===================  ==================

The strip outline routes clean with 1.44 m of wire, against 1.42 m on the base outline, in
9 minutes more. Its setup and hold on the routed wires were not read: the extraction, the ECO
stage (on extracted wires, as on the base outline), the route from the ECO's guides, the final
stage and the sign-off run on ``signoff/boomslang_dfe_strip.toml`` are still to run.
