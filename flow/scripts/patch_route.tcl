# ROUTE OF THE PATCH
# The patch stage leaves its new cells placed and filled, with a global route and no signal or clock wires.
# This stage routes the block in a process of its own: in the patch stage's session, after the timing
# repair and the global routes, the route's track assignment held 47.8 GB (patch-2). Unlike the other route
# stages it runs on the standard allocator: under jemalloc it crashed three times while it read the patch
# database (kept wires in patch-2, the stored access points in patch-3), while a plain session read the
# same objects cleanly.
set input $::env(FLOW_OUT)/5_6_patch_placed.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $out/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the patch database has no global route"
}
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 -or_seed 1 \
  -output_drc $reports/5_6_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $out/5_6_patch.odb
check_antennas -report_file $reports/5_6_antenna.rpt
# The process can crash in the allocator's teardown after this point (strip-7); the stage's rule takes this
# file as the sign that the stage's work is done.
close [open $out/5_6_patch.done w]
