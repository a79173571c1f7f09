set input $::env(FLOW_OUT)/5_1_global_route.odb
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $out/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "the database has no global route"
}

# DETAILED ROUTE
# Four passes at this size take most of an hour. The ECO stage's route takes up the violations left.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 4 -or_seed 1 \
  -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt

# FILL
# Every free site gets a decap or a filler, so that the rows are continuous in the GDS.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $out/5_2_detail_route.odb
