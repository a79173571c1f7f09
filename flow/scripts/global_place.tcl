set input $::env(FLOW_OUT)/3_1_scan.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# CONSTRAINT CHECK
# Every endpoint must be timed. Scan inputs are open until the chains are stitched after placement.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    dict set open [string map {\\ {}} [$inst getName]]/SI 1
  }
}
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set endpoints {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![dict exists $open $pin]} {
    lappend endpoints $pin
  }
}
puts "unconstrained endpoints: [llength $endpoints], open scan inputs: [dict size $open]"
if {[llength $endpoints]} {
  error "unconstrained endpoints: [lrange $endpoints 0 19]"
}

# GLOBAL PLACEMENT
# Cells, taps and one site of padding on each side fill 63% of the free rows, so the target density is 0.70.
# Below the feasible density the placer leaves cells overflowing into the notch.
set_wire_rc -clock -layer M5
global_placement -density 0.70 -pad_left 1 -pad_right 1 {*}$::env(PLACE_ARGS)

# A legal placement, so that the checks and the early sign-off run see every cell in a row.
detailed_placement
check_placement

write_db $out/3_2_global_place.odb
