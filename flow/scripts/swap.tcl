# SETUP SWAP ON THE ROUTED DATABASE
# The routed database's own extracted wires at SS and FF are read, and cells on paths that miss setup, or
# lie within the margin, are swapped to SLVT in place (slvt_swap.tcl). No wire changes, so the routed
# stage's extraction holds for the stages after this one, and the route keeps its rule checks. Hold,
# slew and load are left to the trim and patch stages, which keep the wires too or route only the nets
# that they touch. This takes the place of the ECO stage and its route of the whole block from new
# guides, which could not read the ECO's database of RTL revision 3 (route-7) and, without jemalloc,
# converged more slowly than the first route.
set input $::env(FLOW_OUT)/5_2_detail_route.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
# Synthesis maps to LVT alone, so the database holds only the LVT cells' layouts until they are read here.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/5_2_detail_route.spef
}
set reports $out/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(FLOW_SCRIPTS)/slvt_swap.tcl

# The margin is half the ECO stage's 20 ps, since here most wires stay as extracted.
swap_passes SWAP 10 12
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 > $reports/5_3_swap_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_3_swap_hold_$corner.txt
}
write_db $out/5_3_swap.odb
