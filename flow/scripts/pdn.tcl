set input $::env(FLOW_OUT)/2_3_pins.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/outline.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, the kit's M5 and M6 mesh, then M7 and the chip's M8 and M9 straps. The block's supply
# pins are its M9 straps. Above M6 the default via arrays break the cut spacing, so those connections
# get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
# The VSS bumps land 23 to 43 um north of the south edge, against 0 to 22 um for VDD, and the four count
# banks on the south edge draw 8.5 mW each (VSS 4.65% there against VDD 2.71%, signoff-2). M8 and M9 are
# 2 um wide, the layers' maximum, and stay under the bump pads (VSS at 5.08 um, VDD at 8.28 um). Wide
# straps need 1 um to each other, which leaves no room for a second pair in the 10.8 um pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.4 -pitch 10.8 -offset 3.9 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.4 -pitch 10.8 -offset 3.9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs bring their supply on M4 rails every 0.768 um. The core grid's M5 pitch crossed a count bank
# (8.36 um wide) with one strap of each rail, so each macro gets its own M5 straps every 1.08 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $out/2_4_pdn.odb
