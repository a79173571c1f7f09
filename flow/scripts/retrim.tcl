# RETRIM OF THE PATCHED DATABASE
# The patch stage routes the whole block again, so some nets come back a little longer than before: on
# the base outline 25 pins over the slew limit by up to 5.3 ps on eight nets, six of them with LVT drivers
# (final stage on patch-4). The trim stage's swaps, which change no wire, run again on the patched
# database and its own extraction.
set trim_from 5_6_patch
set trim_to 5_7_retrim
source $::env(FLOW_SCRIPTS)/trim.tcl
