# RETRIM OF THE PATCHED DATABASE
# The patch stage's new cells and the nets that it routed again are read on the patched database's own
# extraction (when the patch stage routed the whole block, in patch-4, 25 pins came back over the slew limit
# by up to 5.3 ps). The trim stage's swaps, which change no wire, run again on it.
set trim_from 5_6_patch
set trim_to 5_7_retrim
source $::env(FLOW_SCRIPTS)/trim.tcl
