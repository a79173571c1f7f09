patch-2: the patch stage on trim-1, route of the touched nets only (stopped)
============================================================================

``make -f flow/flow.mk patch`` on trim-1's database (base outline), with the earlier stages
marked as made (``make -o``), in four starts. Each start changed the stage at the cause that
the previous one showed. None wrote a routed database; the stage was then rewritten to remove
every wire before its route (patch-3).

=======  ===================================================  =========================================
start    stage as run                                         outcome
=======  ===================================================  =========================================
first    the fifth start of patch-1, under jemalloc           signal 11 in
                                                              ``ConcreteParasitics::findPiElmore``
                                                              while the summary after hold repair
                                                              counted load misses: the nets split by
                                                              hand keep their old extracted wires. The
                                                              summary now prints only the slacks there.
second   standard allocator; supply connections of the new    2 nets buffered, 41 hold buffers, 43 new
         cells (``global_connect``, missing before); the      cells; wires of 290 nets removed (204 of
         wires of every net of a cell that abuts a new or     abutting cells and the two named pins).
         changed cell in its row removed too, and those of    The route's track assignment, in the same
         the two scan-enable pins of patch-1                  session, held 47.8 GB on a 47 GB machine;
                                                              stopped
third    the two drivers whose load sign-off reads over the   4 nets buffered (``_091819_``,
         limit (``_143880_/Y`` at SS, ``_251226_/Y`` at FF,   ``_088092_``, ``_105000_``,
         signoff-6) buffered as well; the route split into    ``_094483_``), 46 new cells, wires of 307
         a stage of its own (``patch_route.tcl``) under       nets removed (215 of abutting cells and
         jemalloc                                             named pins). The route process aborted in
                                                              ``grt::have_routes`` (an assertion in
                                                              ``odb::dbWireDecoder::next``) and, without
                                                              that check, with signal 11 in
                                                              ``_dbBox::getTechVia`` while it read the
                                                              kept wires. A script that decodes every
                                                              wire of the same database (174,873) in a
                                                              plain session passed, so the route ran
                                                              on the standard allocator from then on
fourth   the route stage on the standard allocator            45.7 GB from the start of the route; no
                                                              DRT-1231 on the two named pins. Violations
                                                              1,013 after the first pass and 509 after
                                                              the second; in the third pass (42
                                                              minutes in) the router stopped with
                                                              DRT-1231 on
                                                              ``u_beat_path.u_tracker.g_entry[6].g_granule[7].granule_q[62]/SI``,
                                                              a scan input whose net (``net13456``,
                                                              from ``hold13457``) kept its wire and
                                                              whose cell abuts no new cell: the router
                                                              had ripped that wire up near the new
                                                              routes and found no access point for it
=======  ===================================================  =========================================

Findings
--------

* A route that keeps the other wires cannot be limited to the touched nets: it works over
  the whole die (about 45 GB here, as much as a full route) and rips up kept wires near the
  new ones, and each such pin without an access point stops it. Three different pins stopped
  three routes (patch-1 and this run), in different passes. The stage now removes every
  signal and clock wire and routes the block from its guides, as the ECO route does (eco-4,
  strip-7: no router marker).
* The route's memory does not come from the timing session: the route process on its own
  held 45.7 GB before its first pass.
* Under jemalloc, reading kept wires crashed twice in the route process, while the same
  database decodes cleanly without it. The route stages that start without wires (detailed
  route, ECO route) ran under jemalloc without such a crash.

Time: about 1 h 30 min of machine time over the four starts.
