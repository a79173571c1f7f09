# Extraction of the routed ECO database, which the trim stage reads.
set from 5_4_eco_route
source $::env(FLOW_SCRIPTS)/extract.tcl
