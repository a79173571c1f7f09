route-2: the frozen netlist into detailed routing
=================================================

The database of place-8 (frozen RTL, after the clock tree) was routed globally and then in
detail on eight threads.

Global route: no overflow (32.2% of the resources used), 1.71 m of wire. On global-route
parasitics the flow read WNS -114.81 ps, TNS -4.7 ns and hold -40.93 ps. No repair runs at
this stage (see route-1); setup and hold are left to the ECO stage on extracted wires.

Detailed route, first pass, as the router reported it:

==========  ===========  ============  ==============
progress    violations   elapsed       memory (MB)
==========  ===========  ============  ==============
10%         0            00:07:17      22,504
20%         0            00:13:17      36,603
40%         15,177       00:26:26      37,421
60%         29,619       00:37:42      41,042
70%         29,619       00:52:17      47,035
80%         41,021       00:57:21      46,853
90%         41,021       01:14:45      47,324
100%        51,755       01:19:41      46,017
==========  ===========  ============  ==============

The first pass ended with 68,918 violations (1.41 m of wire, 2.05 million vias), most of
them on M2 and M3 (EOL keep-out, recheck, short and spacing markers)::

    [INFO DRT-0199]   Number of violations = 68918.
    [INFO DRT-0267] cpu time = 10:07:25, elapsed time = 01:19:54, memory = 45476.57 (MB), peak = 47766.77 (MB)

The router needs about 48 GB for this design whatever the thread count (route-1 reached
38.9 GB at half of its first pass on fourteen threads and was stopped by the kernel). The
machine has 48 GB, so a 24 GB swap file was added beside the build for this run. The second
pass took 6 minutes for its first tenth, so the four passes needed about two more hours. The
run was stopped there, so no routed database was written, and the ECO stage, the GDS and the
whole sign-off run are still to come.

Not tried yet: a machine kind with more memory, or a smaller netlist (its 147,046 cells are
2.9 times the plan's estimate).
