# Extraction of the patched database, which the retrim stage reads.
set from 5_6_patch
source $::env(FLOW_SCRIPTS)/extract.tcl
