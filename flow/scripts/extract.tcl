# Extraction drops the router's patches from the database in memory, and a detailed route in the same
# session then stopped with DRT-0206 (a trial on a small block), so the ECO stage reads this SPEF.
# extract_eco.tcl sets from to the routed ECO database.
if {![info exists from]} {
  set from 5_2_detail_route
}
set input $::env(FLOW_OUT)/$from.odb
source $::env(FLOW_SCRIPTS)/load.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$from.spef
