# Extraction drops the router's patches from the database in memory, and a detailed route in the same
# session then stopped with DRT-0206 (a trial on a small block), so the ECO stage reads this SPEF.
set input $::env(FLOW_OUT)/5_2_detail_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_detail_route.spef
