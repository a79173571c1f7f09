set input $::env(FLOW_OUT)/5_1_global_route.odb
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $out/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database has no global route"
}

# FILL
# The rows are filled before the router runs, so that it sees the decap cells' M1 shapes.
source $::env(FLOW_SCRIPTS)/fill.tcl
fill_rows
global_connect

# DETAILED ROUTE
# The first five passes took 1 h 38 min and left 33 violations (route-5). The later passes work only on
# what is left, so the route runs on until it is clean or the pass limit is reached.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 -or_seed 1 \
  -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $out/5_2_detail_route.odb
check_antennas -report_file $reports/5_2_antenna.rpt
# The route's process has crashed in its teardown after this point, with the database written and checked
# (strip-7); the stage's rule takes this file as the sign that the stage's work is done.
close [open $out/5_2_detail_route.done w]
