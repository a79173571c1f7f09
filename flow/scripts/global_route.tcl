set input $::env(FLOW_OUT)/4_1_clock_tree.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

# LAYERS
# Signals on M2 to M7, clock nets from M4 up. M8 and M9 belong to the chip's supply.
# The detailed route of route-4 left most of its first-pass violations on M2 and M3, where the cells'
# pins are reached, while the global route used a third of the resources. M2 and M3 are reserved more
# heavily so that the global route sends longer wires up and leaves room for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# GLOBAL ROUTE
set reports $out/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# TIMING ON ROUTED WIRES
# Repair on global-route parasitics made no progress in 25 minutes at this size, because every buffer
# reroutes its nets incrementally. Setup and hold are repaired on extracted wires in the ECO stage.
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/5_1_hold_before.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/5_1_setup_before.txt

write_db $out/5_1_global_route.odb

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/5_1_hold.txt
