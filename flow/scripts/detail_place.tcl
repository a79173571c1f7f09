set input $::env(FLOW_OUT)/3_2_global_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_wire_rc -clock -layer M5

# ELECTRICAL REPAIR
# Ports get their own buffer, then slew, capacitance and fanout are repaired on the placement's wires.
# The fanout limit builds a real tree for scan_en and the resets, which reach every flop.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Synthesis leaves one tie cell of each kind for the whole die (one TIELO drove 145 loads at a 1.85 ns
# slew in signoff-2), so every load gets its own tie cell beside it.
repair_tie_fanout -separation 0.3 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.3 TIEHIx1_ASAP7_75t_L/H
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/3_3_detail_place.odb

# REPORTS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_3_paths.txt

# Worst endpoints with their start points, for the RTL owners.
set listing [open $reports/3_3_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $listing [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $listing
