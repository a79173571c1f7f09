# The routed database after the ECO stage, or the one before it (FINAL_FROM=5_2_detail_route).
set input $::env(FLOW_OUT)/$::env(FINAL_FROM).odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# HAND-OFF FILES
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/6_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/6_hold_$corner.txt
}
report_tns
report_clock_skew > $reports/6_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
